==========
Revision B
==========

Revision B is a new base-layer build of release 1.1 in the same outline, pins
and pin order, with SRAM port gates, phase gates for the solver and the capture
unit, and 48 spare groups (Clock gating, Power and Spare cells in the
specification). This record covers its builds: run 16 through the tree
stage, run 17 through the route with a new tree stage, run 18, whose leaves
are sized by load, through the route, run 19, which is run 18 again in an empty
build folder on another machine, with its ECO stage, and run 20, whose RTL
carries the capture write hold and the mends A1 to A4 of the adaptation
(``doc/design_review.rst``), through the ECO stage and sign-off: ``make
signoff`` gave SIGNOFF PASS on run 20's final database.

Sources
=======

Engineering change 1 was folded into the sources first. The patch's changes to
``rtl/``, the bench and ``design.json`` became part of them, and the bench and
its vectors then equalled the locked ones (``signoff lock``: 0 of 20 locked
files changed). ``make bench`` passed its twelve runs on the folded RTL, and
``.ci/run`` passed on that commit in 24 min 45 s, beside other work on the
machine.

Synthesis of the gated RTL, at ``FIR_TAPS`` 6:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - logic cells
     - gates of the RTL
     - gates of synthesis
   * - release 1.1 (patched RTL)
     - 58,352
     - 53,899
     - 0
     - 156
   * - port and phase gates, the solver wholly behind its gate
     - 59,089
     - 54,527
     - 14
     - 126
   * - solver registers with enables of their own on the free-running clock
     - 54,915
     - 50,866
     - 14
     - 171

With the whole solver behind its phase gate, about 875 registers that synthesis
had gated by their own enables became multiplexed registers clocked in every
working cycle of a solve, so a continuously adapting transmitter would have
drawn more than release 1.1. Those registers went back onto the free-running
clock, where synthesis gates them again, and the phase gate keeps the
sequencer, counters and pipelines (Solver working registers in the
specification). The clock gate tests (``tests/unit/gating``) then found four
MAC partial-product registers that, after reset, held 0 behind the closed gate
where an ungated copy loaded the product of the reset operands; they now reset
to that product. No gate drives another (``clock_gates_behind_gates 0`` in
``synth_stat.txt``).

Placement
=========

The first placements of the gated RTL with spare groups stopped in OpenROAD's
timing-driven global placement, in the timing update after the second
iteration's repair, whose changes it keeps::

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO RSZ-0038] Inserted 974 buffers in 1175 nets.
   stl_vector.h:1130: ... [with _Tp = sta::Delay ...]: Assertion '__n < this->size()' failed.
    7# sta::RequiredVisitor::visitFromToPath(...)

.. list-table:: Placements of the gated RTL (one session each, the same floorplan and grid)
   :header-rows: 1

   * - netlist
     - threads
     - spare groups
     - result
   * - solver wholly gated
     - 8
     - tied at the floorplan
     - stopped, twice
   * - solver wholly gated
     - 4
     - tied at the floorplan
     - stopped
   * - solver wholly gated
     - 8
     - tied at the floorplan, dont_touch during placement
     - stopped
   * - solver wholly gated
     - 8
     - removed
     - completed
   * - solver wholly gated
     - 8
     - placed, tied after global placement
     - completed
   * - working registers free-running
     - 8
     - placed, tied after global placement
     - stopped
   * - working registers free-running
     - 8
     - the same, one timing-driven iteration
     - completed
   * - working registers free-running
     - 8
     - the same, both iterations with virtual repair
     - completed

The abort follows the netlist rather than the thread count or the spare cells,
and it came only in the timing update after the second iteration's repair, at
20% overflow. With both iterations' repairs undone, the placement completed but
``repair_design`` after it, left to do the whole repair on the final placement,
chained the core reset net through 30 buf_16 (``load_slew*``, ``wire*``), and
placed timing at ss fell to -9.68 ns (a CI run on that commit). Global
placement now runs one timing-driven iteration, at 64% overflow
(``-timing_driven_net_reweight_overflow {64}``). On the floorplan that still
let the pin placer choose, that gave -0.345 ns at ss, and at 6fbd543, with the
pins of release 1.1, ``.ci/run`` passed in 19 min 21 s with placed timing at
ss of -0.234 ns (TNS -0.520 ns, hold +0.204 ns; shift setup +11.712 ns),
against -0.048 ns for the folded RTL of release 1.1 in CI. The worst path is
a reset recovery path, which the tree stage's repair takes over::

   Startpoint: u_core_reset_sync.stage2$_DFF_PN0_
   Endpoint: pd_table_write_data[0]$_DFFE_PN0P_ (recovery check against rising-edge clock core_clk)

