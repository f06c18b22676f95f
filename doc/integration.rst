===============================
Corncrake-EXC integration notes
===============================

Corncrake-EXC is the 8-VSB modulator of the exciter chip, a flat hard block
(``corncrake_exc``) in sky130hd with ten kit SRAMs, one supply pair at 1.8 V and
metal up to met5. The transport-stream remultiplexer connects on its west edge,
the status stream on its north edge, clock, reset and test on its south edge,
and the DAC and feedback-ADC pads on its east edge. These sides are those of the
unrotated block, and the LEF gives no symmetry.

Release 1.1 (tag ``v1.1.0``) is the block handed off. It is release 1.0.1
with spectral inversion added as an engineering change on release 1.0.1's
final database (run 14 of the runs, ``runs/spectral_inversion.rst``). The
change keeps the outline, every pin and its order, and every cell of release
1.0.1 in its place, so the LEF of release 1.1 (``views/corncrake_exc.lef``) is
byte for byte that of release 1.0.1, and every coordinate below holds for
both. Every measured figure below comes from run 13, the build of release
1.0.1, unless the section Release 1.1 gives the changed block's own.

Revision B, the next base-layer build, is signed off with engineering change
2 but not yet released (section Revision B).

Release 1.1
===========

``CONTROL`` (register 0x0001) bit 4 is ``spectral_invert`` (read-write, reset
0, cleared by a core reset, left by an ADC reset). While it is set, the Q part
of every baseband sample is negated between the root-raised-cosine filter and
the linear FIR, so the DAC lanes carry the conjugate baseband. The interface
specification gives the sample at which a write takes effect (4 cycles after
the write executes at the FIR input, and 63 cycles later at the lanes) and what
the resets do. Nothing else at the ports changes, and the latency from trellis
output to DAC pins stays 198 core cycles.

Integration of release 1.1 uses the views of ``views/`` at the tag and those that ``make signoff``
writes in a checkout of the tag ``v1.1.0`` under ``build/corncrake_exc_eco/``
(``make eco-views``, ``make eco-final``), which are written as release 1.0.1's
are.

The changed block's own figures, from run 14, against release 1.0.1's:

===================================================  ===========================  ===========================
figure, ns unless stated                             release 1.0.1 (run 13)       release 1.1 (run 14)
===================================================  ===========================  ===========================
setup, ``func``, ss / tt / ff                        +0.150 / +1.249 / +1.341     +0.117 / +1.249 / +1.341
hold, ``func`` and ``shift``, ss / tt / ff           +0.418 / +0.185 / +0.100     +0.418 / +0.181 / +0.099
``core_clk`` skew, ss / tt / ff                      0.453 / 0.298 / 0.204        0.453 / 0.299 / 0.205
``core_clk`` insertion delay, ss                     3.361                        3.363
``core_clk`` skew in ``shift``, ss                   0.461                        0.462
``dac_clk`` to any DAC lane, ``adc_dco`` to data     0.267, 0.425                 0.267, 0.425
power on the workload at tt, mW (estimate)           126.7                        126.8
===================================================  ===========================  ===========================

Release 1.1's converter-port report and Liberty read-back are those of the
changed block, at its tag.

Revision B
==========

Revision B keeps the function, the registers, the outline and the pins of
release 1.1, so that it replaces release 1.1 without a change at chip level. It
adds clock gates for the SRAM ports and for the solver's and capture unit's
idle phases, which change nothing at the ports or registers (interface
specification), and 48 groups of spare cells for later fixes in metal. Its
power budget on the workload is 88.4 mW against release 1.1's 126.8 mW
(specification, Power), an estimate resting on the SRAMs' typical-only
Liberty. Run 20 of the runs built and signed off revision B
(``runs/revision_b.rst``): its LEF equals release 1.1's byte for byte, and
``views/`` holds its LEF and ss and ff Liberty models. Engineering change 2
(run 21, ``runs/engineering_change_2.rst``) adds 14 gates to that layout, so
that a linear solve waits for the settle point after a core reset, and changes
no pin, port timing or view; run 22 signed it off with SIGNOFF PASS. Revision
B has not been released or tagged, so release 1.1 stays the release to
integrate until it is.

