==========
Revision B
==========

Revision B is a new base-layer build of release 1.1 in the same outline, pins
and pin order, with SRAM port gates, phase gates for the solver and the capture
unit, and 48 spare groups (Clock gating, Power and Spare cells in the
specification). This record covers run 16, its first build, which was taken
through the tree stage. No routed database of revision B exists yet, so every
power and sign-off figure of the revision is still the budget's.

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
(``-timing_driven_net_reweight_overflow {64}``), which gave -0.345 ns at ss on
the placed database, against -0.048 ns for the folded RTL of release 1.1 in
CI, with a reset recovery path the worst::

   Startpoint: u_core_reset_sync.stage2$_DFF_PN0_
   Endpoint: u_solver.inner[2]$_DFFE_PN0P_ (recovery check against rising-edge clock core_clk)
   -0.345   slack (VIOLATED)

The spare groups are placed and fixed at the floorplan and tied right after
global placement, as in the placements that completed.