The spare groups are placed and fixed at the floorplan and tied right after
global placement, as in the placements that completed.

Pins
====

The floorplan at first placed the pins by side with the pin placer, as for
release 1.1. On the gated netlist it put 19 pins of the south edge in another
order, and the pin check failed in CI::

   FAIL release_pins: 19 faults
       core_clk shape 1 of 1 is INPUT SIGNAL on met2 (1614.300 0.000 1614.440 0.485), release 1.1 has INPUT SIGNAL on met2 (1517.700 0.000 1517.840 0.485) of 1

The floorplan now draws every signal pin from the pin list written from release
1.1's LEF. ``place_pin`` rounded the odd-sized south pins about their centres
(0.002 um off the die edge), so the shapes are drawn as listed. At 6fbd543 the
check passes on the stitched database (73 pins in 695 shapes and the die), and
its copy with ``ts_in_data[0]`` moved by two tracks fails.

Scan and spare cells
====================

The scan stage stitched eight chains of 1,085 or 1,086 flops (8,684 scan flops,
48 of them spares) and the floorplan check passed on the stitched database:
48 groups in 12 columns and 4 rows, all FIRM, the widest gap 275 um in x and
298 um in y, each spare flop on a chain. Its damaged copy fails on the spare
groups (a group removed, a spare moved) as on the other checks. The scan shift
simulation of the stitched netlist (``scripts/scan_shift.sh``, run by hand on
that database) passed through all eight chains, the spare flops in them::

   chain 6: scan_out[6] repeats scan_in[6] 1084 cycles later, 1152 bits compared
   SCAN SHIFT PASS

Clock tree
==========

The tree stage found the twelve SRAM clock pins behind their port gates and
built their leaves, but balanced ``core_clk`` far later than release 1.1::

   core_clk sinks: 2092 registers, 12 SRAM clock pins (12 behind port gates), 165 clock gates, 2 others
   core_clk tree: 691 leaves, 123 regions, 20 branches, 19 trunks, 7 roots
   balance core_clk pass 0: 4761 pads, register drivers from 4.084 to 4.753 ns against 4.753 ns
   balance core_clk pass 2: 5756 pads, register drivers from 4.531 to 4.887 ns against 4.753 ns

Release 1.1's tree balanced at 3.313 ns with 1,567 pads, and the limit on
insertion is 3.5 ns. The same happened on the placement whose repairs had been
undone (4.811 ns), so it followed the gates rather than the placement. A clock
path to a register behind the solver's phase gate, read on that tree stage's
database at ss, gave the cause. The tree stage hung a gate with two levels
below it at the branch level, and the gate drove its regions itself::

   Fanout     Cap    Slew   Delay    Time   Description
        5    0.23    0.26    0.43   12.93 ^ clock_trunk_15/Y (sky130_fd_sc_hd__clkinv_16)
       11    0.43    1.89    1.62   14.55 ^ u_solver.u_phase_gate.u_gate/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        7    0.08    0.18    0.85   15.41 ^ clock_region_11/X (sky130_fd_sc_hd__clkbuf_16)

(the capture clock of a path into ``u_solver.u_mac``, from the edge at
11.61 ns). Three changes to the tree
stage followed, each judged on the tree stage's own estimate at ss on the
stitched database of run 16:

- A clock buffer between such a gate and its regions took the gate's delay to
  0.72 ns, but left its registers two stages deeper than the free-running ones,
  and the latest drivers were then the solver's leaves at 4.14 ns (3,384 pads).