=====================================================  ===========================  ===========================
figure, ns unless stated                               release 1.1 (run 14)         revision B (run 22)
=====================================================  ===========================  ===========================
setup, ``func``, ss / tt / ff                          +0.117 / +1.249 / +1.341     +0.018 / +1.317 / +1.394
hold, ``func`` and ``shift``, ss / tt / ff             +0.418 / +0.181 / +0.099     +0.443 / +0.200 / +0.096
``core_clk`` skew, ss / tt / ff                        0.453 / 0.299 / 0.205        0.339 / 0.233 / 0.173
``core_clk`` insertion delay, ss                       3.363                        2.980
``core_clk`` skew in ``shift``, ss                     0.462                        0.562
``dac_clk`` to any DAC lane, ``adc_dco`` to data, ss   0.267, 0.425                 0.201, 0.446
power on the workload at tt, mW (estimate)             126.8                        88.869
=====================================================  ===========================  ===========================

Run 22's figures equal run 21's, and the other figures of run 21 equal run
20's. The converter-port report (``doc/converter_ports.rst``) and the Liberty
read-back (``doc/liberty_readback.rst``) are those of run 22; release 1.1's
are at its tag.

Outline
=======

The core is placed at an origin of 10.12 um by 10.88 um inside the die, which is
22 sites and 4 rows of the unithd site (0.46 by 2.72 um), so that every edge
keeps a margin of at least 10 um. The die origin is (0, 0) at its south-west
corner, and the LEF ``FOREIGN`` origin is the same.

====================  ===========================================
um                    frozen outline
====================  ===========================================
core                  3,219.08 x 2,146.08 (6,998 sites, 789 rows)
core box              (10.12, 10.88) to (3,229.20, 2,156.96)
die                   3,239.32 x 2,167.84 (7.022 mm2)
aspect, core and die  1.500 and 1.494
====================  ===========================================

In the floorplan check of the sign-off run the utilization is 45.4% (cells
704,225 um2, taps 72,916 um2, macros 2,357,793 um2), and the macros, keep-outs,
pin sides, routing layers, SRAM output wires and chains pass.

Pins
====

Pins on the west and east edges are on met3 (0.80 um deep, 0.30 um wide), and
pins on the north and south edges on met2 (0.14 um wide, 0.485 um deep). Pins
sit two tracks apart (1.36 um on met3, 0.92 um on met2). The placer orders the
bits freely within each group, so the order below is not the bit order. The
coordinates are the pin centres in the LEF, listed south to north or west to
east.

===========  ==========  ====================================================================================
edge, layer  fixed, um   ports and centres along the edge, um
===========  ==========  ====================================================================================
west, met3   x 0.40      ``ts_in_data[2]`` 1077.46, ``ts_in_data[7]`` 1078.82, ``ts_in_data[1]`` 1080.18,
                         ``ts_in_data[5]`` 1081.54, ``ts_in_data[3]`` 1082.90, ``ts_in_ready`` 1084.26,
                         ``ts_in_data[4]`` 1085.62, ``ts_in_valid`` 1086.98, ``ts_in_data[6]`` 1088.34,
                         ``ts_in_start`` 1089.70, ``ts_in_data[0]`` 1091.06
east, met3   x 3238.92   ``adc_data[0]`` 1065.22, ``adc_rst_n`` 1066.58, ``adc_dco`` 1067.94, ``adc_data[9]``
                         to ``adc_data[1]`` 1069.30 to 1080.18 in descending bit order, ``adc_data[11]``
                         1081.54, ``adc_data[10]`` 1082.90
