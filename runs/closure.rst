================================
Closure on the frozen outline
================================

The runs that took the block from the first full pass (commit 9bfe5ad, run 2
of ``routing.rst``) towards sign-off in its frozen outline, in order. Timing is
at ss_100C_1v60 in ``func`` unless stated, in ns. Paths through the SRAMs rest
on their typical-only Liberty and are estimates.

Causes found on the 9bfe5ad database
====================================

The figures come from OpenROAD sessions on the 9bfe5ad final database with the
sign-off command's own parasitics of that run.

Clock-pin slew at tt. Every clock pin over 150 ps hung on one of these drivers:

====================================== ======= ======= ========================================
driver                                 pins    worst   cause
====================================== ======= ======= ========================================
eight ``u_adc_fifo`` write gates       24-25   354 ps  gates on the ``adc_dco`` tree drove their
(sdlclkp_4)                            each            registers directly, 0.121 pF
``clock_leaf_u_predistorter_u_table``  32      261 ps  the write clock pin ``clk0`` across the
                                                       macro shared the capture leaf
``clock_leaf_u_solver_u_matrix``       32      237 ps  the same
capture leaves of ``u_tx`` and         32      182 ps  leaf buffer at the far end of a 590 um
``u_feedback``                                         register row
``clock_leaf_dac``                     14      158 ps  three lanes placed 500 um west of the
                                                       others
====================================== ======= ======= ========================================

The tree stage handled clock gates only on ``core_clk``. It now gives the
fifo's gates leaves of their own, takes the SRAM write clock pins off the
capture leaves, sets each SRAM leaf buffer midway between the read clock pin
and the farthest capture register, and places each DAC lane flop beside its
pin.

Slew once extracted. The flow had repaired slew and capacitance on placement
estimates only, with no margin. The route stage now repairs again on the
global route's parasitics, at both corners with 20% margins, and routes the
changed nets incrementally. On the route database of run 3 below, 230 pins
stayed over 0.75 ns once extracted; 163 of them are antenna diodes on SRAM
data inputs, see below.

Shift-mode hold. In ``shift`` the ADC-domain crossings and the bypassed reset
synchronizers are ordinary core_clk paths, while ``func`` gives them no hold
check, so the flow had never repaired them. A session after the tree stage
now reads ``constraints/shift.sdc`` and repairs hold at both corners with a
0.1 ns margin.

Shift skew. The pad count on the clock mux's ``core_clk`` input had been set
from ``func`` latencies. The tree stage now holds ``scan_mode`` at 1, as in
``shift``, and pads the mux input one pad at a time on global-route
parasitics until the ADC registers' arrivals are centred on the range of the
core_clk registers.

Run 3: the closure flow on the frozen RTL, commit 10fe05c
=========================================================

``make scan cts route NUM_THREADS=8`` with the scripts of commit 10fe05c on
the RTL of 1244753, the first run on the frozen outline (3,219.08 by
2,146.08 um core).

- Floorplan and placement: the floorplan check passes at 44.7% utilization on
  the stitched database.
- Tree: 525 leaves, 102 regions, 14 branches, 12 trunks, 1,459 balance pads;
  the ADC tree 4 leaves and 8 gates with leaves of their own; the mux needed 0
  pads, with a spread of 0.351 ns in shift on the global route. After repair
  setup -0.020 and hold +0.078 at ff; shift hold after its own repair +0.310
  at ss and +0.100 at ff (placement parasitics).
- Route: global route without overflow (13.4% of the resources). Setup on its
  parasitics -0.111, and +0.050 after the repair (922 slew repairs, 125
  buffers, 38 hold buffers). Detailed route 0 violations after three antenna
  rounds, with 2 nets still over the antenna rule.
- Extracted (the ECO stage's own extraction): setup +0.387 at ss, hold +0.067
  at ff, 230 pins over 0.75 ns at ss (1,525 in run 2).
- Clock pins at tt (an OpenROAD session on the route database with its own
  extraction at nom): 130 over 150 ps, against 335 in run 2. The fifo gates
  and the DAC leaf now pass. What remains is the two SRAM write clock pins,
  which hang on one register leaf that reaches across to both macros (266 ps),
  and the four capture leaves of 32 registers (158 to 174 ps). The ECO stage
  now buffers the write clock pins beside their macros and splits those
  leaves; the tree stage does not yet build them so.

The 163 diodes among those 230 pins sit on SRAM data inputs. Of the 3,728
diodes that antenna repair placed on 714 nets, 102 went on one net into
``u_solver.u_matrix`` ``din0[0]`` and up to 88 on others, because the kit's
SRAM pins carry a small gate area (0.06 um2 in the project's copy of their
LEF) at the end of a long net. The ECO stage now removes such diodes and drives
each of these pins from a buffer beside it.

The ECO's first detailed route
==============================

On the routed databases of run 2 and run 3 the ECO's incremental detailed
route stopped 20% into its first pass:

::

   [ERROR DRT-1231] Pin u_solver.accumulator\[17\]$_DFF_PN0_/RESET_B does not have access point

What was read:

- The flop, every instance within 8 um of it and its reset net were the same
  in the route and the ECO databases, and the net kept its wire.
- A standalone ``pin_access`` in a fresh session found three access points on
  that pin, and a ``detailed_route`` in that fresh session stopped on the
  same pin, so the stop does not come from the ECO's session.
- Clearing the pin access kept in the database changed nothing.
- Clearing the wires of the 55 nets within 10 um of the flop moved the stop to
  the reset pins of two other untouched flops; on run 3 the first stop was on
  ``u_solver.u_mac.sum_base[70]``, again a reset pin.
- With every signal wire cleared, the router passed its first pass without a
  stop.

Every stop was on the reset pin of an sdfrtp flop that the repair had not
touched, and the cause inside the router was not found. The ECO stage
therefore clears the wires around every pin of a net that is routed again, in
case the kept wires of neighbouring nets block those pins, and when the router
still stops, it routes every signal net again on the global route's guides in
a new session.

Run 4: the closure flow on the RTL with the resampler
=====================================================

``make scan`` at commit 463c402 (the RTL with the fractional-delay resampler,
52,978 logic cells), then ``make views`` with the tree, route and ECO scripts
of commit 41992ea, in a clean checkout with an empty build folder, at 8
threads. The ECO's first runs of that chain stopped on script faults (a
bracket, the read-pin query) and on the antenna repair's crash on a taken
diode name (``Signal 11`` in ``RepairAntennas::setDiodeLoc``); each fix is a
commit of its own, and the ECO's route then ran by hand, with the recipe's
own steps, on the repaired database that the recipe had written. Sign-off
then ran at commit 4536b20, whose scripts build the same database.

