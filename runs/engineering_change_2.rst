=============================================================
Engineering change 2: linear solves wait for the settle point
=============================================================

A linear solve started in the interleaver's first pass after a core reset took
its fraction estimate from the first-pass stream, and missed L + d by up to
0.21 sample. The solver now sends every solve that reaches ``S_CAPTURE``
before the settle point to ``S_SETTLE_WAIT`` (b2229fd, A5 in the design
review). Revision B had been laid out and signed off (run 20), so the change
was made on run 20's ECO-stage database as engineering change 2
(Engineering change 2 in the specification). This is run 21 of the run table.
Run 22 signed the same layout off with the locked bench's corrected
test=registers.

Base and synthesis
==================

The synthesis stage now reads ``rtl/exc_solver.v`` from ``build/base_source``,
where ``make`` applies ``eco/linear_settle.patch`` in reverse. Its fingerprint
changed with the file list, so it ran again, and its netlist equalled run
20's byte for byte (``cmp``). Every later stage kept its database. The changed
sources synthesized to a netlist whose cell counts differ in most kinds from
the base's, since ABC maps the whole design again; sign-off's equivalence
proves the final netlist against it.

The change stage
================

The first version of the stage placed each gate at the middle of the pins of
its nets. Its route ended with 0 violations, but its check failed on 15 pins
over the slew limit at ss::

   change_start/B                          0.75    0.95   -0.20 (VIOLATED)
   change_state_high/B                     0.75    0.89   -0.14 (VIOLATED)
   u_solver.state[6]$_DFFE_PN0P_/Q         0.75    0.89   -0.14 (VIOLATED)
   change_wait_zero/Y                      0.75    0.77   -0.02 (VIOLATED)

``change_start`` had been pulled 170 um from ``capture_start``, toward the
other pins of ``change_hold``'s net, so the old data net's buf_1 driver
(``place5957``) drove 170 um and two antenna diodes. ``change_state_high``
went 130 um west, toward the many pins of the ``restore_request`` net, and
lengthened the net of ``state[6]``, an sdfrtp_1. ``change_wait_zero``, a
nor4_1, drove 140 um to ``change_hold``. The stage now places every gate in
front of a data input beside its register and the decode among the registers
that it reads, with a nor4_2 and an and2b_2 where a gate drives across the
block, so that only the and4_4 of ``change_hold`` spans the 200 um between the
``state`` flops and the capture flops. That version checked clean::

   change slow: setup WNS 0.020 ns, TNS 0.000 ns, hold WNS 0.443 ns, TNS 0.000 ns
   change fast: setup WNS 1.492 ns, TNS 0.000 ns, hold WNS 0.096 ns, TNS 0.000 ns
   change: 0 slew and capacitance violations

Both routes stopped once on ``u_solver.basis[522]$_DFFE_PN0P_/RESET_B``
without an access point, a pin on which the ECO stage's route had also
stopped, and finished after that net was cleared. Each needed one antenna
round, and the design area went from 3,151,612 to 3,151,731 um2.

The gates cost the nine data paths 0.3 to 0.8 ns of setup slack at ss. The
or2_1 in front of ``state[6]`` adds 0.53 ns on a falling output, and the data
input of ``state[6]`` keeps +0.042 ns, that of ``state[2]`` +0.060 ns, in the
stage's check (0.83 and 0.77 ns on run 20's final database, timed in OpenSTA
with sign-off's ss parasitics and the func constraints). The block's worst
path at ss is still the solver's ``row[0]`` to ``magnitude_q[2]``.

The first netlist of the change gave each gate's net the gate's name, which
Yosys refuses (a cell and a net of one name), so sign-off's equivalence, rtl
and frozen checks stopped on reading it. On a copy of the second database with
the nets renamed, they passed: the final netlist equal to the changed
synthesis and to the sources, 14 cells added and none moved, removed or
resized, 222 nets routed again. The nets now end in ``_net``.

With the new names the third run's route took another course, and its check
failed on the nor4_2 of ``change_wait_zero``::

   change_hold/A                           0.75    1.73   -0.98 (VIOLATED)
   change_wait_zero/Y                      0.75    1.73   -0.98 (VIOLATED)
   change_wait_zero/Y                      0.04    0.04   -0.01 (VIOLATED)

A nor4 pulls up through four transistors in series, which is a poor driver
for the 143 um to ``change_hold``. The fourth run tests ``wait_count`` with an
or4_2 (``change_wait_any``), whose output stage drives the wire, and takes it
into an and4b_4 at ``change_hold``.

The fourth run routed with no violation and no antenna round after the same
one stop on ``basis[522]``, and checked clean::

   change slow: setup WNS 0.018 ns, TNS 0.000 ns, hold WNS 0.443 ns, TNS 0.000 ns
   change fast: setup WNS 1.492 ns, TNS 0.000 ns, hold WNS 0.096 ns, TNS 0.000 ns
   change: 0 slew and capacitance violations
   change: u_solver.state[2]$_DFFE_PN0P_/D setup slack 0.045 ns
   change: u_solver.state[6]$_DFFE_PN0P_/D setup slack 0.047 ns