east, met3   x 3238.92   ``dac_data[3]`` 1084.26, ``dac_data[9]`` 1085.62, ``dac_data[13]`` 1086.98,
                         ``dac_data[7]`` 1088.34, ``dac_data[4]`` 1089.70, ``dac_data[6]`` 1091.06,
                         ``dac_data[1]`` 1092.42, ``dac_data[0]`` 1093.78, ``dac_data[12]`` 1095.14,
                         ``dac_data[2]`` 1096.50, ``dac_data[5]`` 1097.86, ``dac_data[8]`` 1099.22,
                         ``dac_data[10]`` 1100.58, ``dac_data[11]`` 1101.94, ``dac_clk`` 1103.30
north, met2  y 2167.60   ``status_data[2]`` 1615.29, ``status_data[7]`` 1616.21, ``status_data[1]`` 1617.13,
                         ``status_data[5]`` 1618.05, ``status_data[3]`` 1618.97, ``status_ready`` 1619.89,
                         ``status_data[4]`` 1620.81, ``status_valid`` 1621.73, ``status_data[6]`` 1622.65,
                         ``status_start`` 1623.57, ``status_data[0]`` 1624.49
south, met2  y 0.24      ``core_clk`` 1517.77, ``scan_en`` 1518.69, ``scan_in[0]`` to ``scan_in[7]`` 1519.61
                         to 1526.05 in ascending bit order
south, met2  y 0.24      ``core_rst_n`` 1615.29, ``scan_out[6]`` 1616.21, ``scan_out[2]`` 1617.13,
                         ``scan_out[5]`` 1618.05, ``scan_out[0]`` 1618.97, ``scan_out[4]`` 1619.89,
                         ``scan_out[1]`` 1620.81, ``scan_out[7]`` 1621.73, ``scan_out[3]`` 1622.65,
                         ``scan_mode`` 1623.57
===========  ==========  ====================================================================================

The floorplan script confines each group to a region of its edge, given here in
whole microns along the edge. The north and south regions are the pin channels
between the interleaver banks and the east macros.

===============================================  ============
ports, edge                                      region, um
===============================================  ============
``ts_*``, west, core middle +/- 150 um           934 to 1233
``status_*``, north channel                      1517 to 1772
``core_clk``, ``core_rst_n``, ``scan_*``, south  1517 to 1772
``dac_*``, east, core middle to north row        1084 to 1665
``adc_*``, east, south row to core middle        498 to 1083
===============================================  ============

Revision B keeps the outline and pins of release 1.1, so that it drops into the
chip in its place. Its die and each pin's name, direction, use, layer and
shapes, in the order of the LEF, are those of release 1.1's LEF, so the outline
and coordinates above hold for it. The floorplan check compares the placed and
the final database with a list written from release 1.1's LEF and fails on a pin
moved by two tracks. The final databases of revision B (runs 20 and 21) pass it, and
their LEF equals release 1.1's byte for byte. Revision B also carries 48 groups of
spare cells in the band for fixes in metal (Corncrake-EXC specification,
Floorplan, Spare cells). They lie under the LEF's obstruction and add no pin.

Blockages
=========

The LEF obstructs the whole die on nwell, pwell, li1 and met1 to met5, so no
layer is free over the block and chip wires, straps and cells must stay outside
it. The block's own keep-outs (10 um hard halos round the macros, soft blockages
between the macros of each row and in the pin channels) lie within that
obstruction.

Power
=====

The block has one domain. ``VPWR`` and ``VGND`` supply the cells and the SRAMs'
``vccd1`` and ``vssd1``. The grid has met1 rails (0.48 um) on the cell rows,
met4 vertical straps of 1.6 um at a pitch of 27.6 um outside the macros, and
met5 horizontal straps of 1.6 um at a pitch of 27.6 um over the whole block,
with ``VGND`` and ``VPWR`` alternating 13.8 um apart. The met5 straps drop to
the SRAMs' met4 supply pins and run to the die edge at both ends. Every strap
end is a met5 pin 10 um long, on the west edge (x 0 to 10) and the east edge
(x 3,229.32 to 3,239.32).

