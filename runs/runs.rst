====
Runs
====

Each run that decided something, newest first. WNS, TNS and hold are at
ss_100C_1v60 in ``func`` unless stated, in ns. Area is the design area that
OpenROAD reports, with the SRAMs (2,357,793 um2) included; for the routed runs it
is sign-off's cell area plus the SRAMs.

.. list-table::
   :header-rows: 1

   * - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - efe1829 (sign-off), run 21's layout with the locked bench's corrected test=registers
     - run 22: ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` on a copy of run 21's build gave SIGNOFF PASS, 31 passed, every project check passing; every bench run passed on the RTL and both netlists (62 s of simulation), mutants 27 of 30 and 16 of 20, coverage 97.2% of lines and 96.8% of branches; every other figure equal to run 21's
     - +0.018 (sign-off)
     - 0
     - +0.096 (ff)
     - 0
     - 0
     - 3,151,722 (change stage); cell area 721,013
     - ``engineering_change_2.rst``
   * - b2229fd (RTL), f38ee30 (change stage and sign-off), engineering change 2 on run 20's ECO-stage database
     - run 21: 14 gates in front of the data inputs of ``state``, ``capture_start`` and ``capture_continue`` (four change runs: gates at the middle of their nets' pins left 15 pins over the slew limit, a cell and a net of one name stopped sign-off's netlist reader, a nor4_2 over 143 um reached 1.73 ns; the fourth, with the gates beside their registers, an or4_2 and an and4b_4, routed with 0 violations and checked clean); ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF OPEN, 27 passed, open bench, gatesim, coverage and mutants on test=registers, frozen 14 cells added and none moved, equiv and rtl proved; power 88.869 mW (estimate)
     - +0.018 (sign-off)
     - 0
     - +0.096 (ff)
     - 0
     - 0
     - 3,151,722 (change stage); cell area 721,013
     - ``engineering_change_2.rst``
   * - 63b79ae (route), d05aa25 (ECO stage), defd674 (views), 9757c54 (final stage and sign-off), revision B with the capture write hold and the mends A1 to A4 of the adaptation
     - run 20: ECO stage with the shift goal (171 pads), 4 SRAM pin pads and a 10% repair margin (241 cells added, 339 changed, 911 nets), 0 router violations, then a touch-up of one net; ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS, 30 passed; clock report at ss: skew 0.339, insertion 2.980, shift skew 0.562, dac_clk to lane 0.201, adc_dco to data 0.446, SRAM read registers 0.136 before their pins; power 88.869 mW (goal 88.9, estimate); before the ECO: through the route, tree balanced at 2.965 ns with 852 pads, detailed route 0 violations, 3 antenna rounds, 88.582 mW
     - +0.022 (sign-off; +0.040 on the global route after repair)
     - 0
     - +0.096 (ff)
     - 0
     - 0
     - 3,151,612 (ECO stage); cell area 720,903
     - ``revision_b.rst``
   * - 35421b9 (flow of b465f7b), revision B, run 18 again on another machine
     - run 19: through the route with every figure of run 18 (89.316 mW); its ECO stage's incremental route stopped at 7,529 violations after two iterations, and a full reroute of the repaired database stopped at 39 after 23 iterations and about two hours
     - -0.015 (global route, after repair)
     - -0.015
     - +0.100 (ff)
     - 0
     - 0 (router, route stage)
     - 3,145,409
     - ``revision_b.rst``
   * - b465f7b, revision B, core_clk leaves sized by load
     - run 18: from run 17's stitched database through the route; tree balanced at 2.97 ns with 669 pads; power on the routed database 89.316 mW (goal 88.9, estimate); its ECO stage was started at the end of the session
     - -0.015 (global route, after repair)
     - -0.015
     - +0.100 (ff)
     - 0
     - 0 (router)
     - 3,145,409
     - ``revision_b.rst``
   * - 4c0349d, revision B, gate copies and port gates fed beside the leaves
     - run 17: through the route; tree balanced at 3.00 ns with 753 pads (4.75 ns and 5,756 pads before); power on the routed database 90.678 mW; sign-off's checks on the routed database: setup -0.267 at ss, 247 slew pins over, equiv and rtl passed; its ECO route did not converge in two hours and was stopped
     - -0.267 (sign-off, routed, before the ECO stage)
     - -0.403
     - +0.098 (ff, global route)
     - 0
     - 0 (router)
     - 3,151,918
     - ``revision_b.rst``
   * - 6fbd543, revision B (gated RTL, 48 spare groups, pins from release 1.1's list)
     - run 16: first build of revision B through placement, scan stitching and the tree's balance; earlier placements of the gated RTL aborted in OpenSTA after the timing-driven placer's second repair, and one with both repairs undone chained the reset net (-9.68 ns at ss); with one timing-driven iteration ``.ci/run`` passed in 19 min 21 s; the tree stage balanced core_clk at 4.75 ns (limit 3.5) with 5,756 pads, and the run was stopped there
     - -0.234 (placed)
     - -0.520 (placed)
     - +0.204 (placed)
     - n/a
     - n/a
     - 3,102,173 (stitched)
     - ``revision_b.rst``
   * - dc623ba (``v1.1.0``), a clean clone with run 13's frozen stages; a second clone from empty folders, stopped after the route stage
     - run 15: plain ``make signoff``, the change made again equal byte for byte to run 14's; its first run signed off the frozen design (``SIGNOFF PASS``, 31 passed) and lost the change's sign-off to the kernel's memory limit, and the second, alone, gave ``SIGNOFF PASS`` for both (31 and 32 passed) with every project check passing and every figure equal to run 14's but the bench's time (43.6 s side by side, 29.1 s alone); ``signoff run signoff/corncrake_exc_eco.toml --release`` at dc623ba gave ``SIGNOFF PASS``, 32 passed; the second clone's databases equal to run 13's through the route
     - +0.117
     - 0
     - +0.395 (ff +0.099)
     - 0
     - 0
     - 3,071,942
     - ``spectral_inversion.rst``, sign-off at the release commit
   * - 53c7550, the change ``spectral_inversion`` on run 13's final database (patched RTL of ``eco/spectral_inversion.patch``)
     - run 14, release 1.1: ``make eco-final`` from the frozen final database, ``make signoff`` at 53c7550 on a copy of that build (both configurations), ``signoff run signoff/corncrake_exc_eco.toml --release`` at 657d44e; cone of 187 cells, 198 added, 47 removed, none moved or resized, 962 nets rerouted; three routes (a slew check, then a stop on a pin without access point)
     - +0.117
     - 0
     - +0.395 (ff +0.099)
     - 0
     - 0
     - 3,071,942
     - ``spectral_inversion.rst``
   * - add759f, from run 12's stitched database; a second clone built from empty folders (RTL of 463c402)
     - run 13, release 1.0.1: ``make signoff SIGNOFF_ARGS=--record`` at 14de3cb gave ``SIGNOFF PASS``, 30 passed, and ``signoff run --release`` at 20026b6 on the same build; every project check passes; clock report: skew 0.453, insertion 3.361, shift skew 0.461, dac_clk to lane 0.267, adc_dco to data 0.425; clock-pin slew at tt 115.6 ps; shift: setup +9.949, hold +0.418 (ff +0.100); the two builds equal at every stage and view but one entry of the ss model
     - +0.150
     - 0
     - +0.418 (ff +0.100)
     - 0
     - 0
     - 3,070,829
     - ``closure.rst``, run 13
   * - 5ccd38a and 01afdeb, two clean clones (RTL of 463c402)
     - run 12: both builds equal byte for byte at every stage and view; ``make signoff SIGNOFF_ARGS=--record`` and ``signoff run --release`` gave ``SIGNOFF PASS``; the clock report failed on shift skew at ss (0.794 against 0.6); skew 0.451, insertion 3.383, dac_clk to lane 0.278, adc_dco to data 0.424; clock-pin slew at tt 116.4 ps; shift: setup +9.922, hold +0.413 (ff +0.099)
     - +0.111
     - 0
     - +0.199 (ff +0.099)
     - 0
     - 0
     - 3,071,336
     - ``closure.rst``, run 12
   * - f52ade1, a clean checkout of 080fd2c (RTL of 463c402)
     - run 11, release 1.0 (3d8a212): built from empty folders at 8 threads; ``make signoff`` gave ``SIGNOFF PASS``, 30 passed, and ``signoff run --release`` ``SIGNOFF PASS``, 31 passed; every project check passes; clock report: skew 0.418, insertion 3.367, dac_clk to lane 0.216, adc_dco to data 0.306; shift: setup +10.405, hold +0.104 (ff +0.040); a twin build of the same commit parted at detailed routing
     - +0.104
     - 0
     - +0.367 (ff +0.056)
     - 0
     - 0
     - 3,071,097
     - ``closure.rst``, run 11
   * - e3c2096, route of run 9 (RTL of 463c402)
     - run 10, a trial: the ECO onward with the buffer rule on run 9's route database; ``electrical``, ``parasitics`` and ``slack`` passed (``--only``); the other checks not run
     - +0.008
     - 0
     - ff +0.064
     - 0
     - not run
     - not read
     - ``closure.rst``, run 10
   * - 10b3581, route at 0b3a113, ECO at a9e5553 (RTL of 463c402)
     - run 9: built from empty folders in two clones, equal byte for byte; ``make signoff`` gave ``SIGNOFF FAIL``, 29 passed, ``electrical`` failed on 14 pins of one ECO-added net (0.949 ns at ss); every project check passes; clock report: skew 0.455, insertion 3.304, shift skew 0.488, dac_clk to lane 0.199, adc_dco to data 0.396; shift: setup +10.187, hold +0.171 (ff +0.064)
     - +0.028
     - 0
     - +0.331 (ff +0.066)
     - 0
     - 0
     - 3,067,088
     - ``closure.rst``, run 9
   * - c6e1022 on run 8's build (RTL of 463c402)
     - ``make signoff`` again with run 8's views and records committed and ``tb/pending`` empty: ``SIGNOFF PASS``, 31 passed; every project check passes
     - +0.074
     - 0
     - +0.336 (ff +0.047)
     - 0
     - 0
     - 3,070,817
     - ``closure.rst``, sign-off of run 8
   * - ea612f5, tree at 430f7bc (RTL of 463c402)
     - routed, ECO with the window-edge pins and the slew buffers, signed off to a verdict (``SIGNOFF FAIL``, 28 passed: ``rebuilt`` on the views of run 6, ``electrical`` only on its stale pending rows, 0 pins over the slew limit); every project check passes; clock report: skew 0.451, insertion 3.374, shift skew 0.451, dac_clk to lane 0.219, adc_dco to data 0.298; shift: setup +10.427, hold +0.141 (ff +0.047)
     - +0.074
     - 0
     - +0.336 (ff +0.047)
     - 0
     - 0
     - 3,070,817
     - ``closure.rst``, run 8
   * - 09f998e, tree at 430f7bc (RTL of 463c402)
     - routed from a fresh clone, pin buffer and ordered pad chains, ECO routed incrementally at its first attempt (``SIGNOFF FAIL``, 28 passed: ``rebuilt``, and 6 pins over the slew limit on two nets); clock report, port report and read-back pass
     - +0.075
     - 0
     - +0.336 (ff +0.047)
     - 0
     - 0
     - 3,070,757
     - ``closure.rst``, run 7
   * - 976cce6 (RTL of 463c402)
     - routed on the frozen outline, tree with four roots, clock balance in the ECO, signed off to a verdict (``SIGNOFF FAIL``, 26 passed: 15 pins over the slew limit; ``rebuilt`` on the views of run 4; ``drc`` and ``clocks`` only on stale pending rows); clock report: skew 0.437, insertion 3.389 and shift skew 0.568 pass, dac_clk to lane 0.968 and adc_dco to data -0.615 missed; shift: setup +10.029, hold +0.375 (ff +0.058)
     - +0.206
     - 0
     - +0.375 (ff +0.058)
     - 0
     - 0
     - 3,069,830
     - ``closure.rst``, run 6
   * - a644963 (RTL of 463c402)
     - routed, not signed off: on the extracted route database one root left 0.96 ns of slew at 14 trunk inputs and core_clk ran from 2.968 to 3.865 ns; the ECO was stopped
     - +0.262 (before the ECO)
     - 0
     - +0.192 (ff +0.062)
     - 0
     - not run
     - 3,142,374 (design area)
     - ``closure.rst``, run 5
   * - 4536b20 (RTL of 463c402)
     - routed on the frozen outline with the ECO in the chain, signed off to a verdict (``SIGNOFF FAIL``, 27 passed: 13 pins over the slew limit, one clock pin at 151 ps, two npc.2 faults; core_clk skew 0.637 ns at ss in the clock report); shift: setup +10.022, hold +0.114 (ff +0.030)
     - +0.334
     - 0
     - +0.114 (ff +0.030)
     - 0
     - 2 (npc.2)
     - 3,064,825
     - ``closure.rst``, run 4
   * - 10fe05c (RTL of 1244753)
     - routed on the frozen outline with the closure flow, not signed off; 230 pins over 0.75 ns once extracted, 130 clock pins over 150 ps at tt; the ECO's first route stopped on a reset pin (DRT-1231)
     - +0.387
     - 0
     - +0.445 (ff +0.067)
     - 0
     - 0
     - 3,133,776
     - ``closure.rst``, run 3
   * - 9bfe5ad
     - routed and signed off to a verdict (``SIGNOFF FAIL``: clock slew, slew once extracted, shift hold at ff); shift: setup +9.628, hold -0.033 at ff
     - +0.167
     - 0
     - +0.294 (ff +0.060)
     - 0
     - 0
     - 3,047,343
     - ``routing.rst``, run 2
   * - d99974e
     - routed and signed off to a verdict (``SIGNOFF FAIL``: clock slew on SRAM leaves, slew, equivalence, scan_mode gate-level run, one antenna net)
     - +0.213
     - 0
     - +0.282 (ff +0.068)
     - 0
     - 0
     - 3,044,602
     - ``routing.rst``, run 1
   * - trial, before bc4c074
     - clock tree and detailed route on a placement without scan (setup after extraction; core_clk skew 0.826 ns at ss misses 0.6)
     - +0.043
     - 0
     - +0.284
     - 0
     - 0
     - not recorded
     - ``clock_tree.rst``
   * - trial, after bc4c074
     - clock tree on the stitched database, after repair (fails on scan_en into the ADC domain)
     - -0.427
     - -70.1
     - +0.297
     - not routed
     - not routed
     - not recorded
     - ``clock_tree.rst``
   * - 3ed982d
     - placement and scan stitching (shift: WNS +11.657, hold +0.326)
     - +0.316
     - 0
     - +0.266
     - not routed
     - not routed
     - 3,077,810
     - ``placement.rst``
   * - bc4c074
     - scan stitching (8 chains, 2 lockup latches)
     - 
     - 
     - 
     - not routed
     - not routed
     - 
     - ``scan.rst``
   * - 3cfc42a
     - placement (shift: WNS +11.497, hold +0.315)
     - +0.331
     - 0
     - +0.256
     - not routed
     - not routed
     - 3,081,082
     - ``placement.rst``
   * - ac32217
     - placement (shift: WNS +10.880, hold +0.539)
     - +0.415
     - 0
     - +0.303
     - not routed
     - not routed
     - 3,080,762
     - ``placement.rst``, before buffering ``scan_mode``
   * - ac32217
     - synthesis at 6, 8 and 12 taps
     - 
     - 
     - 
     - 
     - 
     - 
     - ``synthesis.rst``

``place.png`` is the placed design of 3ed982d, written by ``make reports``
(``flow/lib/image.tcl``) and reduced to 800 pixels with ImageMagick's
``convert -resize 800x -colors 64``.