- A gate whose leaves load it with more than 0.03 pF is now copied. Every copy
  takes the gate's clock, enable and test enable and drives a group of its
  leaves from their centroid, and the gate stands in for a region. 32 of the
  165 gates got 107 copies, and the tree balanced at 3.144 ns with 1,097 pads.
- The capture registers of a gated SRAM port had shared the gate's input leaf,
  one level higher, and arrived at 2.70 ns, while the macro pin behind the gate
  set that leaf's balance. The gate now takes its clock from a region like a
  leaf, its capture registers get an ordinary leaf, and the macro pin gets pads
  behind its gate until it comes 0.02 ns after the latest capture register.

The worst setup path after the tree's repair at ss was then scan_en to the
test enable of a copy of the solver's gate (-1.25 ns), a path that sign-off
holds at 0 in ``func`` and times in ``shift`` at 50 ns. The flow's repair now
leaves out every setup path from ``scan_en``, as it already did into the
``adc_dco`` domain, and still repairs hold on them. The tree stage at 4c0349d::

   core_clk gates: 32 of 165 copied beside their leaves, 107 copies
   core_clk tree: 691 leaves, 43 regions, 28 branches, 9 trunks, 3 roots
   balance core_clk pass 2: 753 pads, register drivers from 2.783 to 3.033 ns against 3.003 ns
   SRAM pads: 18, 0 clock pins still before a capture register
   adc mux: 0 pads, adc registers 3.156 to 3.351 ns, shift spread 0.568 ns
   after repair, without the dac lanes slow: setup WNS 0.123 ns, TNS 0.000 ns, hold WNS 0.243 ns, TNS 0.000 ns
   after repair, without the dac lanes fast: setup WNS 1.528 ns, TNS 0.000 ns, hold WNS 0.101 ns, TNS 0.000 ns

Route
=====

Run 17 took the tree of 4c0349d through the route stage at 8 threads::

   global route slow: setup WNS -0.646 ns, TNS -19.085 ns, hold WNS 0.237 ns, TNS 0.000 ns
   after repair on the global route slow: setup WNS 0.005 ns, TNS 0.000 ns, hold WNS 0.257 ns, TNS 0.000 ns
   after repair on the global route fast: setup WNS 1.496 ns, TNS 0.000 ns, hold WNS 0.098 ns, TNS 0.000 ns
   detailed route: 0 violations, 3 antenna rounds, 0 nets still break the antenna rule

The global route had no overflow (met1 18.5%, met2 19.2%, met3 12.5% of
resources). Release 1.1's route stage had -0.411 ns before and +0.098 ns after
the repair at ss.

Power
=====

Before the ECO stage, ``signoff run --only power`` on a configuration that
named the routed database (kept in the build folder) gave 90.678 mW on the
workload, against the goal of 88.9 mW. ``scripts/power_breakdown.py`` on that
run and a netlist written from the same database:

.. list-table:: Logic and clock against release 1.1 and the budget, mW, estimates
   :header-rows: 1

   * - part
     - release 1.1
     - budget
     - run 17, routed
   * - ``u_solver``
     - 15.98
     - 1.83
     - 1.62
   * - ``u_capture``
     - 1.57
     - 0.76
     - 1.37
   * - spare flops and their tree
     - 0
     - 0.31
     - 0.92
   * - ``u_linear_fir``, ``u_interpolator``, ``u_rrc_filter``, ``u_interleaver``, ``u_dac_output``
     - 26.60
     - 26.62
     - 28.01
   * - every other unit
     - 8.56
     - 8.44
     - 8.35
   * - logic and clock
     - 52.71
     - 37.96
     - 40.27

By kind, the tree fell from 18.46 to 12.97 mW and the registers from 19.97 to
11.91 mW, while combinational logic rose from 14.28 to 15.39 mW. Three
shortfalls against the budget stand out:

- The capture unit saves 0.20 mW of the 0.81 mW budgeted. Its phase gate
  covers 30 registers, where the budget counted 86, and 143 of its registers
  remain on free-running leaves.
- The spare flops cost 0.92 mW, 0.61 mW over the budget, which had costed each
  as an idle register sharing a leaf. Most sit where the placer put no other
  flop, so pairs of them 250 um apart get leaves of their own (clkbuf_16, 25 to
  42 uW a leaf with its wire).