- Placement and scan: 45% utilization on the stitched database.
- Tree: 534 leaves, 100 regions, 13 branches, 11 trunks, 1,292 balance pads;
  the ADC tree 5 leaves and its 8 gates with leaves of their own. With
  ``scan_mode`` at 1 the mux needed no pad: the ADC registers arrive from
  3.041 to 3.326 ns against 3.134 to 3.394 ns for the core_clk registers, a
  spread of 0.353 ns on the global route. After repair setup -0.005, hold
  +0.087 at ff; shift hold after its own repair +0.319 at ss and +0.100 at
  ff (placement parasitics).
- Route: global route without overflow (13.5% of the resources). Setup on its
  parasitics -0.489 (TNS -12.8), +0.118 after the repair (923 slew repairs,
  146 buffers, 16 hold buffers). Detailed route 0 violations after three
  antenna rounds, with one net still over the antenna rule.
- ECO on the extracted route database (setup +0.309 at ss, hold +0.064 at ff
  before it): 1,023 diodes taken off 38 SRAM inputs, which got buffers
  beside their pins; 2 SRAM write clock pins buffered; 4 capture leaves
  split; 120 instances added and 128 changed. The incremental route stopped
  on ``u_interpolator.line[225]``'s reset pin (DRT-1231) even with the wires
  of 12,111 nets cleared, and the route of every net on the guides then ended
  with 0 violations after two antenna rounds, with no net over the rule.
- Sign-off: the steps of ``make signoff`` at commit 4536b20, run side by side
  by a script (``signoff run --record`` at 8 jobs beside the project's
  scripts), on that build. ``SIGNOFF FAIL``, 27 checks passed, among them
  ``slack`` (48 of 48), ``equiv`` and ``rtl``, ``bench``, ``gatesim`` (22 of
  22, the drift run on both netlists included), ``mutants`` (28 of 30, 17 of
  20), ``coverage`` (98.4% of lines, 97.3% of branches), ``lvs``,
  ``antenna``, ``routing``, ``ir``, ``power``, ``rebuilt`` and ``goals``.

  ============================== =================================
  figure                         value
  ============================== =================================
  setup slack, func, ss/tt/ff    +0.334 / +1.220 / +1.385
  hold slack, func, ss/tt/ff     +0.114 / +0.037 / +0.030
  setup slack, shift, ss/tt/ff   +10.022 / +12.114 / +13.015
  hold slack, shift, ss/tt/ff    +0.114 / +0.037 / +0.030
  power (workload, tt)           125.4 mW, 74.1 of it in the SRAMs
  static IR drop                 0.33% (5.9 mV), limit 3%
  cell area / macro area         707,032 / 2,357,793 um2
  utilization                    45.4% of the 3,219 by 2,146 um core
  die                            7.022 mm2 at 1.494 to 1
  wire length                    2,998,060 um, 544,830 vias
  ============================== =================================

  It failed on:

  ::

     fail slew/func/ss_100C_1v60: 13 pins over; worst place20603/A 0.8942 ns (at most 0.75)
     fail slew/func/tt_025C_1v80: 151.1 ps (at most 150), u_solver.hold[18]$_DFF_PN0_/CLK; 1 of 8631 pins over
     rule/npc.2 fail 2 of 'npc.2 : min. npc spacing ...' at (1991.42, 1505.37), (2007.52, 1459.43)

  The slew faults are the load of one repair buffer that the ECO added
  (0.894 ns), four matrix data inputs with fewer than four diodes, which kept
  no buffer (0.76 to 0.79 ns), and the long feed of the clock mux (0.760 ns):
  the ECO repairs with no margin on the estimated parasitics of the nets it
  routes again. The npc.2 faults are two pairs of an a21boi_0 beside an
  and2_0, which the flow does not pad. At 9bfe5ad 1,525 pins were over
  the slew limit and 335 clock pins over 150 ps.

  With the rows for these written to ``tb/pending``, ``signoff run --only
  electrical,clocks`` on the same database reported both ``OPEN``; ``drc``
  was not run again.

