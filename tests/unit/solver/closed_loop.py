import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import chain
import correction
import frame
import make_vectors
import solver

import loop_cases
import make_case

LOOP_DELAY = 18

# a solve requested this far into data segment 2, and the same 50 segments later
EARLY_CYCLE = 13700
LATE_CYCLE = EARLY_CYCLE + 50 * frame.SEGMENT_CYCLES

# a nonlinear solve takes 334,304 cycles, so its table is in use from about this many samples after the request
SOLVE_SAMPLES = 84000

# residual over 6,000 cycles, against copies of the uncorrected stream shifted by up to 0.6 sample
RESIDUAL_SAMPLES = 1500
NEAR_SHIFTS = [index for index, shift in enumerate(chain.SHIFTS_NS) if abs(shift) <= 0.6 * chain.ADC_PERIOD_NS]

# first lane windows of the reference model's null stream, which cover the interleaver's first pass
LANE_WINDOWS = 12

# linear solves requested in the interleaver's first pass: request cycle, loop delay in samples from the FIR output
# at half-full FIFO, loop gain and loop phase in rad
FIRST_PASS_LOOP_DELAY = 21
FIRST_PASS_SOLVES = (
    (7047, 20.55, 1.0, 0.0),
    (113543, 20.45, 1.0, 0.0),
    (40327, 19.551, 1.04, -0.42),
)

# worst error of L + d in the specification's accuracy table (Fractional loop delay), which also bounds how far a swap
# moves the transmitted signal
ESTIMATE_ERROR_MAX = 0.044

# The RTL starts the second capture of a pair 9,724 cycles after the first one ends, and takes its fraction and its
# build from it. The model's loop takes both at one position, so the delayed loop below moves on by this much.
PAIR_SAMPLES = FIRST_PASS_LOOP_DELAY + solver.CAPTURE_LENGTH + 9724 // 4

# delayed feedback, with the stream around a window long enough for the loop delay and the sinc's reach
SINC_REACH = 24
SINC_MARGIN = 64


class CompressedAmplifier:
    """Loop of complex gain and memoryless AM/AM compression y = x (1 - compression |x|^2), x in ADC codes."""

    def __init__(self, gain, phase, compression, delay_ns=0.0):
        self.gain = gain
        self.phase = phase
        self.compression = compression
        self.delay_ns = delay_ns

    def feedback(self, times, samples, adc_times, ideal, shifts):
        def analog(values, when):
            return np.interp(when, times, values.real) + 1j * np.interp(when, times, values.imag)
        when = adc_times - self.delay_ns
        # the adc gain of 1/4 is unity loop gain, since the dac lanes carry a quarter of the baseband value
        drive = analog(samples, when) * 0.25 * self.gain * np.exp(1j * np.radians(self.phase))
        output = drive * (1.0 - self.compression * np.abs(drive) ** 2)
        return loop_cases.adc_codes(output), [analog(ideal, when - shift) for shift in shifts]


class LoopCapture:
    """Captures of a model closed loop at its position, both capture points in their true timing.

    Where the model gives the predistorter stream with less than its pipeline
    delay, the nonlinear stream is taken from samples earlier by what it leaves out.
    """

    def __init__(self, loop, pipeline):
        self.loop = loop
        self.pipeline = pipeline

    def __call__(self, select, start, length):
        fir, predistorted, words, _ = self.loop.run(self.loop.position - self.pipeline, length + self.pipeline)
        if select == solver.NONLINEAR:
            sent = predistorted[:length]
        else:
            sent = fir[self.pipeline:]
        sent = np.array([complex(*sample) for sample in sent])
        return sent, np.asarray(words[self.pipeline:])


class SettledCapture(LoopCapture):
    """Captures as LoopCapture, held to the settle point as the model's loop holds every capture."""

    def __call__(self, select, start, length):
        self.loop.position = max(self.loop.position, chain.settle_sample())
        return super().__call__(select, start, length)


def bypass_samples(shaped):
    """Samples by which the model loop's predistorter stream in bypass follows its FIR stream."""
    loop = chain.ClosedLoop(shaped, CompressedAmplifier(1.0, 0.0, 0.0), solver.Config())
    fir, predistorted, _, _ = loop.run(100000, 64)
    return next(lead for lead in range(8) if predistorted[lead:] == fir[:len(fir) - lead])