========  ======  ============================================  =====================
net       straps  strap centres, um                             met5 pins
========  ======  ============================================  =====================
``VGND``  78      y = 17.25 + 27.6 k, k = 0 to 77 (to 2142.45)  156, one at each end
``VPWR``  78      y = 31.05 + 27.6 k, k = 0 to 77 (to 2156.25)  156, one at each end
========  ======  ============================================  =====================

The chip grid must connect on met5 to both ends of every strap, on the west and
east edges, because the block's drop is computed from feed points at those ends.
The specification (Floorplan, Power grid) gives the block 3% of 1.8 V on each
rail (54 mV) as its own share, taking 5 mW for each SRAM. The chip grid's drop
up to the feed points is budgeted at chip level, and the two add.

=========================================  ==============
figure, sign-off run                       value
=========================================  ==============
static IR drop, limit 3% (54 mV)           0.33% (6.0 mV)
power on the workload, tt                  127.3 mW
of which in the ten SRAMs                  74.1 mW
=========================================  ==============

The three figures are estimates. The power check takes the SRAM power from
their typical-only view (7.4 mW each), and the drop check takes 5 mW for each.

Clocks
======

============  ===  ============================  =====================================================
port          dir  frequency                     source, and driver or load as timed
============  ===  ============================  =====================================================
``core_clk``  in   86.097902 MHz (11.614 ns),    chip synthesizer, south edge, sky130_fd_sc_hd__clkbuf_8
                   20 MHz in ``shift``
``dac_clk``   out  43.048951 MHz                 ``core_clk`` divided by two, forwarded with the DAC
                                                 lanes, into 50 fF
``adc_dco``   in   21.524476 MHz, asynchronous   feedback ADC, east edge, sky130_fd_sc_hd__clkbuf_4
============  ===  ============================  =====================================================

``core_clk`` clocks all core logic and the ten SRAMs through a trunk along the
band from the south channel. The divider flop (``dac_clk_reg``) toggles on
falling edges and the 14 lane flops launch on rising edges, all on one leaf at
the east edge, so each ``dac_clk`` edge falls in the middle of an 11.6 ns lane
word (I at rising, Q at falling edges). The trellis-to-DAC latency is 198 core
cycles in every bench run of the sign-off run, against the specification's 256.
The ``adc_dco`` tree is local to the capture flops beside the east pins, and the
ADC data path is delayed to match it.

The chip must drive ``core_clk`` at least as strongly as a clkbuf_8 and
``adc_dco`` as a clkbuf_4, and keep ``core_clk`` at a 50% duty cycle, because
its falling edge places ``dac_clk`` and any duty-cycle error comes off one side
of the DAC window. The design's transition limit is 0.75 ns, and sign-off holds
the block's clock pins to 150 ps at tt, but no input transition is given for
either clock port. Each clock port drives one clkbuf_16 beside its pin, so it
loads the chip's driver with 11.7 fF (``core_clk``) and 12.6 fF (``adc_dco``) at
ss. The Liberty models carry clock-tree-path arcs for both clock ports, written
without the port drivers.

In the Liberty models ``dac_clk`` is an output timed from the falling edge of
``core_clk``, which toggles its divider (``falling_edge`` arcs, 4.095 ns rise
and 4.034 ns fall at ss into 50 fF, 1.542 ns and 1.538 ns at ff). At chip level
it must be declared as a clock generated on the block's ``dac_clk`` pin from
``core_clk`` with edges 2, 4 and 6, as ``constraints/model.sdc`` does, with
``core_clk`` and ``dac_clk`` propagated, so that the timer traces its latency
through those arcs. The DAC lanes' windows then count from that clock as they
do in the block's own constraints.

The ``dac_clk`` figures in the clock report below are signed, since a lane can
reach its pin before or after ``dac_clk``, and their size is held to 0.5 ns.

