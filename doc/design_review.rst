====================================
Corncrake-EXC design review findings
====================================

The plan was reviewed before design work by working concrete cases through it.
Findings R1 to R11 come from that review. C1 to C5 were found later by reading
the plan, and C6 by reasoning through the capture pair of the solver. D1 to D5
were found by working cases through the first specification of the fractional
loop delay, the fix of C3, and were fixed in the specification and the
reference model before the RTL was written. Every fix is in the
specification. A run named test=NAME is a run of the top-level bench, listed
with what it checks under Verification in the specification. All twelve of its
runs passed on the RTL and on both netlists in the sign-off of run 22 of the
run table (``runs/runs.rst``), the drift run among them.
The unit tests under ``tests/unit`` are each started by their ``run.sh``, the
floorplan check runs in CI on the placed database, and ``make signoff`` runs
the project's scripts on the routed design. A row names a test only where that
test checks the row's case.

E1 to E5 come from a review of the plan for engineering change 1 (spectral
inversion), in which cases were worked through the change with the
requirements, the plan and the specification of release 1.0.1. The function
held, and the five faults were fixed in the plan before the patch and the ECO
script were written. That review did not check where the filter's output
registers, the FIR's input registers and their leaves are placed, the slack of
the existing paths from the filter into the FIR, or whether the frozen
placement check counts the fill taken out under the new cells.

A1 to A4 were found on the RTL of revision B by working closed-loop cases
through the adaptation at the ports, with loop gains, phases and amplifier
compression that the specification allows. A5 was found on the same RTL by
working linear solves requested in the interleaver's first pass through the
fraction estimate.