Sign-off
========

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
f38ee30, whose build folder held copies of run 20's stages through the ECO
stage and of the fourth change run, with ``.ci/run`` beside it. Make wrote the
base source again, found the inputs of every stage through the change stage
unchanged, and ran the final stage, the GDS and the views; the views equalled
the committed ones (``rebuilt``)::

   PASS  frozen       6 of 6 items passed, 405 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  rtl          6 of 6 items passed, 1826 s
   OPEN  bench        15 of 16 items passed, 219 s
   OPEN  gatesim      22 of 24 items passed, 1165 s
   OPEN  coverage     1 of 2 items passed, 188 s
   OPEN  mutants      0 of 1 items passed, 456 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF OPEN corncrake_exc-all (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults, record

The four open checks are test=registers on the RTL and both netlists, and
coverage and mutants, which stop on that run; ``make coverage`` and ``make
mutants`` judged the passing runs at b2229fd (96.8% of lines, 96.1% of
branches; 26 of 30 and 14 of 20). ``frozen`` counted 14 cells added, none
removed, resized or moved, and 103 nets routed again.

.. list-table:: Run 20 and run 21 at sign-off
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - setup, ``func``, ss / tt / ff, ns
     - +0.022 / +1.317 / +1.394
     - +0.018 / +1.317 / +1.394
   * - hold, ``func``, ss / tt / ff, ns
     - +0.443 / +0.200 / +0.096
     - +0.443 / +0.200 / +0.096
   * - setup and hold, ``shift``, ss, ns
     - +9.621, +0.303
     - +9.620, +0.303
   * - cell area, um2
     - 720,903
     - 721,013
   * - wire length, um
     - 3,128,435
     - 3,129,990
   * - power on the workload, mW (estimate)
     - 88.869
     - 88.869
   * - IR drop
     - 0.26%
     - 0.26%
   * - cells after synthesis
     - 55,533
     - 55,557 (the changed sources)
   * - bench simulation, s
     - 48
     - 59, beside ``.ci/run``

The worst setup path at ss is still ``row[0]`` to ``magnitude_q[2]`` in the
solver, 3.5 ps tighter than in run 20.

``.ci/run`` passed on a clean clone of f38ee30 in 22 min 39 s, beside the
sign-off (bench 57 s of simulation, with test=registers open).

Sign-off with the corrected bench (run 22)
==========================================

Run 21's one miss was test=registers. It started a linear solve about 25,000
cycles after a core reset and pulsed ``adc_rst_n`` 5,000 cycles after the
start's response, to fall between the solve's two captures, but the changed
solver was then still waiting for the settle point, so the pulse came before
the first capture and the solve was swapped in with ``FLAGS`` 0. The locked
bench now times that pulse from the later of the start's response and the
settle point (cycle 348,396), and nothing else in it changed. With that bench
(efe1829) the five pending rows of the miss were removed, leaving
``tb/pending`` empty.

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran in a clean clone of
efe1829 whose build folder was a copy of run 21's. Make wrote the base source
again and, going by file dates, streamed the GDS and wrote the views again;
every stage through the final one kept its database, and the views equalled
the committed ones (``rebuilt``). Nothing else ran on the machine until the
bench check had passed; ``.ci/run`` on a clean clone of efe1829 then ran beside
the later checks::

   PASS  frozen       6 of 6 items passed, 525 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  rtl          6 of 6 items passed, 2384 s
   PASS  bench        16 of 16 items passed, 252 s
   PASS  gatesim      24 of 24 items passed, 1729 s
   PASS  coverage     3 of 3 items passed, 412 s
   PASS  mutants      2 of 2 items passed, 2110 s
   PASS  drc          3 of 3 items passed, 3452 s
   SIGNOFF PASS corncrake_exc-all: 31 passed; not applicable: levels, faults, record

test=registers printed ``FLAGS`` 00000080 for the solve with the pulse and
ended with 0 errors after 612,555 core cycles, on the RTL and on both netlists
from four initial states each. The twelve runs took 62 s of simulation. The
draw of mutants caught 27 of 30 over all modules and 16 of 20 in control
logic, one more in control logic proved equivalent; mutants 5, 91 and 110,
which survived the runs that passed in run 21, were caught by test=registers.
Coverage was 97.2% of lines (3,142 of 3,232) and 96.8% of branches (1,197 of
1,236). Every figure of timing, power, IR drop, area, wire length and the
change's counts equalled run 21's, as did every project check's figures.
``.ci/run`` passed in 29 min 7 s, its bench taking 58 s.