- Clock report:

  ========================= ======= ======= ======= ======
  figure                    ss      tt      ff      target
  ========================= ======= ======= ======= ======
  core_clk skew             0.637   0.387   0.266   0.6
  core_clk insertion        3.479   1.974   1.341   3.5
  adc_dco insertion         2.761   1.506   0.982   3.0
  dac_clk to lane           0.191   0.101   0.070   0.5
  adc_dco to data           0.345   0.207   0.127   0.5
  SRAM register after macro -0.237  -0.130  -0.084  0.0
  shift skew                0.637   0.387   0.276   0.6
  ========================= ======= ======= ======= ======

  The core_clk spread runs from ``u_interleaver.plan_base_next`` at 2.842 ns
  to the matrix's write clock pin at 3.479 ns, 0.11 ns after the next latest
  pin, behind the buffer that the ECO gave it. In shift the ADC registers lie
  inside the core_clk range, so the shift skew equals the func skew (0.685 ns
  at 9bfe5ad, with the ADC domain 0.22 ns outside it).

- Converter ports at ss (``doc/converter_ports.rst``): DAC lane skew 0.216,
  setup margin 1.172, hold margin 1.932; ADC lane skew 0.594, setup margin
  0.696, hold margin 1.506. The Liberty read-back agrees with the routed block
  within 0.15 ns on every compared port group, and fails on a model with a
  slower lane (``doc/liberty_readback.rst``).
- Scan shift through the eight chains (1,078 to 1,081 elements), the
  four-state simulation of the final netlist and the floorplan check (45.4%,
  SRAM output nets at most 37 um) pass, and each check's damaged copy fails.

What is next: build the write clock buffers and the split capture leaves in
the tree stage, where the balance sees them, and the SRAM input buffers before
the route stage's antenna repair, so that the ECO has little to do; repair in
the ECO with the same margins as before routing; pad the a21boi_0 and and2_0
pair as the tie cell is padded.

Changes after run 4
===================

Commits f86a054 and a644963 moved the ECO's clock and SRAM edits to their
stages:

- The tree stage gives each SRAM write clock pin a leaf of its own beside its
  macro and splits the capture leaves of 32 registers, so that the balance sees
  them; leaves take 0.09 pF for a clock-slew margin. The dac divider's clock
  inverter takes no balance pads: a trial of the tree stage on run 4's scan
  database had padded it twice, which put its lockup latch 0.4 ns after every
  other register.