def aligned_delay(shaped):
    """Amplifier delay in ns that puts the loop at exactly LOOP_DELAY samples from the FIR output."""
    loop = chain.ClosedLoop(shaped, CompressedAmplifier(1.0, 0.0, 0.0), solver.Config())
    loop.position = 100000
    transmitted, feedback, _ = loop.capture(solver.LINEAR, LOOP_DELAY)
    lag, _ = solver.lag_search(transmitted, feedback)
    transmitted, feedback, _ = loop.capture(solver.LINEAR, LOOP_DELAY + lag)
    fraction = solver.fractional_lag(solver.fraction_sums(transmitted, feedback))
    return -(lag + fraction / 32768.0) * chain.ADC_PERIOD_NS


def residual(loop, first):
    _, _, words, wanted = loop.run(first, RESIDUAL_SAMPLES + 64)
    return chain.residual_db(words[64:], [wanted[index][64:] for index in NEAR_SHIFTS])


class Trial:
    def __init__(self, shaped, pipeline, delay_ns, gain, phase, compression, cycle):
        amplifier = CompressedAmplifier(gain, phase, compression, delay_ns)
        self.loop = chain.ClosedLoop(shaped, amplifier, solver.Config())
        # the design takes a capture at its request, or at the settle point after a core reset if the request comes
        # before it
        settle = chain.settle_sample() if hasattr(chain, "settle_sample") else 0
        self.loop.position = max(cycle // frame.PHASES * 2, settle)
        self.capture = LoopCapture(self.loop, pipeline)
        self.gain = gain
        self.phase = phase
        self.compression = compression
        self.cycle = cycle


def run_trials(directory, trials):
    """One nonlinear solve on each trial's loop; returns (trial, state, swapped, flags, before, after)."""
    config = solver.Config(loop_delay=LOOP_DELAY)
    solves = [(solver.NONLINEAR, trial.capture) for trial in trials]
    outcomes = loop_cases.write_loop_case(directory, config, solves)
    results = []
    for trial, (state, events) in zip(trials, outcomes):
        swapped, flags = loop_cases.outcome(events)
        window = trial.loop.position + SOLVE_SAMPLES
        before = residual(trial.loop, window)
        trial.loop.apply(events)
        after = residual(trial.loop, window)
        print(f"{os.path.basename(directory)}: solve at cycle {trial.cycle}, loop gain {trial.gain:.2f} phase "
              f"{trial.phase:5.1f} deg, compression {trial.compression:.0e}: lag {state.get('lag', 0):+d}, "
              f"fraction {state.get('fraction', 0):+d}, flags {flags:02x}, swapped {'yes' if swapped else 'no'}, "
              f"residual {before:.1f} dB uncorrected, {after:.1f} dB after, change {after - before:+.1f} dB")
        results.append((trial, state, swapped, flags, before, after))
    return results


def startup(root, shaped, pipeline, delay_ns):
    """A table solved from the first interleaver pass must not raise the distortion; one solved later must lower it."""
    trials = [Trial(shaped, pipeline, delay_ns, gain, phase, 4e-8, cycle)
              for cycle in (EARLY_CYCLE, LATE_CYCLE) for gain, phase in ((0.9, 30.0), (1.0, 100.0))]
    failures = 0
    for trial, state, swapped, flags, before, after in run_trials(os.path.join(root, "startup"), trials):
        if swapped and after > before:
            print(f"startup: the swap at cycle {trial.cycle}, loop gain {trial.gain:.2f}, raised the residual")
            failures += 1
        if trial.cycle == LATE_CYCLE and not swapped:
            print(f"startup: the solve at cycle {trial.cycle}, loop gain {trial.gain:.2f}, was not swapped in")
            failures += 1
        if trial.cycle == LATE_CYCLE and trial.gain == 1.0 and before - after < 2.0:
            print(f"startup: the solve at cycle {trial.cycle}, unity loop gain, lowered the residual by less than 2 dB")
            failures += 1
    print("PASS startup" if failures == 0 else "FAIL startup: %d checks missed" % failures)
    return int(failures > 0)


def startup_settled(root, shaped, pipeline, delay_ns):
    """A nonlinear solve requested in segment 2 that waits for the settle point must lower the distortion."""
    if not hasattr(chain, "settle_sample"):
        print("FAIL startup_settled: the model's closed loop has no settle point")
        return 1
    trials = [Trial(shaped, pipeline, delay_ns, gain, phase, 4e-8, EARLY_CYCLE)
              for gain, phase in ((0.9, 30.0), (1.0, 100.0))]
    for trial in trials:
        trial.capture = SettledCapture(trial.loop, pipeline)
    failures = 0
    for trial, state, swapped, flags, before, after in run_trials(os.path.join(root, "startup_settled"), trials):
        print(f"startup_settled: loop gain {trial.gain:.2f}, requested at sample {trial.cycle // frame.PHASES * 2}, "
              f"captured from sample {trial.loop.position}, settle point at sample {chain.settle_sample()}")
        if trial.loop.position != chain.settle_sample():
            failures += 1
        if not swapped or after >= before:
            print(f"startup_settled: the solve at loop gain {trial.gain:.2f} did not lower the residual")
            failures += 1
    print("PASS startup_settled" if failures == 0 else "FAIL startup_settled: %d checks missed" % failures)
    return int(failures > 0)


def headroom(root, shaped, pipeline, delay_ns):
    """Below unity loop gain the solved table must still lower the distortion."""
    # the predistorter saturates I and Q apart, so a table turned 45 degrees off the axes clips the most
    trials = [Trial(shaped, pipeline, delay_ns, 0.85, phase, 6e-8, LATE_CYCLE)
              for phase in (45.0, 135.0, 225.0, 315.0)]
    failures = 0
    for trial, state, swapped, flags, before, after in run_trials(os.path.join(root, "headroom"), trials):
        if not swapped or after >= before:
            print(f"headroom: the solve at loop phase {trial.phase:.1f} deg did not lower the residual")
            failures += 1
    print("PASS headroom" if failures == 0 else "FAIL headroom: %d checks missed" % failures)
    return int(failures > 0)


def fractional_delay(stream, positions):
    """stream at fractional sample positions, by a 49-tap windowed sinc."""
    whole = np.floor(positions).astype(int)
    part = positions - whole
    values = np.zeros(len(positions), dtype=complex)
    for offset in range(-SINC_REACH, SINC_REACH + 1):
        window = 0.54 + 0.46 * np.cos(np.pi * (part - offset) / (SINC_REACH + 1))
        values += np.sinc(part - offset) * window * stream[whole + offset]
    return values


class DelayedLoop(chain.ClosedLoop):
    """The model's closed loop for linear solves, with feedback that is the FIR output after a known delay.

    The feedback is the FIR output delayed by delay samples, turned by the loop gain and rounded to ADC codes, so
    the true L + d of a solve is delay less LOOP_DELAY. Captures go through the model's ClosedLoop.capture, and the
    second capture of each pair comes PAIR_SAMPLES after the first, as in the RTL.
    """

    def __init__(self, shaped, config, delay, gain, phase):
        chain.ClosedLoop.__init__(self, shaped, None, config)
        self.delay = delay
        self.gain = gain * np.exp(1j * phase)
        self.positions = []

    def run(self, first, count):
        fir, _ = self.transmit(first - SINC_MARGIN, count + 2 * SINC_MARGIN)
        stream = np.array([complex(*sample) for sample in fir])
        feedback = fractional_delay(stream, SINC_MARGIN + np.arange(count) - self.delay) * self.gain / 16.0
        return fir[SINC_MARGIN:SINC_MARGIN + count], None, loop_cases.adc_codes(feedback), None

    def capture(self, problem, offset):
        if len(self.positions) % 2:
            self.position += PAIR_SAMPLES
        captured = chain.ClosedLoop.capture(self, problem, offset)
        self.positions.append(self.position)
        return captured


class CaptureSlots:
    """Captures of the running solve's loop, each also written to its slot of the case streams for the bench."""

    def __init__(self):
        self.transmitted = np.zeros(make_case.STREAM_LENGTH, dtype=complex)
        self.feedback = np.zeros(make_case.STREAM_LENGTH, dtype=complex)
        self.count = 0
        self.loop = None

    def __call__(self, select, offset):
        transmitted, feedback, bad = self.loop.capture(select, offset)
        start = make_case.CAPTURE_START + make_case.CAPTURE_STEP * self.count
        self.count += 1
        window = slice(start, start + solver.CAPTURE_LENGTH)
        self.transmitted[window] = [complex(*sample) for sample in transmitted]
        self.feedback[start + offset:start + offset + solver.CAPTURE_LENGTH] = [complex(*value) for value in feedback]
        return transmitted, feedback, bad


def request_sample(cycle):
    """First FIR output that leaves in or after a cycle, the first that a capture started then could store."""
    return -(-(cycle - chain.RRC_OUTPUT_CYCLE - correction.FIR_LATENCY) // 4)


def first_pass_linear(root, shaped):
    """Linear solves requested in the interleaver's first pass must estimate L + d and solve their taps as on data.

    The bench is built at 8 taps, so the top level's FIR_TAPS runs on the model alone.
    """
    failures = 0
    for taps in (8, make_vectors.fir_taps()):
        config = solver.Config(loop_delay=FIRST_PASS_LOOP_DELAY, fir_taps=taps)
        slots = CaptureSlots()
        events = []
        reported = [0]
        results = []
        for cycle, delay, gain, phase in FIRST_PASS_SOLVES:
            loop = DelayedLoop(shaped, config, delay, gain, phase)
            loop.position = request_sample(cycle)
            slots.loop = loop
            first = len(events)
            make_case.traced_solve(lambda state: solver.solve(solver.LINEAR, config, slots, events, state), events,
                                   reported, results)
            state = results[-1]
            swapped, flags = loop_cases.outcome(events[first:])
            lag = state.get("lag", 0)
            fraction = state.get("fraction", 0) / 32768.0
            true_total = delay - FIRST_PASS_LOOP_DELAY
            error = lag + fraction - true_total
            shift = make_case.filter_delay(state["words"]) if "words" in state else float("nan")
            good = (loop.positions[:1] == [chain.settle_sample()] and swapped and not flags
                    and abs(error) <= ESTIMATE_ERROR_MAX and abs(shift) <= ESTIMATE_ERROR_MAX)
            failures += not good
            print(f"first_pass_linear: {taps} taps, requested in cycle {cycle} (sample {request_sample(cycle)}), loop "
                  f"{delay:.3f} samples, gain {gain:.2f}, phase {phase:+.2f} rad: captures from samples "
                  f"{loop.positions}, lag {lag:+d}, fraction {fraction:+.4f}, L + d {lag + fraction:+.4f} against "
                  f"{true_total:+.4f}, error {error:+.4f}, filter delay {shift:+.4f} "
                  f"sample, flags {flags:02x}, swapped {'yes' if swapped else 'no'}, {'as' if good else 'NOT as'} "
                  f"wanted (first capture at the settle point, sample {chain.settle_sample()}, both errors within "
                  f"{ESTIMATE_ERROR_MAX} sample)")
        if taps == 8:
            loop_cases.write_case_files(os.path.join(root, "first_pass_linear"), config,
                                        [solver.LINEAR] * len(FIRST_PASS_SOLVES), slots, events)
    print("PASS first_pass_linear" if failures == 0 else "FAIL first_pass_linear: %d solves not as wanted" % failures)
    return int(failures > 0)


def reset_lanes():
    """Lane words with the coefficients at reset must stay those of the top-level bench's null stream."""
    path = os.path.join(make_vectors.CASES, "null_lanes.hex")
    with open(path) as handle:
        lines = [line.strip() for line in handle if not line.startswith("//")]
    data, clock = chain.broadcast([], LANE_WINDOWS * make_vectors.WINDOW_PERIOD)
    words = (1 << 15) | (clock << 14) | data
    differ = 0
    for window in range(LANE_WINDOWS):
        start = window * make_vectors.WINDOW_PERIOD
        model = ["%04x" % word for word in words[start:start + make_vectors.WINDOW_LENGTH]]
        stored = lines[window * make_vectors.WINDOW_LENGTH:(window + 1) * make_vectors.WINDOW_LENGTH]
        differ += sum(a != b for a, b in zip(model, stored)) + abs(len(model) - len(stored))
    compared = LANE_WINDOWS * make_vectors.WINDOW_LENGTH
    if differ:
        print(f"FAIL reset_lanes: {differ} of {compared} lane words differ from tests/cases/null_lanes.hex")
        return 1
    print(f"PASS reset_lanes: {compared} lane words of the first {LANE_WINDOWS} windows match "
          f"tests/cases/null_lanes.hex")
    return 0


def main():
    root = sys.argv[1]
    last = (LATE_CYCLE // frame.PHASES * 2) + SOLVE_SAMPLES + RESIDUAL_SAMPLES + 1024
    shaped = chain.rrc_samples(chain.null_codes(last))
    pipeline = loop_cases.PREDISTORTER_SAMPLES - bypass_samples(shaped)
    delay_ns = aligned_delay(shaped)
    print(f"closed loop: predistorter stream taken {pipeline} samples early, amplifier delay {delay_ns:+.2f} ns "
          f"for a loop of {LOOP_DELAY} samples")
    status = startup(root, shaped, pipeline, delay_ns)
    status |= headroom(root, shaped, pipeline, delay_ns)
    status |= reset_lanes()
    status |= startup_settled(root, shaped, pipeline, delay_ns)
    status |= first_pass_linear(root, shaped)
    return status


if __name__ == "__main__":
    sys.exit(main())
