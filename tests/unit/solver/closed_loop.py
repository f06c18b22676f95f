import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import chain
import frame
import make_vectors
import solver

import loop_cases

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
    """Captures as LoopCapture, with a nonlinear capture held to the settle point as the model's loop holds it."""

    def __call__(self, select, start, length):
        if select == solver.NONLINEAR:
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
        # the design takes a nonlinear capture at its request, or at the settle point after a core reset if the
        # request comes before it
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
    return status


if __name__ == "__main__":
    sys.exit(main())