===================================================  ======  ======  ======  ======
clock report in the sign-off run, ns                 ss      tt      ff      target
===================================================  ======  ======  ======  ======
``core_clk`` skew                                    0.453   0.298   0.204   0.6
``core_clk`` insertion delay                         3.361   1.937   1.313   3.5
``core_clk`` skew in ``shift``, ADC domain included  0.461   0.298   0.204   0.6
``adc_dco`` insertion delay                          2.473   1.347   0.890   3.0
``dac_clk`` to any DAC lane at the pins              0.267   0.131   0.067   0.5
``adc_dco`` to data at the capture flops             0.425   0.264   0.175   0.5
===================================================  ======  ======  ======  ======

Resets
======

Both resets are asserted asynchronously, active low, and released through a
synchronizer in their own domain. The chip must hold each low for at least two
cycles of its own clock with that clock running (``core_clk`` for
``core_rst_n``, ``adc_dco`` for ``adc_rst_n``). The ADC domain leaves reset only
when both resets are high, and either reset restarts both FIFO pointers
together, so the two resets may be released in either order. Cycle 0 begins at
the second rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high.

``core_rst_n`` alone resets every ``core_clk`` unit and holds the ADC domain in
reset. ``ts_in_ready`` and ``status_valid`` are held at 0 from assertion until
cycle 0, and packets and queued responses are lost. ``dac_clk`` stops low at the
next falling edge of ``core_clk`` and the lanes go to zero at the next rising
edge. ``adc_rst_n`` alone resets the ADC capture flops and both FIFO sides while
transmission continues without a break, and a solve whose captures it overlaps
is refused with the coefficients unchanged.

In ``func`` each reset is bounded to one core period from its pin to its
synchronizer, with no hold check. In ``shift`` it is timed as an ordinary input.

Port timing
===========

Stream and test ports are budgeted from the mean arrival of ``core_clk`` at the
block's registers, so the block's insertion delay is not charged to them. The
registers of the remultiplexer and the status sink must therefore be clocked in
step with that mean arrival, and their paths to the pins kept within the
budgets.

=====================================================================  ===========================  ======  ====  ======
ports in ``func``                                                      reference                    max     min   inside
=====================================================================  ===========================  ======  ====  ======
``ts_in_data``, ``ts_in_start``, ``ts_in_valid``, ``ts_in_ready``      ``core_clk``                 5.2     0.0   6.06
``status_ready``, ``status_data``, ``status_start``, ``status_valid``  ``core_clk``                 4.6     0.0   6.66
``scan_en``, ``scan_in``, ``scan_out``                                 ``core_clk``                 5.8     0.0   5.46
``dac_data``, valid 4.0 ns before and 3.5 ns after each edge           ``dac_clk`` pin, both edges  4.0     -3.5
``adc_data``, valid 2.0 ns either side of each edge                    ``adc_dco`` pin, both edges  21.229  2.0
``core_rst_n``, ``adc_rst_n``                                          none, bound of 11.614 ns
=====================================================================  ===========================  ======  ====  ======

Figures are in ns. The last column is what the block keeps of the period after
uncertainty. ``scan_mode`` is held at 0 in ``func``, and ``scan_en`` must be low
whenever ``scan_mode`` is. Paths from ``scan_en`` and ``scan_in`` to the
falling-edge divider are false in ``func`` for that reason, and sign-off holds
``scan_en`` at 0 there. In ``shift`` every output and every input but
``scan_mode``, the resets, ``adc_dco`` and ``adc_data`` included, has a budget
of 10.0 ns (min 0.0) against ``core_clk`` at 50 ns, which leaves 39.65 ns
inside. Inputs are timed as driven by sky130_fd_sc_hd__buf_4 (clocks as above),
outputs into 20 fF, and ``dac_clk`` and ``dac_data`` into 50 fF.

The converter margins below are the timer's slack against each window, worst of
both edges, with uncertainty and 5% OCV, from the Converter port timing report,
which reads the SPEF of the sign-off command's extraction. Both assume a 50% duty
cycle of ``core_clk``.

