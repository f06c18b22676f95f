================
Mutant survivors
================

The mutant check of run 11 caught 28 of 30 mutants over all modules and 17 of
20 in control logic, within the limits of 85% and 70%. The five survivors were
examined on the RTL of 463c402, and the check was repeated on the tip,
7a4f6fb, with ``make mutants NUM_THREADS=3``. It took 734 s (12 min 14 s of
wall time, three jobs on a shared machine) and named the same five::

   PASS  mutants      2 of 2 items passed, 732 s
   survivor 0 (all): rtl/exc_predistorter.v:77: u_predistorter.bin1[1] inverted (Yosys's $aldff, pin Q, bit 1 of 6)
   survivor 14 (all): rtl/exc_reg_access_counter.v:29: 'high == 16'hFFFE' stuck at 1 in 'if (low_full) begin', in the logic of u_reg_access.u_count_dropped_responses.high_full
   survivor 91 (control): rtl/exc_capture.v:147: '!capture_start' stuck at 1, in the logic of u_capture.transmit_write
   survivor 104 (control): rtl/exc_solver.v:2404: u_reg_access.adapt_run stuck at 1 as the condition of 'if (adapt_run) begin', in the logic of u_solver.held_reference_max
   survivor 105 (control): rtl/exc_solver.v:983: bit 5 of the value after 'if (restore_request) begin' inverted, in the logic of u_solver.bin (Yosys's $mux, pin Y, bit 5 of 6)

The mutant check runs only the bench runs of ``design.json``. The unit tests
under ``tests/unit`` do not count, and the configuration has no extra bench.

Four survivors change no output under any input, and the fifth needs 131,072
dropped responses, about 33.6 million cycles, which no bench run can give. The
reasons are given under Mutants in the specification. No test could kill
them, so the bench has no new run or check for them, and they stay listed
there. Each of the four equivalent mutants was switched on in sign-off's
mutant build (``+signoff_mutant=N`` on the scripts in
``build/signoff/mutants/mutants/bench0``) for all eleven runs, and every log
equalled the unmutated run's apart from the simulator's timing. The same
comparison differs for mutant 1, which test=reset_phases catches. No bench
run makes a start meet a filling capture, which mutant 91 needs, so a trial
run outside the bench restored a running first capture of a linear and of a
nonlinear single solve and of ``adapt_run``, each followed at once by a new
start. The start never met a transmitted sample there, and the logs with and
without the mutant (written into a copy of ``rtl/exc_capture.v``) were
equal. The counter
mutant, written into a copy of ``rtl/exc_reg_access_counter.v``, fails the
counter test of ``tests/unit/transport``::

   counter 0001ffff after 131075 increments
   counter: 158086 increments, value 0001ffff, 33768 errors

Mutant 0 was first taken for a gap in test=adaptation. The solved table of
memory tap 2 is nearly flat across the bins, so a wrong bin there seemed to
move the lanes too little for the fit of the lanes to a memory polynomial by
bin. In a trial, a memory effect in the amplifier model (a term
-0.1 x \|x\|^2 of the sample before) gave tap 2 a table whose gain, one bin
off, moves the lanes by 7.48 LSB rms, and a copy of the RTL whose reads of
``bin1`` took bit 1 inverted failed with the fit at 14.85 LSB rms. Sign-off's
mutant 0 still passed every run of ``make mutants`` on that trial, and its
log of test=adaptation equalled the unmutated one line for line, the fit
among them::

   lanes after the predistorter swap against a memory polynomial of the FIR output by bin: rms deviation 7.13 and 0.56 LSB over 989 samples; a tap 2 gain one bin off would move the lanes by 7.48 LSB rms
   BENCH PASS

The mutant inverts the register's output, and so also the path that holds the
register between sample boundaries, which turned the fault into an equivalent
one. The memory effect was dropped, because the fit already sees a wrong bin
without it: the same RTL copy fails test=adaptation as it stands, with the fit
at 3.72 LSB rms against its 1 LSB limit.

Bench time
==========

The amplifier model looked up the analog output at a time by walking all 62
sample pairs of its history twice for every feedback sample, although it uses
only the first pair that holds the time. The walk now stops there (0f31fb5).
Every run's log is unchanged apart from the simulator's timing, and the bench
figure of ``signoff run signoff/corncrake_exc.toml --only lock,design,bench
-j 3`` fell by about a third. No bench run was shortened, since nothing was
added to the bench.

.. list-table:: Before and after, measured one after the other on the shared machine
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - 7a4f6fb
     - 0f31fb5
   * - bench, sign-off's ``rtl_simulation_s``
     - 40.2 s (43.3 s and 32.3 s in other runs)
     - 25.7 s
   * - test=adaptation, test=adaptation +adc_ppm=43, processor time
     - 14.0 s, 15.9 s
     - 9.8 s, 9.4 s
   * - mutants, all modules and control logic
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - ``make mutants NUM_THREADS=3``, wall time
     - 734 s
     - 666 s
   * - line coverage
     - 98.37% (3,016 of 3,066)
     - 98.37% (3,016 of 3,066)
   * - branch coverage
     - 97.25% (1,097 of 1,128)
     - 97.25% (1,097 of 1,128)

The bench time follows the machine's load. With the bench model of 0f31fb5,
sign-off's ``rtl_simulation_s`` was 30.7 s in the ``make signoff`` of run 12,
27.1 s in its release run, 35.9 s in the ``make signoff`` of run 13, which
ran beside a second build, and 28.8 s in run 13's release run, against the 40 s
that sign-off allows.

Coverage was measured with the command of ``make coverage`` at three jobs
(``signoff run signoff/corncrake_exc.toml -D runs=passing -D
design=build/mutants/design.json --only lock,design,coverage -j 3``), and
its list of uncovered lines and branches is the same before and after. The last ``make mutants`` ran at 0f31fb5 and named the same five survivors.

Not run: gatesim on the changed bench, which needs the netlists of a full
build, and a formal proof of the four equivalent mutants, which rest on the
reasoning in the specification and on their logs.
