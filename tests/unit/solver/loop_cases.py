import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import chain
import correction
import make_vectors
import solver

import make_case
from make_case import CAPTURE_START, CAPTURE_STEP, STREAM_LENGTH

# sample of the block's own stream that case sample 0 holds, past the interleaver's first pass
STREAM_FIRST = 100000

# the predistorter output lags the FIR output by its reference tap and two samples of pipeline
PREDISTORTER_SAMPLES = 3

LOOP_DELAY = 21
GAINS_INSIDE = (1.0, 1.1)
GAINS_OUTSIDE = (2.5, 0.5)
PHASES = [45.0 * step + 20.0 for step in range(8)]
CAPTURES_MAX = (STREAM_LENGTH - CAPTURE_START - 1023) // CAPTURE_STEP + 1


def block_stream(samples):
    """RRC output of the block's own data from reset, as complex values."""
    return np.array([complex(*sample) for sample in chain.rrc_samples(chain.null_codes(samples))])


def adc_codes(values):
    real = np.clip(np.round(values.real), -2048, 2047)
    imag = np.clip(np.round(values.imag), -2048, 2047)
    return real + 1j * imag


def delayed(stream, samples):
    return np.concatenate([np.zeros(samples, dtype=complex), stream[:len(stream) - samples]])


class CleanLoop:
    """Feedback is the DAC stream times a complex gain after a whole-sample delay, in ADC codes.

    The FIR holds its reset impulse and the predistorter is in bypass, so the
    FIR output is the RRC output two samples later and the predistorter output
    is the FIR output PREDISTORTER_SAMPLES later. delay counts from the FIR output.
    """

    def __init__(self, shaped, gain, phase, delay=LOOP_DELAY):
        self.gain = gain
        self.phase = phase
        self.fir = delayed(shaped, correction.FIR_REFERENCE_TAP)
        self.feedback = adc_codes(gain * np.exp(1j * np.radians(phase)) * delayed(self.fir, delay) / 16.0)

    def __call__(self, select, start, length):
        index = STREAM_FIRST + start + np.arange(length)
        lead = PREDISTORTER_SAMPLES if select == solver.NONLINEAR else 0
        return self.fir[index - lead], self.feedback[index]


class LoopCase:
    """Case streams in which every solve sees a loop of its own.

    Each capture takes its 2,048-sample slot of the case files from the loop
    of the running solve, so that the bench reads what the model was given.
    """

    def __init__(self):
        self.transmitted = np.zeros(STREAM_LENGTH, dtype=complex)
        self.feedback = np.zeros(STREAM_LENGTH, dtype=complex)
        self.count = 0
        self.loop = None

    def __call__(self, select, offset):
        if self.count >= CAPTURES_MAX:
            sys.exit("a case holds at most %d captures" % CAPTURES_MAX)
        start = CAPTURE_START + CAPTURE_STEP * self.count
        length = min(CAPTURE_STEP, STREAM_LENGTH - start)
        self.count += 1
        sent, received = self.loop(select, start, length)
        self.transmitted[start:start + length] = sent
        self.feedback[start:start + length] = received
        transmitted = [(int(v.real), int(v.imag)) for v in self.transmitted[start:start + 512]]
        feedback = [(int(v.real), int(v.imag)) for v in self.feedback[start + offset:start + offset + 512]]
        return transmitted, feedback, False


def run_solves(config, solves):
    """Runs (problem, loop) solves in order; returns the case, its events and (state, events) of each solve."""
    case = LoopCase()
    events = []
    reported = [0]
    results = []
    outcomes = []
    for problem, loop in solves:
        case.loop = loop
        first = len(events)
        make_case.traced_solve(lambda state: solver.solve(problem, config, case, events, state), events, reported,
                               results)
        outcomes.append((results[-1], events[first:]))
    return case, events, outcomes


def write_case_files(directory, config, problems, case, events):
    """Bench files of a case whose streams hold every capture in its slot, and the events that the model gave."""
    os.makedirs(directory, exist_ok=True)
    make_case.write_stream(os.path.join(directory, "transmitted.hex"), case.transmitted)
    make_case.write_stream(os.path.join(directory, "feedback.hex"), case.feedback)
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        for name in make_case.CONFIG_FIELDS:
            handle.write("%08x\n" % getattr(config, name))
    with open(os.path.join(directory, "solves.hex"), "w") as handle:
        for problem in problems:
            handle.write("%02x\n" % problem)
        handle.write("ff\n")
    with open(os.path.join(directory, "bad.hex"), "w") as handle:
        handle.write("0\n" * 16)
    with open(os.path.join(directory, "expected.txt"), "w") as handle:
        for event in events:
            handle.write(make_case.format_event(event) + "\n")


def write_loop_case(directory, config, solves):
    case, events, outcomes = run_solves(config, solves)
    write_case_files(directory, config, [problem for problem, _ in solves], case, events)
    return outcomes


def outcome(events):
    """(swapped, flags) of one solve's events."""
    swapped = any(event[0] in ("fir_swap", "pd_swap") for event in events)
    flags = 0
    for event in events:
        if event[0] == "flags":
            flags |= event[1]
    return swapped, flags