============  =====  =========  ========  =====  =========  ==========
ns            DAC    DAC setup  DAC hold  ADC    ADC setup  ADC hold
corner        skew   margin     margin    skew   margin     margin
============  =====  =========  ========  =====  =========  ==========
ss_100C_1v60  0.262  1.048      2.065     0.254  1.147      1.488
tt_025C_1v80  0.122  1.249      2.179     0.168  1.424      1.646
ff_n40C_1v95  0.071  1.341      2.201     0.130  1.496      1.738
============  =====  =========  ========  =====  =========  ==========

The ADC skew is the larger of the two edges' spreads, and no lane lies more than
0.425 ns from ``adc_dco`` at its capture register, against the specification's
0.5 ns.

With nominal delays and no derates, every stream and test port keeps at least
1.741 ns of setup slack at ss and 0.266 ns of hold slack at ff on the final
database. The Liberty models of 55766ad, timed with ``constraints/model.sdc``,
agree with it within 0.036 ns where the read-back compares them, and the
``dac_clk`` latency at its pin within 0.025 ns (Liberty model read-back).

Scan
====

The block has full scan in eight chains, ``scan_in[n]`` to ``scan_out[n]``,
stitched by location after placement. They hold 8,629 scan flops, 1,078 or 1,079
to a chain. Chain 6, headed by the ``dac_clk`` divider, also holds the
ADC-domain flops between two lockup latches (dlxtn), so its 1,079 flops shift in
1,078 cycles.

The tester must hold ``scan_mode`` at 1 throughout test, clock ``core_clk`` at
20 MHz, and hold both resets high while shifting, since in ``shift`` they bypass
the synchronizers and reach the flops directly. ``scan_en`` is a timed input,
high to shift. The ADC domain is then clocked from ``core_clk`` through the
block's clock mux, so ``adc_dco`` does not clock it.

In the sign-off run the shift simulation passed through all eight chains on the
final netlist. ``shift`` has a setup slack of +9.949 ns at ss and a hold and
removal slack of +0.418 ns at ss and +0.100 ns at ff (a hold check between two
core registers; the worst removal, of ``adc_rst_n`` at the first stage of its
synchronizer, has +0.361 ns), and
the slack check passed in both modes at every corner.

SRAMs
=====

The block holds ten kit macros in two rows along the north and south edges, at
least 40 um inside the core, with at least 50 um between macros. The pins of the
port that each macro reads every cycle face the middle band. The positions are
those of the final database.

===============================  =================================  ======  ===========================  ==================
instance                         macro                              orient  x, um                        y, um
===============================  =================================  ======  ===========================  ==================
``u_interleaver.u_bank0``, 1, 2  sky130_sram_1kbyte_1rw1r_8x1024_8  R0      from 50.14, 555.68, 1061.22  1665.74 to 2112.20
``u_predistorter.u_table``       sky130_sram_2kbyte_1rw1r_32x512_8  MX      1772.84 to 2455.94           1695.66 to 2112.20
``u_solver.u_matrix``            sky130_sram_2kbyte_1rw1r_32x512_8  MX      2506.08 to 3189.18           1695.66 to 2112.20
``u_interleaver.u_bank3``, 4, 5  sky130_sram_1kbyte_1rw1r_8x1024_8  MX      from 50.14, 555.68, 1061.22  51.14 to 497.60
``u_capture.u_tx``               sky130_sram_2kbyte_1rw1r_32x512_8  MX      1772.84 to 2455.94           53.46 to 470.00
``u_capture.u_feedback``         sky130_sram_2kbyte_1rw1r_32x512_8  MX      2506.08 to 3189.18           53.46 to 470.00
===============================  =================================  ======  ===========================  ==================