- The data-path units, whose RTL is unchanged, draw 1.41 mW more, most of it
  combinational. Repair buffers on long nets (``wire*``) rose from 918 cells
  and 0.21 mW in release 1.1 to 1,783 cells and 1.04 mW.

Leaves by load (run 18)
-----------------------

The tree's share offered the quickest recovery: 708 leaves took 6.50 mW, 281
of them on free-running clocks at about 23 uW each, half of it inside their
clkbuf_16 cells. At a light load a smaller buffer gives the same edge for less
energy, and its input loads the region less. From b465f7b the tree stage gives
each ``core_clk`` leaf the smallest of clkbuf_4 (up to 0.03 pF), clkbuf_8 (up to
0.06 pF) and clkbuf_16 by its estimated load, the DAC leaf apart. Run 18 took
the stitched database of run 17 through the tree and route stages with that
change::

   core_clk leaves resized by load: sky130_fd_sc_hd__clkbuf_8 434 sky130_fd_sc_hd__clkbuf_4 44
   balance core_clk pass 2: 669 pads, register drivers from 2.747 to 2.970 ns against 2.966 ns
   adc mux: 0 pads, adc registers 3.155 to 3.336 ns, shift spread 0.590 ns
   after repair on the global route slow: setup WNS -0.015 ns, TNS -0.015 ns, hold WNS 0.258 ns, TNS 0.000 ns
   detailed route: 0 violations, 2 antenna rounds, 0 nets still break the antenna rule

.. list-table:: Power on the workload, routed databases before the ECO stage, mW, estimates
   :header-rows: 1

   * - part
     - run 17
     - run 18
   * - tree buffers and gates
     - 12.97
     - 11.63
   * - registers
     - 11.91
     - 11.90
   * - combinational
     - 15.39
     - 15.38
   * - logic and clock
     - 40.27
     - 38.91
   * - SRAMs with their 50 mW allowance
     - 50.41
     - 50.41
   * - ``power_mw``
     - 90.678
     - 89.316

Run 18 is 0.42 mW over the goal before its ECO stage, whose own effect on
power is not yet measured. The next candidates, each from the breakdown:

- The chains' long hops and their tails to ``scan_out`` toggle in ``func``
  behind repair buffers, 0.15 mW in all on run 17. Gating each long hop with
  ``scan_en`` at its source would hold those wires still.
- The capture unit's write-data and address registers (82) load every cycle
  on the free-running clock whether or not a window is open. They must stay
  on free-running leaves, since they lie behind the SRAMs' half-cycle input
  paths, but an enable on the take would hold them and the SRAM inputs still.
- The 107 gate copies take 0.34 mW. With the lighter leaves a copy can drive
  more of them.

Sign-off checks on the routed database
======================================

``signoff run`` with the same configuration took 13 checks on run 17's routed
database before its ECO stage. ``equiv``, ``rtl``, ``crossings``,
``placement``, ``macros``, ``constrained``, ``clocks``, ``sdc``,
``exceptions`` and ``routing`` passed, ``equiv`` and ``rtl`` with the gate
copies in the netlist. Three failed:

- ``structure``: the configuration's entry for the spare cells' constant
  outputs matched nothing, because their outputs drive nothing. The entry is
  gone.
- ``slack``: setup at ss -0.267 ns on two endpoints in the linear FIR's
  compressor, which the ECO stage repairs.
- ``electrical``: 247 pins over the 0.75 ns slew limit at ss, the worst on
  nets loaded with antenna diodes (``ANTENNA_283/DIODE``, 1.214 ns), which the
  ECO stage's repair on extracted wires is for.

The ECO stage of run 17
=======================

Run 17's ECO stage balanced the tree again on the extracted wires (25 pads
added, none removed) and repaired the database (203 cells added, 748 changed,
1,914 nets to route). Its detailed route then ran two hours without
converging, between 123 and 483 violations from the 11th to the 23rd
optimization iteration, against 13 iterations and 49 minutes in release 1.1.
It was stopped there, since run 18 supersedes its tree. Run 18's ECO stage was
started on the same flow.

Run 19 and the ECO route
========================

