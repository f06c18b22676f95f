=====================================
Routing and sign-off on the full design
=====================================

Each run that decided something, in order. Figures come from the logs and from
the sign-off command's ``report.json`` of the run named; timing at
ss_100C_1v60 in ``func`` unless stated, in ns. Paths through the SRAMs rest on
their typical-only Liberty and are estimates.

Run 1: first full pass, commit d99974e
======================================

``make scan cts route`` and then ``make signoff`` at 8 threads, on the stitched
database of that commit (sign-off's ``func`` mode already holding ``scan_en``
low; ``make early`` passed ``constrained`` with it, 19 of 19 items).

- Tree stage: 4,103 registers, 12 SRAM clock pins and 142 clock gates on
  core_clk; 507 leaves, 92 regions, 11 branches, 12 trunks; 1,363 balance pads.
  After repair (placement parasitics): setup +0.451, hold +0.344 at ss, hold
  +0.089 at ff.
- Route: global route without overflow (13.7% of the resources used), setup
  -0.051 on global-route parasitics; detailed route with 0 violations after
  three rounds of antenna repair (253 nets broke the rule after the first
  detailed route), one net left.
- Sign-off (``SIGNOFF FAIL``), 19 checks passed, among them ``slack`` (48 of
  48), ``drc`` (0 violations, 34 minutes), ``lvs``, ``routing``, ``ir``,
  ``power``, ``constrained``, ``exceptions``, ``sdc`` and ``crossings``:

  ============================== =================================
  figure                         value
  ============================== =================================
  setup slack, func, ss/tt/ff    +0.213 / +1.215 / +1.316
  hold slack, func, ss/tt/ff     +0.282 / +0.107 / +0.068
  setup slack, shift, ss         +9.547
  hold slack, shift, ff          +0.059
  power (workload, tt)           125.0 mW, 74.1 of it in the SRAMs
  static IR drop                 0.33% (6.0 mV), limit 3%
  cell area / macro area         686,809 / 2,357,793 um2
  utilization                    46.5% of a 3,171 by 2,113 um core
  wire length                    2,906,428 um, 540,212 vias
  ============================== =================================

  It failed on:

  - ``clocks``: clock-pin slew at tt up to 550 ps against 150 ps, 332 pins,
    worst at ``u_interleaver.bank_read_data[17]``. The SRAM leaves spanned up
    to 1,150 um, because the placer had put some SRAM output registers near
    their readers rather than their macro (bank 3's leaf ran from the south
    row to the north row).
  - ``electrical``: 1,496 pins over the 0.75 ns slew limit at ss (worst 2.03
    ns on ``u_predistorter.u_table.u_macro/din0[30]``), and 6 SRAM outputs
    over their 27.56 fF load limit, once extracted.
  - ``equiv`` and ``rtl``: 4,364 registers' next states differ from the
    synthesized netlist. The test enables of the clock gates that synthesis
    inserts are tied low in its netlist and were joined to ``scan_mode`` at
    the floorplan, so with ``scan_mode`` high the registers behind them, which
    had lost their enable muxes to the gates, loaded in every cycle.
  - ``gatesim``: the ``scan_mode`` run fails on the final netlist for the same
    reason; the drift run fails on both netlists, as on the RTL.
  - ``antenna``: one net, ``u_solver.u_matrix.u_macro/din0[17]`` on met4.
  - ``coverage`` cannot be judged on the eleven runs while the drift run
    fails, and ``record`` had no record yet.

- Clock report (``scripts/clock_report.tcl`` on the routed database):

  ========================= ======= ======= ======= ======
  figure                    ss      tt      ff      target
  ========================= ======= ======= ======= ======
  core_clk skew             0.754   0.486   0.318   0.6
  core_clk insertion        3.498   2.081   1.410   3.5
  adc_dco insertion         2.334   1.276   0.845   3.0
  dac_clk to lane           0.318   0.157   0.092   0.5
  adc_dco to data           0.334   0.214   0.143   0.5
  SRAM register after macro -0.241  -0.134  -0.088  0.0
  shift skew                0.754   0.559   0.433   0.6
  ========================= ======= ======= ======= ======

Balance trials on global-route parasitics
=========================================

Register clock arrivals at ss read on a global route of each tree stage's
database (not routed further; a probe script, not committed):

- Run 1's tree: 2.749 to 3.401 ns. The earliest were two SRAM clock pins at
  the near end of leaves that span their macro, the latest two SRAM clock
  pins that had a pad so that no capture register is clocked after them.
- Pads on the early SRAM clock pins, all at once: 2.902 to 3.478 ns; a pad
  that drives an SRAM clock pin added about 0.32 ns, not the 0.22 ns of the
  others, so the early pins overshot. Pads one at a time were kept.