- The route stage buffers every SRAM input on a net that spans more than
  100 um beside its pin, before the global route (buffers made after the
  global route's parasitics stopped the repair on EST-0104).
- and2_0 is kept a site clear of its neighbours like the tie cell.
  ``make npc-pairs`` places every pair of the kit's cells side by side in
  both mirror states: 170 ordered pairs leave a nitride poly cut gap under
  0.27 um, every one with and2_0 or conb_1 on one side, among them the
  a21boi_0 beside and2_0 of run 4. The check fails on the tie cell alone.
- The ECO repairs slew and capacitance with a 10% margin.

Run 5: routed with those changes, commit a644963
================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of
f86a054 with an empty build folder; the clone moved to a644963 before the
tree stage, so every stage from the tree on ran at a644963.

- Tree: 568 leaves, 109 regions, 15 branches, 14 trunks on one root; 1,717
  balance pads, register drivers from 3.365 to 3.551 ns on the global route
  against a target of 3.474 ns; shift spread 0.388 ns with one mux pad.
- Route: 160 SRAM inputs buffered beside their macros; global route without
  overflow; setup on its parasitics -0.680, +0.080 after the repair (774
  resized, 125 buffers, 27 hold buffers); 2,069 diodes in all antenna rounds;
  detailed route 0 violations after three rounds, no net over the rule.
- On the route database extracted (the ECO's own SPEF), setup +0.262 at ss
  and hold +0.062 at ff, and at ss:

  ============================================ ======= =====================
  pins over the limit                          count   worst
  ============================================ ======= =====================
  ``clock_trunk_*/A`` (one root, 14 trunks)    14      0.96 ns
  ``clock_mux_feed_end/A``                     1       0.82 ns
  antenna diodes on repaired nets              143     0.86 ns
  other pins                                   72      0.86 ns
  SRAM address pins over the flow's 0.2 ns     73      0.36 ns
  ============================================ ======= =====================

  ``report_clock_latency`` gave core_clk from 2.968 to 3.865 ns (late, rise),
  where the balance had read 3.365 to 3.551 ns on the global route. The
  latest register, ``u_status_output.entry[1][47]``, sits behind a clock gate
  and five balance pads on a trunk whose input slew was 0.96 ns. By the clock
  report's measure (midway between early and late) the sinks ran from 3.125
  to 3.681 ns: skew 0.556 ns, and insertion over its 3.5 ns.

Causes and changes for the next run (eb69f0b, 8247c01, 97c8073):

- Roots side by side at the pin, each driving at most 0.45 pF of trunks and
  wire (four on this tree), in place of one root for all trunks.
- The mux feed's far inverter is a clkinv_16 halfway along the wire; a
  buffer there instead had put the ADC registers 0.5 ns after the core_clk
  registers in shift on the global route.
- Balance pads stop short of the target in every pass; rounded to it, they
  had put drivers 0.08 ns after the latest.
- The ECO balances core_clk on the extracted wires by the clock report's
  measure: pads come off drivers whose latest sink is after 3.40 ns, and go
  before those whose earliest sink is more than 0.45 ns before that; on run
  5's route database it takes off 150 pads. When the ECO's incremental route
  stops on DRT-1231, the route of every signal net again keeps the clock
  nets' wires, on which the balance was measured.

The route of run 5 was not taken further: its ECO was stopped in its
incremental global route (single-threaded for over 40 minutes with the wires
of 22,509 nets destroyed first), once run 6 had begun.

DRT-1231 in the ECO
===================

The ECO's incremental route stopped on a flop's reset pin without an access
point in runs 4, 5 and 6, each time on a flop that the ECO had not touched.
On run 5's and run 6's ECO it was the same pin,
``response_data[17]$_DFFE_PN0P_/RESET_B``; that flop, its neighbours, its net
(14 pins, driven by ``place21304``) and the net's wire were the same in the
routed and the repaired database. Three changes to what the ECO clears left
the stop in place: clearing the wires around every reconnected pin (run 4),
ending the incremental global route before any wire went, and clearing only
the nets whose connections changed and the nets of new, moved or resized cells
(trials on run 5's route database). The router's own pin-access summary gives
six standard-cell pins without an access point in the route stage's full
route as well, where it routes them.

The cause was found on run 7's repaired database. Every pin that stopped the
router there and in run 6 is ``RESET_B`` of an sdfrtp_1 whose origin lies
exactly 10.12 um west of a multiple of 48.3 um, the edge of the first pass's
routing windows of seven 6.9 um gcells:

=============================================== ========== =================
flop (sdfrtp_1)                                 x, um      next window edge
=============================================== ========== =================
``response_data[17]$_DFFE_PN0P_``               2,163.38   2,173.50
``feedback_power_min[6]$_DFFE_PN0P_``           2,259.98   2,270.10
``u_linear_fir.rounded_valid$_DFF_PN0_``        1,873.58   1,883.70
=============================================== ========== =================

The pin's met1 reaches 10.175 um into the cell, its li1 and contacts 10.115
um, so the edge cuts off 0.055 um of met1 and nothing else. In the ECO's
first pass the router keeps the routed wires, and a window takes in every pin
that a kept wire of its net ends on inside the window, but only the access
points that lie inside it; the east window then holds the pin with none and
stops. The route stage's first pass keeps no wires, so no window takes in a pin
that way there.

A trial on run 7's repaired database (six threads) showed the way out. With
only the stopped pins' nets cleared after each stop, the router got past
every cleared pin and stopped on the next (``response_data[17]``, then
``u_interpolator.digit_rows[789]``, then ``u_ts_input.filling``), about 4.5
minutes an attempt, and the fifth attempt routed clean. The ECO now finds such
pins before it routes: every pin whose contacts end short of a window edge that
its met1 crosses. There were 165 of them on 109 nets in run 7, the four that
had stopped the router among them. Their nets lose their wires and are routed
from their guides. In run 7 the ECO's route then ran through on its first
attempt in 17 minutes, against about 50 for the route of every signal net.
A stop on another such pin now clears only the stopped pins' nets for up to
four attempts before every signal net is routed again.

Run 6: the chain to sign-off, commit 976cce6
============================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in a clone whose build
folder held run 5's stages up to scan stitching; the clone moved from eb69f0b
to 97c8073 before the tree stage and to 976cce6 before the ECO, and
``flow/corncrake_exc/setup.tcl`` changed on the way, so every stage from
synthesis on ran again, the tree stage on at 97c8073 and the ECO at 976cce6.
The repository's scripts at 976cce6 build the same database.

- Tree: 568 leaves, 109 regions, 15 branches, 14 trunks on 4 roots; 1,471
  balance pads, register drivers from 3.151 to 3.371 ns on the global route
  against a target of 3.371 ns. With ``scan_mode`` at 1 the ADC registers
  arrived at 3.402 to 3.666 ns against 2.944 to 3.371 ns for the core_clk
  registers, and the mux input takes no pad out. After repair setup +0.005,
  hold +0.043 at ff; shift hold +0.265 at ss and +0.087 at ff.
- Route: 156 SRAM inputs buffered; global route without overflow (13.6%);
  setup on its parasitics -0.630, -0.114 after the repair (775 resized, 133
  buffers, 44 hold buffers); 2,088 diodes in all antenna rounds; detailed route 0 violations after
  three antenna rounds, two nets still over the rule.
- ECO on the extracted route database (setup -0.316 at ss, hold +0.046 at
  ff): core_clk sinks from 2.855 to 3.426 ns by the clock report's measure,
  1 pad taken off and 14 added; in shift the ADC registers at 3.071 to 3.387
  ns against a core_clk middle of 3.175 ns, mux pads unchanged; 94 cells
  added and 137 changed, 315 nets to route. The incremental route stopped on
  DRT-1231 (above); the route of the 64,265 signal nets then ended with 0
  violations after one antenna round and no net over the rule.
- Sign-off: ``SIGNOFF FAIL``, 26 checks passed, among them ``slack`` (48 of
  48), ``equiv``, ``rtl``, ``bench``, ``gatesim`` (22 of 22), ``mutants`` (28
  of 30, 17 of 20), ``coverage`` (98.4% of lines, 97.3% of branches), ``lvs``,
  ``antenna``, ``routing``, ``ir``, ``power`` and ``goals``. ``drc`` and
  ``clocks`` failed only on their rows in ``tb/pending``, which nothing fails
  under any more (npc.2 clean; clock-pin slew at tt 148.4 ps at worst, against
  150); ``rebuilt`` failed because ``views/`` still held run 4's models;
  ``electrical`` stayed open on 15 pins.

  ============================== =================================
  figure                         value
  ============================== =================================
  setup slack, func, ss/tt/ff    +0.206 / +1.034 / +1.253
  hold slack, func, ss/tt/ff     +0.375 / +0.143 / +0.058
  setup slack, shift, ss/tt/ff   +10.029 / +11.951 / +12.929
  hold slack, shift, ss/tt/ff    +0.375 / +0.143 / +0.058
  removal, shift, ss/tt/ff       +0.089 / +0.059 / +0.036
  clock-pin slew at tt           148.4 ps at worst (8,631 pins)
  power (workload, tt)           126.5 mW
  static IR drop                 0.33% (5.97 mV), limit 3%
  cell area / macro area         712,037 / 2,357,793 um2
  die                            7.022 mm2 at 1.494 to 1
  wire length                    3,010,360 um
  ============================== =================================

  It failed on:

  ::

     fail slew/func/ss_100C_1v60: 15 pins over; worst _58594_/A1 0.9876 ns (at most 0.75), wire25652/X 0.9875 ns (at most 0.75)

  Seven of the pins lie on the nets of three clkbuf_1 cells that the ECO's
  repair added up to 167 um from their loads (``wire25652``,
  ``load_slew25651``, ``load_slew25653``), on nets that had no extracted
  parasitics in its session; the other eight, at 0.76 to 0.83 ns, are on nets
  that the ECO did not change, drawn again when every signal net was routed.

- The project's checks: scan shift through the eight chains, the npc.2 pair
  check (and its failing copy), the four-state simulation of the final
  netlist and the floorplan check (45.4%, SRAM output nets at most 25 um)
  passed. The clock report, the converter-port report and the Liberty
  read-back failed; the clock report's own failing copy did not run, since
  the target stops at the first failure.

  ========================= ======= ======= ======= ======
  clock report              ss      tt      ff      target
  ========================= ======= ======= ======= ======
  core_clk skew             0.437   0.253   0.167   0.6
  core_clk insertion        3.389   1.913   1.285   3.5
  adc_dco insertion         2.607   1.434   0.947   3.0
  dac_clk to lane           0.968   0.501   0.305   0.5
  adc_dco to data           -0.615  -0.298  -0.195  0.5
  SRAM register after macro -0.205  -0.109  -0.078  0.0
  shift skew                0.568   0.292   0.181   0.6
  ========================= ======= ======= ======= ======

  ::

     FAIL clock report:
         ss_100C_1v60: dac_clock_to_lane_ns is 0.9681 ns against 0.5 ns
         ss_100C_1v60: adc_clock_to_data_ns is -0.6146 ns against 0.5 ns
         tt_025C_1v80: dac_clock_to_lane_ns is 0.5014 ns against 0.5 ns

  The skew, insertion and shift targets that run 4 missed now pass. The DAC
  miss is one lane: ``dac_data[7]``'s flop also drives the scan input of
  ``u_solver.u_mac.a_q[12]``, 530 um west, because the tree stage moves the
  lanes beside their pins after the chains were stitched by location; its Q
  carries 0.139 pF and takes 1.19 ns from the clock, against 0.72 ns on
  ``dac_data[6]``, whose scan successor is the lane beside it. The converter
  report gives DAC lane skew 0.759 ns at ss (0.216 at 4536b20), setup margin
  0.318 and hold margin 2.256; ADC lane skew 0.804, setup margin 0.367 and
  hold margin 1.687. The ADC miss is ``adc_data[10]`` at the falling edge,
  behind 13 delay pads that the tree stage set on the global route; why its
  lead moved by 0.4 ns once routed was not found.

  The read-back at ss differs by up to 0.265 ns on every port group against
  its 0.15 ns (ff agrees within it). The ``core_clk`` port now drives four
  root inverters and the mux feed: 0.207 pF, and 0.42 ns through the port's
  buf_4 driver, against 0.083 pF and 0.19 ns at 4536b20. The model is written
  without that driver, so the routed block carries about 0.24 ns at the port
  that the model does not.

Changes after run 6, in the commit after the record of run 6: the tree stage
moves every load of a DAC lane's output but its lane buffer to a buffer of its
own beside the flop (a trial of the tree stage on run 6's scan database gave all
14 lanes such a buffer), and the ECO's repair leaves out clkbuf_1 and buf_1.

Causes found on the run 6 database
==================================

The figures come from OpenROAD sessions on run 6's final database with the
sign-off command's parasitics of that run.

ADC lane 10. Its 13 delay pads and those of ``adc_data[9]`` have the same
cells, but lane 10's data reaches its capture registers 0.52 ns later:

================ ===== ================ ===================
lane             pads  pads spread over load of each pad
================ ===== ================ ===================
``adc_data[9]``  13    11 um            3 to 10 fF
``adc_data[10]`` 13    57 um, zigzag    3 to 15 fF
================ ===== ================ ===================

The tree stage inserted every pad of a lane at the centroid of its capture
registers and measured the lane on a global route before legalization, so the
estimate saw no wire between pads; the legalizer then put them around that
point in no order. The tree stage now legalizes before each measurement, and
after each legalization every chain of three or more pads takes its own sites
again in the order of a walk from its driver. In a trial of the tree stage on
run 6's scan database the lanes then led the clock by 0.095 to 0.341 ns on the
global route (aim 0.25), and with ``scan_mode`` at 1 the shift spread was
0.552 ns against 0.722.

Read-back at ss. The SDC's clkbuf_8 at the ``core_clk`` port drove 0.207 pF
(four roots and the mux feed) with 0.543 ns of transition at ss, and the first
root took 0.452 ns from it. The model's arcs are scalar, written from a sharp
edge at the port, so that transition exists in the routed run only. The port
now drives one clkbuf_16 beside the pin, which drives the roots and the mux
feed.

Clock-pin slew. With 1.6 ps left under 150 ps at tt, leaves now take 0.085 pF
(0.09 before); the trial built 595 leaves against 568.

Electrical. The eight pins at 0.76 to 0.83 ns lie on nets that a 10% margin
had left alone and that were routed again with every signal net, so the ECO's
repair now keeps the global route's 20% margins. Its settings moved from the
flow's common settings into the ECO's own script, so that they rerun the ECO
alone.

Run 7: a fresh clone, the tree at 430f7bc and the ECO at 09f998e
=================================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
430f7bc with an empty build folder. Every stage up to the route ran at
430f7bc. The first ECO stopped on DRT-1231 and was stopped during its route of
every signal net; the clone then moved to 09f998e, whose changes touch only the
ECO's script and the Makefile, so the run took up again at the ECO with every
earlier stage unchanged.

- Tree: 595 leaves, 115 regions, 17 branches, 16 trunks on 4 roots behind the
  pin buffer; 1,483 balance pads, register drivers from 3.080 to 3.300 ns on
  the global route; 285 pad chains put in order; ADC lanes leading the clock
  by 0.095 to 0.341 ns (aim 0.25), shift spread 0.552 ns. After repair setup
  -0.023 on placement estimates.
- Route: 157 SRAM inputs buffered; setup on the global route -0.579, +0.080
  after the repair; detailed route 0 violations.
- ECO (setup +0.174, hold +0.032 at ff on the extracted route): core_clk sinks
  from 2.824 to 3.374 ns, 114 pads added; 165 pins cut by a window's edge on
  109 nets; 252 cells added and 475 changed, 1,286 nets to route. The
  incremental route ran through on its first attempt in 17 minutes with 0
  violations and one antenna round.
- Sign-off: ``SIGNOFF FAIL``, 28 checks passed, ``drc``, ``clocks`` (146.5 ps
  at tt at worst), ``lvs``, ``antenna`` and ``routing`` among them;
  ``rebuilt`` failed because ``views/`` held run 6's models, and
  ``electrical`` stayed open on 6 pins:

  ::

     fail slew/func/ss_100C_1v60: 6 pins over; worst _67545_/C 0.9317 ns (at most 0.75), _68164_/C1 0.9317 ns (at most 0.75)

  They lie on two nets that the ECO's repair left alone although it saw them
  over the limit on their extracted wires: ``_19557_`` behind an a21oi_4
  (0.077 pF, 0.93 ns) and ``_04186_`` behind an a221oi_4 (0.039 pF, 0.81 ns).
  The repair judges a net by its own estimate of the wire, and both routes run
  far beyond their pins' bounding boxes (86 by 16 um and 122 by 2 um).

  ============================== =================================
  figure                         value
  ============================== =================================
  setup slack, func, ss/tt/ff    +0.075 / +1.276 / +1.357
  hold slack, func, ss/tt/ff     +0.336 / +0.102 / +0.047
  setup slack, shift, ss/tt/ff   +10.426 / +12.209 / +13.155
  hold slack, shift, ss/tt/ff    +0.141 / +0.099 / +0.047
  power (workload, tt)           127.3 mW
  static IR drop                 0.33% (5.98 mV)
  cell area / macro area         712,964 / 2,357,793 um2
  wire length                    3,014,665 um
  ============================== =================================

- The project's checks all passed: scan shift, npc.2 pairs, four-state, the
  floorplan check, the clock report, the converter-port report and the
  Liberty read-back (within 0.042 ns, against 0.15). Each one's failing copy
  failed as it should.

  ========================= ======= ======= ======= ======
  clock report              ss      tt      ff      target
  ========================= ======= ======= ======= ======
  core_clk skew             0.450   0.269   0.181   0.6
  core_clk insertion        3.373   1.908   1.286   3.5
  adc_dco insertion         2.607   1.417   0.927   3.0
  dac_clk to lane           0.218   0.110   0.054   0.5
  adc_dco to data           0.298   0.194   0.130   0.5
  SRAM register after macro -0.141  -0.080  -0.055  0.0
  shift skew                0.450   0.269   0.181   0.6
  ========================= ======= ======= ======= ======

  The DAC lanes' own scan buffers took ``dac_clk`` to lane from 0.968 to
  0.218 ns at ss, the ordered pad chains the ADC lanes from -0.615 to a worst
  of +0.298 ns, and the pin buffer the read-back's difference from 0.265 to
  0.042 ns.

After run 7 the ECO gives every net that is still over the slew limit on its
extracted wire after the repair a buf_8 beside its driver (ea612f5); on run 7's
route database it buffers exactly those two nets.


Run 8: the ECO at ea612f5 on run 7's route
==========================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
ea612f5 whose build folder held copies of run 7's stages up to the route.
Those stages' inputs are the same at ea612f5, so the run began at the ECO.

- ECO: the same clock balance as run 7 (114 pads), and the two nets of run 7
  now behind a buf_8 each; 254 cells added and 477 changed, 1,290 nets to
  route. The incremental route ran through on its first attempt in 17
  minutes, 0 violations, one antenna round.
- Sign-off: ``SIGNOFF FAIL`` with 28 checks passed. ``electrical`` failed only
  because no pin fails under its two pending rows any more (0 pins over 0.75
  ns at any corner), and ``rebuilt`` because ``views/`` still held run 6's
  models. Every pending row was then removed, and ``views/`` and
  ``runs/signoff.csv`` were taken from this run.
- The project's checks all passed, each failing copy failed, and the figures
  are those of run 7 within a few ps (clock report below; converter ports in
  Converter port timing; read-back within 0.042 ns).

  ============================== =================================
  figure                         value
  ============================== =================================
  setup slack, func, ss/tt/ff    +0.074 / +1.276 / +1.357
  hold slack, func, ss/tt/ff     +0.336 / +0.102 / +0.047
  setup slack, shift, ss/tt/ff   +10.427 / +12.209 / +13.156
  hold slack, shift, ss/tt/ff    +0.141 / +0.099 / +0.047
  clock-pin slew at tt           146.3 ps at worst (8,631 pins)
  slew at ss                     0 pins over 0.75 ns
  power (workload, tt)           127.3 mW
  static IR drop                 0.33% (5.98 mV), limit 3%
  cell area / macro area         713,024 / 2,357,793 um2
  die                            7.022 mm2 at 1.494 to 1
  wire length                    3,014,599 um
  ============================== =================================

  ========================= ======= ======= ======= ======
  clock report              ss      tt      ff      target
  ========================= ======= ======= ======= ======
  core_clk skew             0.451   0.263   0.181   0.6
  core_clk insertion        3.374   1.903   1.286   3.5
  adc_dco insertion         2.607   1.417   0.927   3.0
  dac_clk to lane           0.219   0.110   0.054   0.5
  adc_dco to data           0.298   0.194   0.130   0.5
  SRAM register after macro -0.140  -0.080  -0.055  0.0
  shift skew                0.451   0.263   0.181   0.6
  ========================= ======= ======= ======= ======

Weak points that stay: setup at ss keeps 0.074 ns (+0.174 on the extracted
route before the ECO), hold and shift hold at ff keep 0.047 ns, and the worst
clock pin at tt is 3.7 ps under its limit.

Where the ECO took setup. The worst path at ss after the ECO runs from
``u_linear_fir.g_multiplier[1].sample_operand[9]`` to ``real_carry[20]`` of
the same multiplier, 0.074 ns in sign-off's ss session. The same path on the
route database, timed by hand in one OpenRoad session with only the ss
Liberty loaded and the ECO stage's own extraction of that database (no script
of the project does this), had +0.287 ns. Its data cells and loads are the
same in both, and so are its delays within 2 ps (10.330 ns from clock pin to D
before the ECO, 10.332 after), and so is the capture clock (2.825 ns). The difference is the
launch: the ECO's clock balance put ``eco_clock_pad_48`` (clkbuf_2, 0.224 ns)
in front of the launching leaf ``clock_leaf_324``, which moved the launch
clock to 3.279 ns. The balance pads each leaf whose earliest sink it reads
under its skew goal (2.924 ns at ss, read in the ECO's session with both
corners loaded, midway between early and late), and it does not look at the
setup slack of the paths that a padded leaf launches. The session at ss alone
puts this leaf's sink at 3.067 ns, above the goal; why the ECO's reading was
lower was not traced. The data path also carries
``wire24178``, a clkdlybuf4s25_1 of 0.60 ns that the route stage's repair had
already put there. Neither was changed for this build, because the release
is built from the scripts as they stand.

The sign-off of run 8 at c6e1022
================================

With ``views/``, ``runs/signoff.csv`` and the generated reports taken from run
8 and ``tb/pending`` emptied (c6e1022), ``make signoff NUM_THREADS=8`` ran again
in run 8's clone on its build folder, in which every stage was up to date.

::

   SIGNOFF PASS corncrake_exc-all: 31 passed; not applicable: frozen, levels, faults

``rebuilt`` found the committed LEF and Liberty models equal to the built ones,
and ``record`` found the run's figures within 2% of ``runs/signoff.csv``. The
scan shift, npc.2 pair check, four-state simulation, clock report,
converter-port report, Liberty read-back and floorplan check passed, and each
failing copy failed. The generated reports differed from the committed ones
only in the commit that they name. The build was not made from a clean
checkout of c6e1022 (runs 7 and 8 above), and the release run is still to be
made.

Run 9: the build from empty folders
===================================

A build at commit 3da50bb from an empty folder placed the design differently
from run 7, from the same stage inputs and at the same thread count (Global
placement repeats, in ``placement.rst``), so its views could never have
equalled the committed ones. From commit 0b3a113 the flow runs OpenROAD with
address-space randomization off. Two fresh clones of 0b3a113, each with an
empty build folder, then ran ``make views NUM_THREADS=8`` side by side.

- Both stopped at the same point of the ECO::

     [WARNING DPL-0011] Padding check failed (1).
      u_capture.u_feedback.u_macro_285
     [ERROR DPL-0033] detailed placement checks failed.

  The tie cell ``u_capture.u_feedback.u_macro_285`` (conb_1) abuts an antenna
  diode of the route stage (ANTENNA_1967) on the route database already. The
  antenna repair places its diodes beside their pins without the tie cells'
  padding, and the ECO checked legality with the padding on. diode_2 has no
  nitride poly cut, so the pair cannot break npc.2. From a9e5553 the ECO checks
  legality with the padding off, and both clones ran again from the ECO at
  a9e5553. The inputs of the earlier stages are the same at both commits.
- Every stage database (place, scan, tree, route, ECO, final), the LEF, both
  Liberty models, the netlist, both SPEF files and the SDC by mode came out the
  same in both clones, byte for byte, but for the date lines of the SPEF and
  SDC files.
- On the extracted route database: setup +0.127 ns at ss, hold +0.084 ns at ff
  (the ECO's session with both corners loaded); 199 slew and capacitance
  violations. The ECO's clock balance added 113 pads, the repair resized 237
  cells and added 142 buffers, and 181 pins cut by a window edge sent their
  nets back to the router, which routed the ECO at its first attempt.
- The LEF and Liberty models of one clone were committed (10b3581), and
  ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran on its build::

     SIGNOFF FAIL corncrake_exc-all (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

  ``rebuilt`` passed. ``electrical`` failed on 14 pins at ss in both modes::

     fail slew/func/ss_100C_1v60: 14 pins over; worst place23796/A 0.9492 ns (at most 0.75), place23794/A 0.9492 ns (at most 0.75)

  All 14 pins are on one net, ``net25414``, driven by ``wire25415``, a
  clkbuf_2 that the ECO's ``repair_design`` added in front of
  ``u_linear_fir.g_multiplier[0].coefficient_operand[14]``'s four buffers and
  two of the route stage's diodes, whose pins spread over 331 by 95 um. The
  repair judged the net that it created with no parasitics (EST-0027), and the
  ECO's later check of extracted wires reads only nets that had been extracted,
  which this one had not. Seven of run 6's 15 misses had the same cause. The
  two rows stand in ``tb/pending``.
- The project's checks all passed in the same run, and each failing copy
  failed: scan shift through the eight chains, npc.2 pairs, four-state
  simulation, clock report, converter-port report, Liberty read-back (within
  0.041 ns) and floorplan check. ``doc/converter_ports.rst``,
  ``doc/liberty_readback.rst``, ``runs/signoff.csv`` and ``final.png`` come
  from this run.
- ``signoff run signoff/corncrake_exc.toml --release`` was not run, since a
  failed check bars the release.

  ============================== =================================
  figure                         value
  ============================== =================================
  setup slack, func, ss/tt/ff    +0.028 / +1.284 / +1.363
  hold slack, func, ss/tt/ff     +0.331 / +0.150 / +0.066
  setup slack, shift, ss/tt/ff   +10.187 / +12.093 / +13.099
  hold slack, shift, ss/tt/ff    +0.171 / +0.104 / +0.064
  clock-pin slew at tt           142.8 ps at worst (8,631 pins)
  slew at ss                     14 pins over 0.75 ns, worst 0.949
  power (workload, tt)           126.6 mW
  static IR drop                 0.33% (5.96 mV), limit 3%
  cell area / macro area         709,295 / 2,357,793 um2
  die                            7.022 mm2 at 1.494 to 1
  wire length                    3,005,677 um
  ============================== =================================

  ========================= ======= ======= ======= ======
  clock report              ss      tt      ff      target
  ========================= ======= ======= ======= ======
  core_clk skew             0.455   0.294   0.205   0.6
  core_clk insertion        3.304   1.900   1.289   3.5
  adc_dco insertion         2.609   1.431   0.945   3.0
  dac_clk to lane           0.199   0.099   -0.050  0.5
  adc_dco to data           0.396   0.236   0.143   0.5
  SRAM register after macro -0.222  -0.120  -0.075  0.0
  shift skew                0.488   0.294   0.205   0.6
  ========================= ======= ======= ======= ======

The worst setup path at ss (+0.028 ns) was not traced in this run. Hold at ff
is 0.066 ns, 0.019 ns more than in run 8.

Run 10: the buffer rule, a trial on run 9's route database
==========================================================

From e3c2096 the ECO turns each weak buffer (buf_1 to buf_6, clkbuf_1 to
clkbuf_4) that its repair adds, other than hold buffers and the ECO's own cells,
into a buf_8 when the pins of the net that it drives spread over more than
250 um (half-perimeter). In the second clone of run 9, whose route database is
the same as the one signed off in run 9, the ECO and later stages ran again
with that rule (``make views NUM_THREADS=8``): 11 buffers became buf_8, the
incremental route passed at its first attempt, and ``signoff run
signoff/corncrake_exc.toml --only parasitics,electrical,slack`` on the result
gave::

   PASS  electrical   19 of 19 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  slack        48 of 48 items passed, 228 s
   figures: period_ns=11.614 setup_slack_ns=0.008479 hold_slack_ns=0.063661

No pin is over the slew limit at any corner, but the worst setup slack fell
from +0.028 to +0.008 ns; the path was not read. The sign-off command's other
checks were not run on this database: a run of ``make signoff`` with both
``--release`` and ``--record`` stopped at once (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), and there was no time left
for a full run. The project's checks that the same ``make signoff`` ran after it
passed on this database (scan shift, npc.2 pairs, four-state simulation, clock
report with core_clk skew 0.453 ns at ss, converter-port report, Liberty
read-back), each failing copy failing; their reports were not kept. Its views
were not kept, so ``views/`` and ``tb/pending`` stay
those of run 9.

In run 9 the worst setup path at ss runs from
``u_linear_fir.g_multiplier[1].sample_operand[10]`` to ``real_carry[19]`` of
the same multiplier (+0.028 ns). Its data path carries ``eco_slew_buffer_2`` (a
buf_8 of the ECO's extracted-slew rule) and ``wire25367`` and ``wire25368``,
which the ECO's repair added, one of them a clkdlybuf4s15_1 of 0.41 ns; none of
the three is on the route database. The repair may choose the kit's delay
buffers as wire buffers, and the ECO's setup repair does not take them out.