Run 19 rebuilt 35421b9 (the flow of run 18) at 8 threads in an empty build
folder on another machine of the same kind. Every figure came out as in run
18: the tree balanced at 2.97 ns with 669 pads, the repair on the global route
left -0.015 ns at ss and +0.100 ns at ff, the detailed route ended with 0
violations after two antenna rounds, the design area was 3,145,409 um2, and
power on the routed database was again 89.316 mW.

Its ECO stage found on the extracted wires::

   routed slow: setup WNS -0.070 ns, TNS -0.088 ns, hold WNS 0.283 ns, TNS 0.000 ns
   routed fast: setup WNS 1.512 ns, TNS 0.000 ns, hold WNS 0.087 ns, TNS 0.000 ns
   routed: 274 slew and capacitance violations
   eco clock: 0 pads removed, 87 added, 0 withheld for setup
   [INFO RSZ-0034] Found 696 slew violations.
   [INFO RSZ-0039] Resized 491 instances.
   [INFO RSZ-0038] Inserted 165 buffers in 242 nets.
   eco: 263 instances added, 768 changed, 1938 nets to route

At the slew limit itself, 47 nets were over it at ss on the extracted wires,
20 of them loaded with antenna diodes (106 diodes in all, up to 31 on one
net). The repair works with a margin of 20%, so it took up 696 pins and
resized 491 cells, and every net of a changed cell loses its wire. The
incremental detailed route then began with 17,640 violations, 8,560 after its
first iteration and 7,529 after its second, as in run 18, whose ECO route had
needed 41 iterations and 1 h 40 min to come down to 11. It was stopped there
for a trial on the same repaired database: every signal wire cleared (63,430
nets, the clock nets keeping theirs) and the whole design routed again from
its guides, as the stage's last fallback does. That route came down from
19,569 violations after its first iteration to 423 after its tenth and 39
after its 23rd, where it was stopped after about two hours, 20 minutes of them
held while a CI run had the machine. The route stage's own first detailed
route had taken 16 iterations to reach 0 (213 after its sixth). Run 20's route
ran beside it throughout.

Neither route converges in the time the route stage needs, so the size of the
ECO's change, not the way it is routed, is what to cut. Of the 696 pins that
the repair took up at its 20% margin, the 47 nets actually over the limit need
a change, and the nets loaded with diodes come from the antenna repair after
the route stage's last slew repair.

Run 20
======

Run 20 built 63b79ae at 8 threads. Its RTL holds the capture write registers
unless a word is written, and carries the four mends of the adaptation (A1 to
A4 in ``doc/design_review.rst``). Before the layout the bench passed its twelve
runs on that RTL, and ``make ci`` passed at 30200f8 (bench 38.2 s of
simulation; mutants 27 of 30 and 15 of 20; coverage 97.2% of lines and 96.8%
of branches).

.. list-table:: Runs 19 and 20 stage by stage, at 8 threads
   :header-rows: 1

   * - stage
     - run 19 (35421b9)
     - run 20 (63b79ae)
   * - synthesis: cells, gates of synthesis
     - 54,915, 171
     - 55,543, 174
   * - placement: design area, repair buffers
     - 3,096,962 um2, 2,052
     - 3,101,037 um2, 1,488
   * - scan flops on the eight chains
     - 8,684
     - 8,723
   * - tree: gates copied, copies
     - 32 of 165, 107
     - 41 of 168, 111
   * - tree: balance at ss, pads
     - 2.966 ns, 669
     - 2.965 ns, 852
   * - tree: shift spread of the adc registers against core_clk
     - 0.590 ns
     - 0.652 ns
   * - after the tree's repair: setup at ss, hold at ff
     - +0.109 ns, +0.101 ns
     - +0.077 ns, +0.101 ns
   * - global route, before repair: setup at ss
     - -0.659 ns
     - -0.907 ns
   * - after repair on the global route: setup at ss, hold at ff
     - -0.015 ns, +0.100 ns
     - +0.040 ns, +0.103 ns
   * - detailed route
     - 0 violations, 2 antenna rounds
     - 0 violations, 3 antenna rounds
   * - power on the routed database (estimate)
     - 89.316 mW
     - 88.582 mW