def levels(problem, state):
    """Magnitude of the reference tap alone and of the sum of the words that set the gain at band centre."""
    words = state.get("words")
    if words is None:
        return None, None
    if problem == solver.LINEAR:
        reference = words[correction.FIR_REFERENCE_TAP]
        group = words
    else:
        reference = words[correction.BINS * correction.PREDISTORTER_REFERENCE_TAP]
        group = words[0::correction.BINS]
    total = (sum(word[0] for word in group), sum(word[1] for word in group))
    return solver.magnitude(*reference) / 16384.0, solver.magnitude_wide(total) / 16384.0


def check_reference(name, config, solves, outcomes):
    """Solves at a loop gain near unity must be swapped in, and those far outside rejected for the reference tap."""
    failures = 0
    for (problem, loop), (state, events) in zip(solves, outcomes):
        swapped, flags = outcome(events)
        reference, total = levels(problem, state)
        shown = "none" if reference is None else "%.2f, gain words together %.2f" % (reference, total)
        wanted = "swapped" if loop.gain in GAINS_INSIDE else "reference flag"
        good = swapped and not flags if wanted == "swapped" else bool(flags & solver.FLAG_REFERENCE)
        failures += not good
        print(f"{name}: {'linear' if problem == solver.LINEAR else 'nonlinear'}, {config.fir_taps} taps, "
              f"loop gain {loop.gain:.2f} phase {loop.phase:5.1f} deg: lag {state.get('lag', 0):+d}, "
              f"flags {flags:02x}, swapped {'yes' if swapped else 'no'}, reference tap {shown}, "
              f"{'as' if good else 'NOT as'} wanted ({wanted})")
    return failures


def case_parts(solves):
    per_case = CAPTURES_MAX // 2
    return [solves[first:first + per_case] for first in range(0, len(solves), per_case)]


def reference_level(root, shaped):
    """Every threshold at reset, LOOP_DELAY at the loop's whole-sample delay."""
    config = solver.Config(loop_delay=LOOP_DELAY)
    solves = [(solver.LINEAR, CleanLoop(shaped, gain, phase)) for gain in GAINS_INSIDE for phase in PHASES]
    solves += [(solver.NONLINEAR, CleanLoop(shaped, gain, PHASES[number])) for number, gain in enumerate(GAINS_INSIDE)]
    solves += [(problem, CleanLoop(shaped, gain, PHASES[2])) for problem in (solver.LINEAR, solver.NONLINEAR)
               for gain in GAINS_OUTSIDE]
    failures = 0
    for number, part in enumerate(case_parts(solves)):
        name = "reference_%d" % (number + 1)
        outcomes = write_loop_case(os.path.join(root, name), config, part)
        failures += check_reference(name, config, part, outcomes)

    # the top level's FIR_TAPS, on the model alone since the bench is built at 8 taps
    narrow = solver.Config(loop_delay=LOOP_DELAY, fir_taps=chain.FIR_TAPS)
    solves = [(solver.LINEAR, CleanLoop(shaped, gain, phase)) for gain in GAINS_INSIDE for phase in PHASES]
    for part in case_parts(solves):
        _, _, outcomes = run_solves(narrow, part)
        failures += check_reference("reference_model", narrow, part, outcomes)
    print("PASS reference_level" if failures == 0 else "FAIL reference_level: %d solves not as wanted" % failures)
    return int(failures > 0)


def capture_offset(root, shaped):
    """Both problems at one LOOP_DELAY, on the loop at that delay and moved two samples either way."""
    config = solver.Config(loop_delay=LOOP_DELAY)
    moves = (0, 2, -2)
    solves = [(problem, CleanLoop(shaped, 1.0, 40.0, LOOP_DELAY + move)) for move in moves
              for problem in (solver.LINEAR, solver.NONLINEAR)]
    outcomes = write_loop_case(os.path.join(root, "capture_offset"), config, solves)
    failures = 0
    for number, (state, events) in enumerate(outcomes):
        move = moves[number // 2]
        problem = solves[number][0]
        lag = state.get("lag")
        fraction = state.get("fraction", 0)
        offsets = [event[2] for event in events if event[0] == "capture"]
        # the loop delay is whole, so the fraction only carries the estimator's error
        good = lag == move and abs(fraction) <= 1638
        failures += not good
        print(f"capture_offset: {'linear' if problem == solver.LINEAR else 'nonlinear'}, loop delay "
              f"{LOOP_DELAY + move} with LOOP_DELAY {LOOP_DELAY}: windows at {offsets}, lag "
              f"{'none' if lag is None else '%+d' % lag}, fraction {fraction:+d}, "
              f"{'as' if good else 'NOT as'} wanted (lag {move:+d}, fraction within 0.05 sample)")
    print("PASS capture_offset" if failures == 0 else "FAIL capture_offset: %d solves not as wanted" % failures)
    return int(failures > 0)


def main():
    root = sys.argv[1]
    chain.FIR_TAPS = make_vectors.fir_taps()
    shaped = block_stream(STREAM_FIRST + STREAM_LENGTH + 64)
    status = reference_level(root, shaped)
    status |= capture_offset(root, shaped)
    return status


if __name__ == "__main__":
    sys.exit(main())