P1 to P5 come from a review of the plan for revision B (power recovery and spare
cells in the outline of release 1.1), in which cases were worked through the
new clock gates and spare groups with the requirements and the plan. Each was
fixed in the plan before the revision's RTL and flow changes were made. That
review did not check the SRAM simulation model's behaviour with a port clock
that stops for many cycles, or how the spare groups' tie cells count in the
npc.2 pair check.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A transmitted sample's feedback returns about 15 samples later (about 36
       cycles in the interpolator and lanes, 16 in the FIFO and 7 in the
       synchronizers and capture), outside the four memory taps. The fit
       reaches -0.7 dB where -33 dB is possible, still passes the pivot test
       and is swapped in. Each reset also moves the FIFO's delay by a sample.
     - high
     - ``LOOP_DELAY`` offsets the feedback window. Every solve takes a first
       capture at ``LOOP_DELAY`` for a lag search of 4 samples either side on
       the MAC, and a second at ``LOOP_DELAY`` plus the lag found for the
       build, which looks ahead by the reference tap. A weak peak ends the
       solve. After a flag or reset the FIFO read side waits for half full.
     - test=adaptation, with 168 ns of delay in the amplifier model, not a
       whole number of samples, and an ``adc_rst_n`` pulse after the first
       swap, five solves swapped in and the residual 4 dB down. test=registers,
       ``LOOP_DELAY`` raised by 2 and the lag found moving by -2.
       ``tests/unit/solver``, loop case, captures and coefficients equal to the
       model's at a delay of 14.4 samples.
   * - R2
     - With a 10% echo one sample after the PA, capturing at the predistorter
       output lets the nonlinear solve undo the linear correction, leaving
       -27.9 dB. Capturing at its input makes the residual swing between
       -81 dB and -27.9 dB at every swap.
     - high
     - A capture-point mux in front of the transmitted capture takes the FIR
       output for the linear problem and the predistorter output for the
       nonlinear problem, each with its own capture pair and lag.
     - test=adaptation, with a 10% echo and compression in the amplifier
       model, five alternating solves swapped in and the residual from the
       third swap on at least 4 dB below its level before the first
   * - R3
     - With the coupler off and the ADC running, the captures hold about 2 LSB
       of noise and no flag rises. Their pivots (9.4e-4) lie above the
       smallest valid nonlinear pivot (5.3e-4), so no single threshold tells
       them apart, and random taps are swapped in.
     - high
     - Columns are scaled to a unit diagonal before factoring, each problem has
       a relative pivot threshold, and a solve is refused below a feedback
       power or correlation peak register. A build diagonal below 2^14 or a
       pivot below 2^15 is refused whatever the registers hold. A result whose
       reference tap or total tap energy is out of range is not written.
     - test=dead_feedback, a linear and a nonlinear solve on 2 LSB of noise,
       each refused with a flag, ``SOLVE_COUNT`` at 0, and taps, bank, page
       and bypass unchanged.
       ``tests/unit/solver``, noise and correlation cases, refusals equal to
       the model's.
   * - R4
     - In R0 the north-row table and matrix put ``dout1``, ``addr1`` and
       ``clk1`` in the 40 um strip at the north edge, 600 to 800 um of route
       from the band against a 27.6 fF limit on ``dout1``. Unused ``clk1`` pins
       lengthen the longest clock branch by 400 um.
     - medium
     - The table and the matrix are MX with port 1 toward the band. The eight
       macros that use port 0 only have ``clk1`` tied low and ``csb1`` high.
     - CI floorplan check, each macro's orientation on the placed database,
       failing on ``tests/cases/floorplan_faults.tcl``, which turns a
       south-row macro to R0. The floorplan check in ``make signoff`` holds
       every used ``dout`` net of the routed design under 100 um (its routed
       length or the span of its pins, whichever is longer), and fails on
       ``tests/cases/sram_output_fault.tcl``, which moves one capture register
       of the table 300 um away.
   * - R5
     - A register packet that ran dry after byte 100 had its 0xFF padding
       executed as commands. A late tail without ``ts_in_start`` had no rule and
       could turn every later slot into a null packet.
     - medium
     - Bytes outside a packet are discarded and counted. A packet is committed
       only when whole (C1), so there is no padding and a late tail completes
       its own packet. A start inside an open packet abandons it (C4). Opcode
       0xFF is a no-op.
     - test=transport_faults, a register packet cut short and its tail sent
       late, stray bytes and a core reset inside a packet, with every port
       equal to the model's and no command of the cut packet executed
   * - R6
     - With asynchronous clears, ``core_rst_n`` asserted 1 ns after a rising
       edge of ``dac_clk`` leaves a 1 ns high phase, and the lanes change inside
       their window.
     - medium
     - The divider and lane flops clear synchronously from the synchronized
       reset, so ``dac_clk`` stops low at the next falling edge and the lanes
       go to zero at the next rising edge.
     - ``tests/unit/shaping``, ``exc_dac_output`` reset at twenty points of a
       ``dac_clk`` period in mid traffic, with ``dac_clk`` low from the next
       falling edge and the lanes zero from the next rising edge.
       test=reset_phases, ``core_rst_n`` asserted in each quarter of a
       ``dac_clk`` period, and in every run no ``dac_clk`` phase shorter than
       one ``core_clk`` period.
   * - R7
     - In ``shift`` the ADC domain is clocked about 3 ns late, since its mux
       sits at the east edge after about 3.5 ns of core tree and its own tree
       adds up to 3 ns, against 0.6 ns of skew. Chains cross that boundary.
     - medium
     - The ``adc_dco`` tree is short and the data path is delayed instead. The
       ADC-domain flops form a chain segment with a lockup latch at each end,
       and the mux is fed from a tree point that puts them within the skew
       target.
     - ``make check-scan``, a shift through every chain of the stitched
       netlist, including the chain that carries the ADC segment and its two
       lockup latches. Sign-off timing in ``shift`` at every corner and the
       clock report's shift skew on the routed design, in ``make signoff``
       (``runs/closure.rst``). Run 12 missed it at ss (0.794 ns), with one
       ``adc_dco`` region spanning 500 um; run 13 gave 0.461 ns.
   * - R8
     - Each macro row took 3,122 um of macros and channels against a 3,140 um
       core. With 0.46 mm2 of cells and 0.1 mm2 of taps the core would be
       3,116 um wide, and the east macros would cross the edge at outline
       freeze.
     - medium
     - The rows end 40 um from the edge and the pin channels take what the
       outline leaves, at least 100 um. Below 0.455 mm2 of cells and taps the
       matrix moves into the band.
     - The floorplan stage on the frozen outline (3,219.08 by 2,146.08 um
       core), and the floorplan check on the placed database in CI and on the
       routed one in ``make signoff``, holding the utilization to 45% within
       one point and each macro's row, order, margins and spacing
   * - R9
     - The setup budget of 10.5 ns left out clock-to-output, setup, skew and
       clock OCV, so a 9.5 ns stage would fail by about 1 ns at ss.
     - medium
     - The budget for logic and wire between registers is 8.6 ns at
       ss_100C_1v60.
     - the placed run in ``runs/placement.rst``, at ss_100C_1v60 with scan
       flops, clock gates, 5% derates and 0.35 ns of uncertainty on ideal
       clocks, with a ``func`` setup WNS of +0.316 ns at commit 3ed982d. Sign-off timing with
       the clock tree and extracted parasitics at every corner in ``make
       signoff`` (``runs/routing.rst`` and ``runs/closure.rst``).
   * - R10
     - A real part of a 16-bit product reaches 2^31 and a sum of 509 needs 41
       bits, so 32-bit matrix words overflow or lose the accumulator's
       precision at the first write-back.
     - medium
     - Each entry holds 40-bit real and imaginary parts in three 32-bit words.
       The matrix is built with its target column, 153 entries or 459 words for
       16 unknowns, and the solution overwrites that column.
     - ``tests/unit/solver``, every coefficient word equal to the model's bit
       for bit, with feedback well below full scale. Its full_scale case has
       transmitted peaks and ADC codes clipped at full scale, and the matrix
       read from ``u_matrix`` before equilibration equals the model's bit for
       bit in both problems (198 entries, the largest part 36.9 bits, beyond
       one 32-bit word). No sum leaves 40 bits and no flag is set. The case
       is a unit test because a top-level solve at full scale would take the
       bench past its time budget.
   * - R11
     - The kit model makes ``dout`` unknown shortly after each rising edge, but
       the Liberty view has no such arc. A capture register clocked 0.6 ns after
       its macro shows 5.8 ns of hold margin and can take precharging data.
     - medium
     - Each used SRAM read clock pin and its output registers share one leaf
       buffer (two where a port feeds 32 registers, both built in the tree stage), and the
       arrival difference is measured at every corner.
     - the clock report in ``make signoff`` (``scripts/clock_report.tcl``),
       one session a corner on the routed design, each capture register
       clocked no later than its macro (``sram_register_after_macro_ns``)
   * - C1
     - An open slot takes a byte every 32 cycles, while a steady 19.39 Mb/s
       stream brings one every 35.4 cycles. A slot needs about 19 bytes in
       hand when it opens, more than the 16-byte FIFO holds, so every slot
       runs dry near its end.
     - high
     - Packets are assembled in a 512-byte ring in interleaver bank 5 and
       committed only when all 188 bytes have arrived. A slot reads only a
       committed packet.
     - test=workload, a stream paced at 19.39 Mb/s with bursts, every port
       equal to the model's in every cycle and 8.0000 cycles per symbol.
       ``tests/unit/transport``, whole packets sent in order, each once.
   * - C2
     - The reset impulse, the bypass delay and the build's look-ahead used
       different reference taps, so the first coefficient swap moved the main
       response by one sample and changed the latency.
     - high
     - Each unit has one zero-based reference tap, used for its reset state,
       the look-ahead of its build and the reference check of a result. FIR
       tap 2 holds the reset impulse, the linear build looks ahead by 2
       samples and the check takes tap 2. Predistorter memory tap 1 gives the
       bypass delay x(n - 1), the nonlinear build looks ahead by 1 sample and
       the check takes G_1 in bin 0.
     - ``tests/unit/correction``, x(n - 2) from the FIR after reset (at 6, 8,
       9 and 12 taps) and x(n - 1) from the predistorter in bypass.
       test=registers and test=adaptation, the lanes after the first FIR swap
       following the taps read back at the same latency, and
       ``latency_cycles`` 198 in every run. test=adaptation, the delay of the
       lanes against the uncorrected stream after every swap, which no swap
       may move by half a sample (2 cycles) or more. With the resampler
       (463c402, ``tests/run_bench.sh adaptation``) the lanes sit within
       0.20 cycles of the reset alignment after each of the five swaps, and
       no swap moves them by more than 0.13 cycles.
   * - C3
     - The lag search removes only the whole-sample loop delay. A drifting
       fractional ADC phase is absorbed into the solved taps and moves the
       solved filter's delay, by up to half a sample, between solves.
     - medium
     - The solver estimates the fraction on the second capture (D1 to D5)
       and resamples the feedback by it with a five-tap Lagrange interpolator
       as the build reads it, so that the solved filter's delay stays at the
       reference tap.
     - test=adaptation +adc_ppm=43, the residual 5.7 dB down against 4 dB
       (3.7 dB without the resampler). ``tests/unit/solver`` case crossing,
       the lag moving from 2 to 3 between two solves with the main tap at 2
       and the solved filter's delay moving 0.009 sample (0.80 with the
       fraction held at 0). ``tests/unit/solver/drift.py`` on the model,
       over loop phases and delay moves between the captures. The same
       run's lane check: every swap must leave the lanes within one cycle of
       their delay after reset.
   * - C4
     - A start byte inside an open register packet was taken as packet data, so
       the bytes of the next packet could be executed as commands.
     - medium
     - A start inside an open packet abandons the partial packet, which is
       never sent or executed, and counts it.
     - test=transport_faults, a register packet cut short by the next start,
       with none of its commands executed
   * - C5
     - After an overflow the FIFO read side waited for half full, but the FIFO
       was already full, so the next fast write overflowed it again and every
       capture was bad.
     - medium
     - After an overflow the read side discards words until the FIFO is down
       to half full, then reads at every sample strobe again.
     - ``tests/unit/transport``, ``exc_async_fifo`` with ``adc_dco`` fast and
       then slow, overflows and underflows seen and words read in order with a
       gap only after each. test=adc_fifo +adc_ppm=800, reading resumed from
       about half full after an overflow. test=registers, ``adc_dco`` 2% fast
       for 4,000 cycles until an overflow, then at the sample rate the next
       solve ends with no flag and is swapped in.
   * - C6
     - An ADC reset, overflow or underflow between the two captures of a solve
       restarts the FIFO from half full, which can move the loop delay by a
       whole sample, and leaves no gap in either feedback window. The build
       then uses a lag found on the stream before the restart.
     - medium
     - The FIFO reports ``stream_running``, and the solver marks the second
       capture of each pair. A stop of the stream after the first feedback
       sample of the first capture makes the second capture bad, so the solve
       is refused with ``capture_bad`` and the active coefficients unchanged,
       and the next solve repeats the lag search.
     - ``tests/unit/correction``, six directed capture pairs (no restart,
       stream stopped, overflow and underflow between the captures, stream
       stopped before the second window and before a new first capture), four
       of which failed on the RTL before the fix. ``tests/unit/transport``,
       ``stream_running`` as the model's. test=registers pulses ``adc_rst_n``
       5,000 cycles after the later of a solve's start response and the
       settle point (A5), between its captures, and the solve is refused with
       ``capture_bad`` alone, ``STATUS``, the taps and ``SOLVE_COUNT``
       unchanged.
   * - D1
     - The fraction was measured on the first capture and applied to the
       second, about 1,800 samples later. At 43 ppm the delay moves 0.079
       samples in that time (0.18 at 100 ppm), an error of one sign carried
       into every solved filter.
     - high
     - The fraction is measured on the second capture, which the build
       resamples, from the sums at lags -1, 0 and +1 (3,472 cycles with the
       taps).
     - ``tests/unit/solver/drift.py``, delays moved by -0.18 to +0.18 sample
       between the captures, worst error of L + d 0.025 sample on a window
       in the field sync segment, and 0.044 sample over 40 windows of data
       (specification, Fractional loop delay).
       ``tests/unit/solver``, every case with the fraction as the model's
   * - D2
     - The magnitude estimate (max + min/4 + min/8) depends on the loop phase.
       With the pilot tone, at a loop phase of 43.25 degrees the fraction was
       off by up to 0.128 sample (0.078 peak to peak).
     - high
     - The magnitude estimate only picks the lag. The fraction comes from the
       real metrics Re(S(k) conj S(0)) at k = -1, 0 and +1, which do not
       depend on the phase.
     - ``tests/unit/solver/drift.py``, loop phases of 0, 22.5, 43.25 and 67.5
       degrees, worst error 0.025 sample at 43.25 degrees (0.014 at 0) on a
       window in the field sync segment. Over 40 windows of data at random
       loop phases the worst error is 0.044 sample.
   * - D3
     - At the edge of the search range d was forced to 0, so a delay of +3.6
       samples gave L = 4 and d = 0, 0.4 sample off. Nothing said where
       ``LOOP_DELAY`` must sit while the FIFO fill moves the whole-sample
       delay.
     - medium
     - Taken on the realigned second capture, the sums at -1 and +1 always
       exist, and the edge needs no special case. ``LOOP_DELAY`` is set to
       the delay with the FIFO at half full, so that the drift of the fill
       (at most four samples before a restart) stays within the search.
     - ``tests/unit/solver/drift.py``, delays of -3.6 and +3.6 samples, lags
       -4 and +4, errors 0.007 and 0.010 sample on a window in the field sync
       segment. Over 40 windows of data a delay of +3.6 samples gives a lag
       of +3 or +4, as the loop phase decides, with errors up to 0.044
       sample.
   * - D4
     - A denominator D below 2^14 was extracted without normalization, so the
       reciprocal left its Q2.15 range and halved d.
     - low
     - d is 0 when D is below 2^15. With S(0) normalized to 2^15 or more,
       P(0) is at least 2^30, so such a D can only come from a flat or missing
       peak, and any D above it is normalized into the reciprocal's range.
     - ``tests/unit/solver`` case floor, two echoes 1.5 samples either side
       of the delay in the second capture, which leave a dip at its lag 0 and
       a negative D, d = 0 and the solved taps equal to the model's
   * - D5
     - After a correlation refusal ``STATUS`` could show the lag of one solve
       with the fraction of an earlier one.
     - low
     - The fraction is cleared whenever a lag search writes a new lag, and a
       restore ends the fraction passes.
     - ``tests/unit/solver``, every change of the fraction logged and equal to
       the model's, in case correlation and in case restore, with a restore
       inside the fraction passes
   * - E1
     - The new ``CONTROL`` bit flop, joined to the nearest leaf between the
       filter and the FIR, lands on a gated leaf of the FIR, enabled one cycle
       in four. Its next state then differs from the patched netlist's in the
       other three cycles, so equivalence fails, and a write in a cycle that
       the leaf does not clock is lost.
     - high
     - Each new register joins a ``core_clk`` leaf that matches its enable in
       the patched netlist, which is a free-running leaf for ``control[4]``
       and for its copy ``invert_sample``. The ECO script checks that each new
       register hangs on a free-running leaf.
     - Equivalence of the ECO netlist with the patched synthesis, which covers
       the next-state function of the new registers in every phase. A write
       reaches the register from the ports only at phase 7 of a symbol, so a
       bench run writing the bit in each of the four sample phases cannot be
       made. The toggle run writes it at that phase on the ECO netlist.

       In run 14 (``runs/spectral_inversion.rst``) equivalence passed on the ECO
       netlist, both new registers hang on free-running leaves, a copy with the
       copy register on the delay line's gated leaf fails the leaf check, and
       test=spectral_toggle passes on the RTL and on the ECO netlist.
   * - E2
     - New nets have no extracted parasitics, so repair sees pin load only. The
       net from the register file (x about 2,200 um) to the copy register by
       the FIR input (x about 1,870 um) carries 0.04 to 0.06 pF, and an
       sdfrtp_1 driving it reaches the 0.75 ns slew limit at about 0.057 pF at
       ss. Run 9 of Closure failed sign-off in this way on a net that the ECO
       stage had added (0.949 ns at ss).
     - medium
     - The ECO estimates or globally routes the new nets before repair. After
       the route it extracts again and buffers every driver still over the
       slew limit.
     - The electrical check of ``signoff/corncrake_exc_eco.toml`` at every
       corner in both modes.

       In run 14 the check after the first route buffered four nets of the frozen
       block that had gained far loads, and the electrical check passed with
       no pin over the limit at any corner in either mode.
   * - E3
     - The incremental route stops on DRT-1231 at ``RESET_B`` pins that cross
       the router's window edges while their nets keep their wires, as in the
       ECO stage's routes of runs 4 to 7 of Closure and once in run 13, and
       leaves no routed database.
     - medium
     - The ECO routes as the frozen ECO stage does. The nets of pins cut by a
       window edge lose their wires first, and the nets of stopped pins are
       cleared and routed again, up to four times.
     - The ECO's run record, the route complete with no violation.

       In run 14 the second route stopped on ``u_linear_fir.history[115]``
       (``RESET_B``); with that net cleared the third completed with 0
       violations.
   * - E4
     - The scan shift check takes each chain's length from the chain record
       beside the database. Once the ECO adds its two flops to a chain, the
       record still gives 1,079, and about half of the compared bits differ,
       or the record is missing.
     - medium
     - The ECO writes its own chain record after joining the flops.
     - The scan shift simulation through every chain of the ECO netlist, in
       ``make signoff``.

       In run 14 the ECO wrote its chain record, and the shift passed through all
       eight chains of the ECO netlist.
   * - E5
     - The plan gave 198 cycles from a write to the lanes. The negation follows
       the filter, so only 63 cycles of the path remain after it, and a test
       that waits 198 cycles fails.
     - low
     - The plan and the interface specification give 4 cycles from the
       write's execution to the first inverted FIR input sample and 63 cycles
       from there to the lanes. 198 cycles stays the latency from trellis
       output to DAC pins.
     - The toggle run, which sets and clears the bit in mid-traffic and checks
       the switch sample by sample.

       test=spectral_toggle passes on the patched RTL and on the ECO netlist in
       run 14.
   * - A1
     - The reference-tap check took FIR tap 2 (G_1 in bin 0 for the nonlinear
       problem) as the loop gain. The excitation covers about +-3 MHz of the
       band, so the solution spreads over taps 1 to 3 and tap 2 is about
       0.52 / g. A linear solve on a clean loop at gain 1.1 was rejected every
       time, and at unity gain one solve in eight.
     - high
     - The check bounds the reference level, the magnitude estimate of the
       sum of the words that set the small-signal gain (every FIR tap, or
       G_0(0) to G_3(0)), which is about 1 / g at any phase.
     - ``tests/unit/solver`` cases reference_1 to reference_4: linear and
       nonlinear solves at loop gains 1.0 and 1.1 over eight phases swapped
       in, gains 2.5 and 0.5 rejected, the RTL's events equal to the model's.
   * - A2
     - The nonlinear problem opened its feedback windows at ``LOOP_DELAY``,
       though its capture point, the predistorter output, lies three samples
       after the FIR output. Its lag search ran from -3 toward -7 as the FIFO
       fill drifted, and a solve at the edge was swapped in half a sample off.
     - high
     - The nonlinear windows open at ``LOOP_DELAY`` - 3 plus the lag, and the
       range of ``LOOP_DELAY`` is 7 to 507.
     - ``tests/unit/solver`` case capture_offset: both problems find lag 0 at
       one ``LOOP_DELAY``, and +2 and -2 with the loop moved two samples,
       with the fraction unclamped.
   * - A3
     - A nonlinear solve early after a core reset, during the interleaver's
       first pass, fitted its table to a stream of unwritten cells that covers
       few magnitudes and was swapped in. The residual rose from -35 to
       -23 dB at loop gain 0.9.
     - high
     - A nonlinear solve due before the settle point, which follows the first
       pass, waits there for its first capture. A linear solve waits there as
       well (A5).
     - ``tests/unit/solver`` cases settle and settle_single (a nonlinear solve
       waiting, a restore of a waiting solve, and a solve after the settle
       point starting at once, on the RTL) and startup and startup_settled
       (the model's closed loop from reset, residual down by 4.6 and 6.5 dB),
       and ``tests/unit/coding`` for the interleaver's ``first_pass_done``.
   * - A4
     - Below unity loop gain the solved gain exceeds 1, and the RRC's full
       scale leaves no headroom, so the predistorter and the FIR clipped the
       largest samples. At gain 0.85 the table was 0 to 2.3 dB worse than no
       correction.
     - medium
     - A result whose reference level exceeds 1.0 is scaled to 1.0 before it
       is written. The reset coefficients and every lane word while they are
       in use are unchanged.
     - ``tests/unit/solver`` case headroom: at loop gain 0.85 the table lowers
       the residual at four phases (by 2.3 to 2.5 dB), and reset_lanes: the
       model's lanes at reset equal the bench's null stream.
   * - A5
     - A linear solve requested in the interleaver's first pass after a core
       reset took its fraction estimate from a nearly periodic stream, since
       branch ``b`` gives 0x00 for its first 4 b rows. Its correlation sums at
       lags -1, 0 and +1 trace no parabola whose vertex is the loop delay. With
       the feedback equal to the transmitted signal and ``adc_dco`` at four
       core periods, the worst of 48 starts before cycle 80,000 (cycle 40,327,
       L + d of -1.449 at loop gain 1.04 and phase -0.42 rad) found lag -2 and
       fraction +0.341, 0.210 sample off against 0.044 at worst on data. The
       build resampled by that estimate, so the solved FIR carried a delay of
       -0.221 sample against tap 2, and its swap moved the transmitted signal
       by about 10 ns, against the constant latency from trellis output to
       the DAC pins.
     - high
     - Every solve, linear or nonlinear, waits for the settle point before
       its first capture (``S_CAPTURE`` in ``rtl/exc_solver.v``). The settle
       point itself is unchanged. The fix is made as engineering change 2 on
       the routed database of revision B (run 21,
       ``runs/engineering_change_2.rst``), whose final netlist sign-off proves
       equal to the changed sources; run 22 signed it off with every bench
       run passing.
     - ``tests/unit/solver`` case settle, in which the linear solve of an
       adaptation started before the settle point takes its first capture at
       the settle point edge, and settle_cleared, in which that solve still
       captures and finishes after ``adapt_run`` is cleared. Case
       first_pass_linear, the closed-loop linear first-pass case: linear
       solves requested in cycles 7,047, 40,327 and 113,543 take their first
       capture at the settle point, and both the error of L + d and the
       solved filter's delay stay within 0.044 sample, on the model's closed
       loop and with the RTL's events equal to the model's.
   * - P1
     - Spare groups with plain D flops, tied low and on no chain, leave about
       50 flops outside the eight chains. The chain check and full scan then
       fail on the first placed run, and a later metal fix that uses one of
       them puts a flop without scan into the function.
     - high
     - Each spare flop is a scan flop with reset (``sdfrtp``), clocked from a
       free-running ``core_clk`` leaf, with its data input tied low, and it is
       stitched into the nearest chain. The specification says what the spare
       cells are for.
     - The floorplan check (the number of spare groups and their spread), the
       chain check, and the scan shift simulation through every chain with the
       spare flops on it.

       On the stitched database of revision B (run 16) the floorplan check
       counts 48 groups on the chains (``make check-floorplan``), and the scan
       shift passes through all eight chains (``scripts/scan_shift.sh``).
   * - P2
     - A port gate after the leaf that also clocks the port's read register
       puts the macro pin behind that register by the gate's delay (0.32 to
       0.37 ns at ss and about 0.12 ns at ff for an ``sdlclkp_1`` driving
       10 fF). Twelve such pairs use more than half of the 0.6 ns of skew, and
       balancing them away could only delay the read registers, which would
       remove their margin against the SRAM model's early unknown output.
     - medium
     - The port gates are not balanced away. Their delay is budgeted inside the
       0.6 ns of ``core_clk`` skew, counted over the macro clock pins and the
       read registers, and the leaf that feeds a gate is tapped early, so that
       the macro pin lands inside the tree's window.
     - The clock report at every corner: skew over every ``core_clk`` sink with
       the macro pins, and each read register clocked no later than its
       macro.
   * - P3
     - A goal of 100 mW needs 26.8 mW of savings. Gating the ports recovers at
       most 21.5 mW, since the table's read port stays open (2.38 mW), and
       about 17 mW if the builds keep both matrix ports busy 93% of the time,
       so 5.3 to 10 mW would have to come from logic that has no budget.
     - medium
     - The goal is 105 mW, or the lower figure that the budget gives. The
       budget, written in the specification before any build, states the
       solver's duty in the workload and a logic budget for each unit.
     - Sign-off power on the workload at tt, with the table before and after by
       unit, kind and macro port.

       On routed databases before the ECO stage the workload took 90.678 mW
       (run 17), 89.316 mW with the tree's leaves sized by load (run 18), and
       88.582 mW with the capture write registers held outside a write (run
       20), against the goal of 88.9 mW (estimates). Sign-off of run 20's
       final database, after the ECO stage, gave 88.869 mW, and ``goals``
       passed. The breakdown by unit and kind against the budget, on the
       routed databases, is in the run record of revision B.
   * - P4
     - A mutant that widens a gate's enable (the matrix port 1 enable held at
       1, for example) leaves every output bit for bit the same, so the fixed
       bench cannot kill it.
     - medium
     - Each SRAM wrapper has a unit test that its port clock pulses in every
       selected cycle and in no other, and each gated unit one that compares
       its registers with an ungated copy cycle by cycle. The bench stays as it
       is, so that no power figure rests on a weaker check, and such survivors
       are listed with their reason.
     - The unit tests, each shown failing on a widened and on a narrowed
       enable, and the mutants on the bench.

       ``tests/unit/gating/run.sh`` passes on the RTL of revision B, and each
       of its widened and narrowed copies fails. It also found the MAC's four
       partial-product registers differing from the ungated copy in the
       cycles after reset, which the RTL now resets to the value they load.
   * - P5
     - A loop-delay write from 40 to 52 samples while the capture unit is
       gated off leaves its configuration copy at 40. The next window then
       opens 12 samples away from the written delay, beyond the lag search's 4
       samples on either side, and the solve is refused or built at the wrong
       lag.
     - low
     - Configuration copies and every field that a register write can change
       stay on free-running leaves.
     - The capture unit's unit test with a write while it is idle, and the
       adaptation runs of the bench.

       The unit test writes the delay from 40 to 52 while the window gate is
       shut, and the next window opens at 52. A copy whose offset stays at 40
       fails. The adaptation runs pass on the RTL of revision B.