Of the three more gates of synthesis, two hold the capture write registers and
one the settle count, and the 39 more scan flops are the solver's new
registers, 26 for the reference level and the scale and 13 for the start-up
wait. The shift spread is the tree
stage's estimate of how far the ``adc_dco`` registers, clocked from
``core_clk`` through the clock mux in ``shift``, lie behind the earliest
``core_clk`` register. At 0.652 ns it exceeds the 0.6 ns of skew that the clock
report judges on the final database, where run 18's 0.590 ns had just passed
on the estimate. The ECO stage pads the mux only to delay those registers,
so the earliest ``core_clk`` registers would have to come later instead.

Power on the routed database of run 20, by the same method as for runs 17 and
18, came to 88.582 mW, below the goal of 88.9 mW, against 89.316 mW for run
19. ``scripts/power_breakdown.py`` on both runs puts the difference in the
capture unit, which fell from 1.30 to 0.66 mW (leaves, pads and gates from
0.63 to 0.31 mW, registers from 0.52 to 0.24 mW, combinational from 0.15 to
0.10 mW), close to the 0.68 mW that the specification estimates for the hold
(Budget of revision B). Every other unit moved by 0.09 mW or less. The margin
of 0.32 mW must cover the ECO stage, which in run 19 added 263 cells and 87
clock pads, and the figure is an estimate, since the SRAMs' Liberty is typical
only.

The ECO stage of run 20 and the sign-off
========================================

The ECO stage ran on run 20's route database at 8 threads, with the changes
of d05aa25 below. ``signoff run --only slack,electrical,clocks`` on that database, before
the stage, had found setup at ss -0.200 ns on one endpoint
(``solver_problem`` to ``capture_offset[8]``, the new offset of the nonlinear
windows), 349 pins over the slew limit at ss (the worst 1.113 ns, on a net
loaded with antenna diodes) and hold +0.063 ns. The clock report, run by hand
on the same database, failed twice:

- shift skew at ss 0.728 ns against 0.6. In ``shift`` the adc registers take
  ``core_clk`` through the clock mux and end at 3.204 ns, behind the feed's two
  inverters, the mux, the adc tree's root and region buffers and, on the
  latest leaves, an adc clock gate, while the earliest ``core_clk`` register
  is at 2.476 ns. The tree stage had left no pad on the mux that the ECO could
  take off.
- SRAM read registers at tt and ff: the 32 registers of the solver matrix's
  port 1 come 0.010 ns (tt) and 0.014 ns (ff) after their macro pin, while
  0.021 ns before it at ss. They hang on another branch than the port gate.

Three changes to the stage came from this (d05aa25):

- The balance raises the earliest ``core_clk`` sinks to the adc registers'
  end, less 0.55 ns, where that lies above its own low goal. With the end at
  3.204 ns the goal became 2.654 to 2.981 ns at ss, for 171 pads (one
  withheld for setup), against 19 for the skew goal alone.
- Pads go in front of an SRAM port's clock pin, one at a time and timed again
  after each, until every register that reads the port leads its pin by
  0.03 ns at ss and at ff: 4 pads.
