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

==================================== ======= ======= ========================================
driver                               pins    worst   cause
==================================== ======= ======= ========================================
eight ``u_adc_fifo`` write gates     24-25   354 ps  gates on the ``adc_dco`` tree drove their
(sdlclkp_4)                          each            registers directly, 0.121 pF
``clock_leaf_u_predistorter_u_table`` 32     261 ps  the write clock pin ``clk0`` across the
                                                     macro shared the capture leaf
``clock_leaf_u_solver_u_matrix``     32      237 ps  the same
capture leaves of ``u_tx`` and       32      182 ps  leaf buffer at the far end of a 590 um
``u_feedback``                                       register row
``clock_leaf_dac``                   14      158 ps  three lanes placed 500 um west of the
                                                     others
==================================== ======= ======= ========================================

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
