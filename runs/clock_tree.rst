===========================
Clock tree and route trials
===========================

The clock tree stage (``flow/corncrake_exc/cts.tcl``), the route stage
(``flow/corncrake_exc/route.tcl``) and the clock report
(``scripts/clock_report.tcl``) are committed with their make rules (``make cts``,
``make route``, ``make clock-report``). The trials below ran before those
stages ran through make on the stitched design, and no figure below is a
sign-off figure.

Trial through the tree and routing, on an earlier placement without scan stitching
===================================================================================

Run in a scratch build folder with the tree stage reading the placed database,
at 3 threads for routing.

- Global route: no overflow. Detailed route: 0 violations, 68 minutes.
- After extraction (OpenRCX, the kit's calibre rules), ``func``: setup WNS
  +0.043 ns at ss_100C_1v60, TNS 0; hold +0.284, +0.111 and +0.063 ns at ss,
  tt and ff.
- Clock report on that routed database (one session a corner):

  ========================= ======= ======= ======= ======
  figure                    ss      tt      ff      target
  ========================= ======= ======= ======= ======
  core_clk skew             0.826   0.397   0.252   0.6
  core_clk insertion        3.104   1.734   1.170   3.5
  adc_dco insertion         2.165   1.186   0.773   3.0
  dac_clk to lane           -0.297  -0.143  -0.098  0.5
  adc_dco to data           0.356   0.199   0.118   0.5
  SRAM register after macro -0.008  -0.006  -0.004  0.0
  ========================= ======= ======= ======= ======

  core_clk skew, and the shift skew with it, misses at ss. The balancing pads
  aim at the 95th percentile of the leaf drivers' latest arrivals, estimated
  from placement; the late tail (registers behind a clock gate that drives
  three leaves, 0.126 pF) and an early SRAM leaf stay outside it.
- The clock report was seen failing on a copy with one DAC lane flop moved to
  another leaf (``tests/cases/clock_lane_fault.tcl``).
- Two antenna nets remained on SRAM ``din0`` pins after one round of repair.

Trial tree on the stitched database
===================================

- After repair at the slow corner, setup WNS -0.427 ns, TNS -70.1 ns: the
  paths from ``scan_en`` to the scan-enable pins of the ADC-domain flops, under
  the one-period bound on core_clk to adc_dco. Once the tree is built, the
  port's budget counts from core_clk's mean arrival, which the
  ``-ignore_clock_latency`` bound does not give back, so the distribution to the
  east edge has a period less the insertion delay.
- A false path from ``scan_en`` to adc_dco was tried and rejected: sign-off's
  ``constrained`` check (``make early``) then fails, since the crossing to 235
  scan-enable pins is left unbounded. The fix has to be physical: a scan-enable
  branch of its own for the ADC segment, driven near the port.

Taken up later
==============

The trials left three items, each since built into the stages and recorded in
``closure.rst``: the tree is balanced on global-route parasitics and padded to
the latest driver, with clock gates that drive more than one leaf buffered;
antenna repair and detailed routing run in rounds until ``check_antennas`` is
clean; and the arrival queries of the tree stage, the ECO and the reports share
``flow/lib/clock_query.tcl``.