- SRAM output paths moved beside their pins before the SRAM leaves are built:
  3.053 to 3.365 ns, with 352 output paths moved. This is the tree of run 2.

ECO trials
==========

The ECO stage (``flow/corncrake_exc/eco.tcl``, ``make eco``) extracts each
corner in a session of its own, repairs on those parasitics with an incremental
global route, and routes again.

- On a copy of run 1's route: ``repair_design`` found 185 slew and 10
  capacitance violations, resized 137 instances and added 41 buffers, and hold
  repair added one buffer. The detailed route then stopped with DRT-1231 on two
  flops' reset pins (no access point), also after the wires within 3, 10 and
  25 um of every change were removed. Moving the named flop by a few sites and
  routing again in the same session did not converge: 49,854 violations at
  the first iteration and 9,032 for several iterations after.
- On run 2's route, with the untouched cells locked during legalization and no
  flop, latch or clock gate allowed to change cell: 206 nets repaired, 140
  instances resized, 56 buffers added, then DRT-1231 on
  ``u_solver.accumulator[17]``'s reset pin, a flop that the repair did not
  change. The stage now fails on the first stop, and the final database is
  the route stage's; the ECO stays open.
- Padding of two sites on every movable cell during legalization (not
  committed) stopped in the placement check (DPL-0033), since the locked cells
  do not keep that padding among themselves.

Run 2: commit 9bfe5ad
=====================

Scan, tree and route from the scripts of commit 10da18e (the route stage's log
was overwritten by a stopped rerun, so its own figures are not kept), then
``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` at commit 9bfe5ad, which
wrote ``runs/signoff.csv``.

- Scan: the 150 clock gates' test enables moved from ``scan_mode`` to
  ``scan_en``; 8 chains of 1,063 or 1,064 flops.
- Tree: 352 SRAM output paths moved beside their pins; 507 leaves, 97 regions,
  15 branches, 12 trunks, 1,468 balance pads; after repair on placement
  parasitics setup -0.005 at ss, hold +0.100 at ff.
- Sign-off: ``SIGNOFF FAIL``, 22 checks passed, among them ``equiv`` and
  ``rtl`` (both proved), ``antenna``, ``drc`` (0 violations, 29 minutes),
  ``lvs``, ``routing`` (0 router violations), ``ir``, ``power``,
  ``constrained``, ``exceptions`` and ``sdc``; ``gatesim`` passes every run but
  the drift run, the ``scan_mode`` run on the final netlist included.

  ============================== =================================
  figure                         value
  ============================== =================================
  setup slack, func, ss/tt/ff    +0.167 / +1.206 / +1.306
  hold slack, func, ss/tt/ff     +0.294 / +0.137 / +0.060
  setup slack, shift, ss         +9.628
  hold slack, shift, ss / ff     +0.000 / -0.033 (4 endpoints)
  removal, shift, ff             -0.007 (2 endpoints)
  power (workload, tt)           125.4 mW, 74.1 of it in the SRAMs
  static IR drop                 0.33% (6.0 mV), limit 3%
  cell area / macro area         689,550 / 2,357,793 um2
  utilization                    46.5% of a 3,171 by 2,113 um core
  wire length                    2,936,703 um, 539,981 vias
  ============================== =================================

  It failed on ``slack`` (the two shift-mode rows above: in shift the
  ADC-domain crossings are timed as core_clk paths, and the flow repairs hold
  in func only), ``clocks`` (clock-pin slew at tt up to 354 ps on
  ``u_adc_fifo.storage[4][15]``, 335 pins) and ``electrical`` (1,525 pins
  over 0.75 ns at ss, worst 2.07 ns on ``u_predistorter.u_table.u_macro/din0[3]``;
  one pin over its capacitance limit).

- Clock report:

  ========================= ======= ======= ======= ======
  figure                    ss      tt      ff      target
  ========================= ======= ======= ======= ======
  core_clk skew             0.463   0.288   0.195   0.6
  core_clk insertion        3.388   1.971   1.339   3.5
  adc_dco insertion         2.339   1.273   0.844   3.0
  dac_clk to lane           0.346   0.174   0.101   0.5
  adc_dco to data           0.345   0.195   0.117   0.5
  SRAM register after macro -0.238  -0.132  -0.086  0.0
  shift skew                0.685   0.470   0.371   0.6
  ========================= ======= ======= ======= ======

- Scan shift through the eight chains of the final database and the
  four-state simulation of the final netlist pass; the floorplan check passes
  and gives cells 680,617 um2, taps 69,330 um2 and macros 2,357,793 um2, from
  which 45% at 1.5 to 1 gives a core of 3,219 by 2,146 um and a die of 3,239
  by 2,167 um.