The interleaver banks are 455.3 um wide. The macros have a typical Liberty view
only (TT, 1.8 V, 25 C), so every figure whose path passes through them is an
estimate at every corner, the block's Liberty arcs through them and the SRAM
power included. The constraints give them twice the derate of other cells. The
kit model drives the SRAM outputs unknown shortly after each rising edge, which
the Liberty view does not show. Each SRAM clock pin therefore shares a leaf with
the registers that capture its outputs. In the clock report of the sign-off run
those registers are clocked 0.133 ns (ss), 0.081 ns (tt) and 0.051 ns (ff)
before their macro at worst.

Hand-off files
==============

``make views`` builds every view from the final database and ``make gds``
streams the GDS (``$(BUILD)`` is ``build/`` by default). ``make handoff-views``
copies the LEF and both Liberty models into ``views/``, which sign-off's rebuilt
check compares with a fresh build. The committed views come from the final
database of run 13, which the final stage takes from the ECO. A build at
``NUM_THREADS=8`` repeats them byte for byte whatever the checkout's path or
make's command line. The one entry that did not repeat in run 13, the
``dac_clk`` arc related to ``dac_clk`` itself, had been set by no path, and the
models no longer hold it (Build reproducibility, The dac_clk entry).

=====================  ====================  ====================================================================  =============
file                   target                path under ``$(BUILD)/corncrake_exc/``                                kept
=====================  ====================  ====================================================================  =============
GDS                    ``make gds``          ``final/corncrake_exc.gds``                                           built
LEF abstract           ``make views``        ``views/corncrake_exc.lef``                                           ``views/``
Liberty, ss and ff     ``make views``        ``views/corncrake_exc_ss_100C_1v60.lib``, ``..._ff_n40C_1v95.lib``    ``views/``
netlist                ``make views``        ``views/corncrake_exc.v``, copied from ``final/``                     built
SPEF, ss and ff        ``make views``        ``views/corncrake_exc_ss_100C_1v60.spef``, ``..._ff_n40C_1v95.spef``  built
SDC, func and shift    ``make views``        ``views/corncrake_exc_func.sdc``, ``..._shift.sdc``                   built
SDC, Liberty models    ``make views``        ``views/corncrake_exc_model.sdc``, copied from ``constraints/``       ``constraints/``
converter-port report  ``make port-report``  ``doc/converter_ports.rst`` in the repository                         committed
=====================  ====================  ====================================================================  =============

At the tag ``v1.1.0`` the changed block's views are written the same way from
its own final database (``make eco-final eco-views``) under
``$(BUILD)/corncrake_exc_eco/``. The committed ``views/`` hold revision B's LEF
(run 20, unchanged by engineering change 2) and the Liberty models of run 21;
release 1.1's are at its tag.

The ss SPEF is extracted with the maximum and the ff SPEF with the minimum
rules. The ``func`` SDC combines ``constraints/func.sdc`` and
``constraints/func_scan_held.sdc`` as sign-off reads them, and is written by the
timer with the port budgets counted from the built tree. It names pins inside
the block, so it goes with the netlist and SPEF. The Liberty models go with the
model SDC, which holds the clocks at the block's pins (Clocks). They describe
``func`` only, leave out the input drivers (their arcs start from a sharp
``core_clk`` edge), and relate ``dac_clk`` to the falling edge of ``core_clk``.
No tt model is written.

Within each pin the timing groups are sorted by ``related_pin``,
``timing_type`` and ``timing_sense``, then by their text, because
write_timing_model lists them in an order that can change between builds of the
same database. The committed models are sorted so.

Not measured
============

* The timing of the SRAMs at ss and ff, and the IR drop from measured SRAM
  power. Only the static drop was analysed, as one figure for the block.
* The inside of the SRAMs in DRC and LVS, which treat them as black boxes, and
  density, which the DRC of the sign-off run did not check.
* The tolerance of the DAC and ADC windows to ``core_clk`` duty-cycle error, and
  any input transition limit at the clock ports.
* Test capture and pattern coverage. The repository times ``func`` and
  ``shift`` only.
* Antenna data at the block pins, which the LEF does not carry.
