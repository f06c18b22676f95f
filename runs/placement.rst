=================
Placed design
=================

The full design at ``FIR_TAPS`` 6 was taken through synthesis, floorplan, power
grid and placement with ``make scan reports check-floorplan NUM_THREADS=8``
at commit 3ed982d. Timing is at ss_100C_1v60 with ideal clocks, scan flops
and clock gates in the netlist, 5% derates (10% on the SRAMs' typical-only
view, so SRAM figures are estimates), 0.35 ns of setup and 0.05 ns of hold
uncertainty, and parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - func
     - +0.316
     - 0.000
     - +0.266
   * - shift
     - +11.657
     - 0.000
     - +0.326

The worst ``func`` path is a DAC lane to its pin against the forwarded
``dac_clk``, which is the window margin of the plan less the lane flop's
clock-to-output and its output buffer::

   Startpoint: dac_data[2]$_SDFF_PN0_
   Endpoint: dac_data[2] (output port clocked by dac_clk)
   5.807    5.807   clock dac_clk (rise edge)
  -4.000    1.457   output external delay
            0.316   slack (MET)

The ADC lanes come next (+0.898 ns into the falling-edge capture flops). The
utilization is 45.9% of a 3,171 um by 2,113 um core (``make check-floorplan``),
and the placer grew the cell area by 8.0% in repair::

   [INFO GPL-1014] Final placement area: 667743.50 (+8.01%)
   Design area 3077810 um^2 46% utilization.

Global placement did not repeat exactly at a fixed thread count while
OpenROAD ran with address-space randomization on: two placements of the same
inputs at 8 threads (run 7 of Closure and one at commit 3da50bb) parted after the placer's first
timing-driven step (HPWL 2,497,989 against 2,497,991 um at iteration 330). The
flow has run OpenROAD under ``setarch -R`` since commit 0b3a113, and two
placements at 3 threads then gave the same placed database byte for byte.
Before that, CI on a
clean checkout of 20d5b47, whose RTL and flow equal 3ed982d's and whose
synthesized netlist was identical to the byte, placed 667,647.74 um2 of cells
against 667,743.50 and gave ``func`` +0.263 ns and hold +0.260 ns, ``shift``
+11.196 ns and +0.321 ns. At commit 3cfc42a the run gave +0.331 ns and
+0.256 ns in ``func``.
``signoff run --early`` on the placed database of ac32217 passed lock, sdc,
constrained, exceptions and the tap rule (30,826 timed endpoints, 8
exceptions).

Before and after buffering scan_mode
====================================

The run before, at commit ac32217, met timing as well (``func`` +0.415 ns,
hold +0.303 ns; ``shift`` +10.880 ns, hold +0.539 ns), but its slew report held
150 clock-gate test enables at 7.88 ns against the 0.75 ns limit::

   _97013_/SCE                             0.75    7.88   -7.13 (VIOLATED)

``scan_mode`` is held by case analysis in both modes, and ``buffer_ports`` and
``repair_design`` skip a constant net, so its fanout to every clock gate, the
reset bypasses and the ADC clock mux was never buffered. The placement stage
now lifts the constant while it buffers and repairs. Afterwards the slew report
of 3cfc42a holds 115 pins, none on ``scan_mode``. 40 of them are scan data and enable pins
of ADC-domain flops on the temporary tie nets (1.56 ns), which the chain
stitching replaces, and the rest are SRAM address pins within 0.03 ns of the
0.2 ns repair target of the flow's copy of their Liberty. Sign-off holds those
pins to the 0.75 ns of the SDC, as ``[[timing.macro_pin]]`` lists them.

The logic sits in the east half of the band, nearer the DAC and ADC pins, the
solver matrix and the captures, and leaves the west half mostly to the wires of
the interleaver banks (see ``place.png``, from commit 3ed982d). Whether that clump routes is for
global routing to show.

Not run: clock tree synthesis, routing, and timing at the tt and ff corners.