- The repair's slew and capacitance margin goes from 20% to 10%. At 20% the
  repair took up 753 pins, resized 539 cells and added 187 buffers, so that
  922 cells changed and 2,242 nets went to the router, whose incremental
  route, beside the other, still had 1,098 violations after its eighth
  iteration and was stopped. At 10% it took up 153 pins, resized 92 cells
  and added 51 buffers: 241 cells added, 339 changed, 911 nets to route. The
  route stopped once on a pin without access point
  (``u_reg_access.count_discarded[21]``'s reset pin), as in every ECO of
  revision B, and then ended with 0 violations after 31 iterations and one
  antenna round, in 72 minutes beside the 20% trial.

``signoff run --only slack,electrical,clocks,power`` on the final database
of that route passed ``slack`` (setup +0.020 ns at ss, hold +0.096 ns) and
``clocks``, gave 88.867 mW, and failed ``electrical`` on one net: an
a222oi_1 (``_85821_``) driving a route stage buffer at 0.836 ns, which the
10% margin had left alone on the route database and whose wire came out
longer once its neighbours were routed again. The stage therefore extracts
its routed result again and buffers every net then over the limit beside its
driver, and routes once more (the touch-up): one buf_8, two nets, two reset
pins without access point in the first attempt, and 0 violations after six
iterations in the second. The first round ran before the stage's scripts
took their committed form (the balance and the repair moved into
``eco_repair.tcl``), and the touch-up ran by hand on its database with the
recipe's commands; ``make`` then took the stage's fingerprint. A second run of
the whole stage by ``make`` at d05aa25, stopped during its route, repeated
the first round figure for figure up to there: the same pads, repairs and 911
nets, the same blocked pin and the same violations over its first eight
iterations.

.. list-table:: Run 20 from the route database to the final database
   :header-rows: 1

   * - figure
     - route database
     - final database
   * - setup at ss, ``func``
     - -0.200 ns (one endpoint)
     - +0.022 ns
   * - hold at ff
     - +0.063 ns
     - +0.096 ns
   * - pins over the slew limit at ss
     - 349
     - 0
   * - clock report: shift skew at ss
     - 0.728 ns
     - 0.562 ns
   * - clock report: SRAM read register after its pin, tt / ff
     - +0.010 / +0.014 ns
     - -0.047 / -0.026 ns
   * - power on the workload (estimate)
     - 88.582 mW
     - 88.869 mW
   * - design area
     - 3,149,712 um2
     - 3,151,612 um2

Power rose by 0.287 mW in the ECO stage, which added 175 clock pads, 241
cells in all with its repair, and resized 92. The goal of 88.9 mW holds by
0.031 mW.

The worst setup path at ss after the ECO, +0.022 ns in sign-off's ss session,
runs in the solver from ``row[0]`` through the row multiplexers (mux4_2, then
mux4_4 into 0.10 pF) to ``magnitude_q[2]``. Its launch clock comes through
a copy of the solver's phase gate and a pad at 3.006 ns, its capture clock
through the phase gate itself and a pad at 2.553 ns, so the tree takes
0.45 ns from the path. Release 1.1 had +0.117 ns on a path of the linear FIR.
Hold at ff is +0.096 ns in both modes, on ``u_interpolator.line[75]`` to
``line[91]``, a direct flop-to-flop connection (release 1.1: +0.099 ns).

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran twice, each time in a
clean clone whose build folder held copies of run 20's stages through the
final database.

- At defd674 it rebuilt the GDS and the views (the LEF and both Liberty models
  equal to the committed ones) and gave ``SIGNOFF PASS corncrake_exc-all: 30
  passed; not applicable: frozen, levels, faults, record``. The scan shift,
  the four-state simulation, the clock report, the converter-port report, the
  Liberty read-back and the npc.2 pair check passed, each failing copy failing.
  The floorplan check failed on one item::

     FAIL spare_cells: 8 faults
         spare_1_3_flop0 is PLACED, not FIRM
         ...

  Eight spare flops had lost their FIRM status in the route stage: the tree
  stage's database has them FIRM and the route stage's PLACED, at the same
  places and with the same cells. Which step of the route stage changes the
  status was not traced. From 9757c54 the final stage makes every spare cell
  FIRM again.
- At 9757c54 the final stage, the GDS and the views were built again (``spare
  cells: 8 made FIRM again``; the GDS and the netlist byte for byte those of
  the first run), and the run gave ``SIGNOFF PASS corncrake_exc-all: 30
  passed`` with every figure of the first run but the bench's time, and every
  project check passed, each failing copy failing.

The figures below are those of the run at 9757c54.

The bench took 43 s and 48 s of simulation for its twelve runs in the two
runs, with a note that over 40 s makes gatesim and mutants slow; mutants came to 27 of 30 and 15 of 20
with the survivors of the specification's Mutants table, coverage to 97.2% of
lines and 96.8% of branches.

.. list-table:: Timing of run 20 by mode and corner, ns (sign-off, one session a corner)
   :header-rows: 1

   * - mode
     - setup ss / tt / ff
     - hold ss / tt / ff
   * - ``func``
     - +0.022 / +1.317 / +1.394
     - +0.443 / +0.200 / +0.096
   * - ``shift``
     - +9.621 / +11.829 / +12.946
     - +0.303 / +0.166 / +0.096

.. list-table:: Clock report of run 20 (``make signoff``, one session a corner and mode), ns
   :header-rows: 1

   * - figure
     - ss
     - tt
     - ff
     - target
   * - ``core_clk`` skew
     - 0.339
     - 0.233
     - 0.173
     - 0.6
   * - ``core_clk`` insertion
     - 2.980
     - 1.719
     - 1.169
     - 3.5
   * - ``adc_dco`` insertion
     - 2.464
     - 1.345
     - 0.870
     - 3.0
   * - ``dac_clk`` to lane
     - 0.201
     - -0.085
     - -0.071
     - 0.5
   * - ``adc_dco`` to data
     - 0.446
     - 0.261
     - 0.158
     - 0.5
   * - SRAM read register after its pin
     - -0.136
     - -0.047
     - -0.026
     - 0.0
   * - shift skew
     - 0.562
     - 0.313
     - 0.208
     - 0.6

Against release 1.1 (run 14: skew 0.453, insertion 3.363, shift skew 0.462,
``dac_clk`` to lane 0.267 and ``adc_dco`` to data 0.425 at ss), the skew and
insertion fell with the ECO's balance and the tree of revision B, shift skew
rose to 0.562 ns under its new goal, and ``adc_dco`` to data rose by 0.021 ns;
it was 0.446 ns on the route database already, before the ECO stage, and its
cause in the tree of revision B was not traced. Clock-pin slew at tt is
140.6 ps at worst (``u_trellis.bank0[3][5]``), against 115.6 ps.

The project's checks in the same run:

- scan shift through the eight chains of the final netlist (1,089 to 1,091
  cycles from ``scan_in`` to ``scan_out``, 1,155 to 1,157 bits compared on
  each), the spare flops on them; the cut and bypassed copies failed;
- four-state simulation of the final netlist: no control output unknown from
  cycle 4 of reset through 400 cycles after it;
- clock report (above), and its copy with a DAC lane on another leaf failed at
  ss (0.536 ns against 0.5);
- converter-port report (``doc/converter_ports.rst``), and its copy with a DAC
  lane disconnected failed;
- Liberty read-back (``doc/liberty_readback.rst``): the models agree with the
  routed block within 0.056 ns at ss and ff and ``dac_clk`` within 0.024 ns
  (tolerance 0.15 ns); the copies with a slower lane and a later ``dac_clk``
  failed;
- floorplan check, every item passing: 45.5% utilization, the ten macros,
  keep-outs, pins, release 1.1's 73 pins in 695 shapes and its die, layers,
  352 SRAM output nets of at most 29 um, eight chains of 1,090 to 1,092
  elements, and 48 spare groups, all FIRM, the widest gap 275 by 298 um;
  the copies with a far SRAM output register and a moved pin failed;
- npc.2 pairs, and the tie cell alone failed.

.. list-table:: Cells and area against run 14 (release 1.1)
   :header-rows: 1

   * - figure
     - run 14
     - run 20
   * - cells of the synthesized netlist (sign-off's size check)
     - 58,342
     - 55,533
   * - cell area (sign-off)
     - 714,149 um2
     - 720,903 um2
   * - wire length
     - 3,010,300 um
     - 3,128,435 um
   * - clock-pin slew at tt, worst
     - 115.6 ps
     - 140.6 ps
   * - power on the workload (estimate)
     - 126.8 mW
     - 88.869 mW

The layout picture of run 20 is ``runs/final.png`` (``make signoff``'s
picture of the final database, reduced to 800 pixels); the spare groups,
which its script highlights, are a few cells each and do not show at that
scale.

Not run
=======

The release run (``signoff run signoff/corncrake_exc.toml --release``) and the
tag of revision B have not been made. The ECO stage has not run end to end
under ``make``: its touch-up ran by hand, and the second run of the whole stage
was stopped during its route (above). The power breakdown by unit of the final
database (``make power-breakdown``) was not made; the breakdowns in Power are
those of routed databases before the ECO stage.
