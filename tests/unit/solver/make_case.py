import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import solver

CAPTURE_STEP = 2048
CAPTURE_START = 1024
STREAM_LENGTH = 24 * 1024
FULL_SCALE_LEVEL = 24000.0
TAIL_LEVEL = 9000.0
TAIL_ENERGY_MAX = 250000000


def transmitted_stream(seed, level=6000.0):
    generator = np.random.default_rng(seed)
    noise = generator.standard_normal(STREAM_LENGTH + 256) + 1j * generator.standard_normal(STREAM_LENGTH + 256)
    taps = np.sinc(0.6 * (np.arange(-40, 41))) * np.hamming(81)
    shaped = np.convolve(noise, taps, mode="same")[128:128 + STREAM_LENGTH]
    shaped *= level / np.sqrt(np.mean(np.abs(shaped) ** 2))
    real = np.clip(np.round(shaped.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(shaped.imag), -32768, 32767).astype(int)
    return real + 1j * imag


def fractional_delay(signal, delay):
    whole = int(np.floor(delay))
    fraction = delay - whole
    index = np.arange(-16, 17)
    taps = np.sinc(index - fraction) * np.hamming(33)
    delayed = np.convolve(signal, taps, mode="same")
    return np.concatenate([np.zeros(whole, dtype=complex), delayed[:len(signal) - whole]])


def amplifier(signal, delay, compression, seed):
    response = np.array([0.03 - 0.02j, 1.0, -0.08 + 0.05j, 0.02j])
    output = np.convolve(signal, response)[1:len(signal) + 1]
    level = np.abs(output) / 32768.0
    output = output * (1.0 - compression * level ** 2)
    output = fractional_delay(output, delay)
    generator = np.random.default_rng(seed)
    output = output * 0.92 * np.exp(0.3j) / 16.0
    output += 1.5 * (generator.standard_normal(len(output)) + 1j * generator.standard_normal(len(output)))
    real = np.clip(np.round(output.real), -2048, 2047).astype(int)
    imag = np.clip(np.round(output.imag), -2048, 2047).astype(int)
    return real + 1j * imag


def noise_feedback(seed):
    generator = np.random.default_rng(seed)
    output = 2.0 * (generator.standard_normal(STREAM_LENGTH) + 1j * generator.standard_normal(STREAM_LENGTH))
    return np.round(output.real).astype(int) + 1j * np.round(output.imag).astype(int)


class Captures:
    """Windows of the FIR output stream and its feedback.

    A nonlinear capture takes the predistorter output, the FIR output three samples later, and captured holds the
    stream as the testbench reads it, with each nonlinear window in place.
    """

    def __init__(self, transmitted, feedback, bad_captures=()):
        self.transmitted = transmitted
        self.captured = np.array(transmitted)
        self.feedback = feedback
        self.count = 0
        self.bad_captures = set(bad_captures)
        self.taken = []

    def __call__(self, select, offset):
        start = CAPTURE_START + CAPTURE_STEP * self.count
        bad = self.count in self.bad_captures
        self.count += 1
        first = start - (solver.NONLINEAR_CAPTURE_ADVANCE if select == solver.NONLINEAR else 0)
        self.captured[start:start + 512] = self.transmitted[first:first + 512]
        transmitted = [(int(v.real), int(v.imag)) for v in self.transmitted[first:first + 512]]
        feedback = [(int(v.real), int(v.imag)) for v in self.feedback[start + offset:start + offset + 512]]
        self.taken.append((select, transmitted, feedback, bad))
        return transmitted, feedback, bad


CONFIG_FIELDS = (
    "loop_delay",
    "feedback_power_min",
    "correlation_min",
    "pivot_min_linear",
    "pivot_min_nonlinear",
    "diagonal_load",
    "reference_min",
    "reference_max",
    "energy_max",
    "fir_swap_enable",
    "pd_swap_enable",
)


def write_stream(path, stream):
    with open(path, "w") as handle:
        for value in stream:
            handle.write("%08x\n" % solver.pack_word(int(value.real), int(value.imag)))


def format_event(event):
    if event[0] == "capture":
        return "capture %d %d" % (event[1], event[2])
    if event[0] in ("fir", "pd"):
        return "%s %d %08x" % (event[0], event[1], event[2])
    if event[0] == "flags":
        return "flags %02x" % event[1]
    if event[0] == "fraction":
        return "fraction %d" % event[1]
    return event[0]


EARLY = 0x20
ADAPT = 0x40
ABORT = 0x80


def aborted_solve(select, config, captures, events, state, early):
    base = solver.window_offset(select, config.loop_delay)
    events.append(("capture", select, base))
    transmitted, feedback, bad = captures(select, base)
    lag, metric = solver.lag_search(transmitted, feedback)
    offset = (base + lag) & 0x1ff
    events.append(("capture", select, offset))
    transmitted, feedback, bad = captures(select, offset)
    state["lag"] = lag
    # an early abort lands while the fraction is being formed, so it is never reported
    state["fraction"] = 0 if early else solver.fractional_lag(solver.fraction_sums(transmitted, feedback))


def traced_solve(run, events, reported, results):
    """Runs one solve and adds the changes of the reported fraction, which STATUS shows, to its events."""
    state = {}
    start = len(events)
    run(state)
    solve_events = events[start:]
    del events[start:]
    captures = 0
    for event in solve_events:
        events.append(event)
        if event[0] == "capture":
            captures += 1
            if captures == 1 and "lag" in state and reported[0] != 0:
                events.append(("fraction", 0))
                reported[0] = 0
            if captures == 2 and state.get("fraction", 0) != 0:
                events.append(("fraction", state["fraction"]))
                reported[0] = state["fraction"]
    results.append(state)


# Every build is the second good capture of a solve. Its entries are summed here without wrapping, and a sum
# outside 40 bits is an overflow of the matrix words, which fails the case.
def write_matrices(directory, config, captures, events):
    lines = []
    largest = 0
    second = False
    for select, transmitted, feedback, bad in captures.taken:
        if not second or bad:
            second = not bad
            continue
        second = False
        taps = solver.resampler_taps(solver.fractional_lag(solver.fraction_sums(transmitted, feedback)))
        rows = solver.build_rows(select, config, transmitted, feedback, taps)
        real = rows[:, :, 0]
        imag = rows[:, :, 1]
        gram_i = real.T @ real + imag.T @ imag
        gram_q = real.T @ imag - imag.T @ real
        size = rows.shape[1]
        for r in range(size):
            for c in range(r, size):
                value_i = int(gram_i[r, c])
                value_q = int(gram_q[r, c])
                if solver.wrap40(value_i) != value_i or solver.wrap40(value_q) != value_q:
                    sys.exit("%s: matrix entry (%d, %d) of problem %d overflows 40 bits" % (directory, r, c, select))
                largest = max(largest, abs(value_i), abs(value_q))
                lines.append("matrix %d %d %d %010x %010x" % (select, r, c, value_i & (1 << 40) - 1, value_q & (1 << 40) - 1))
    if any(event[0] == "flags" for event in events):
        sys.exit("%s: a solve at full scale is refused" % directory)
    with open(os.path.join(directory, "expected_matrix.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return largest


def write_case(directory, transmitted, feedback, config, solves, bad_captures=(), matrices=False):
    os.makedirs(directory, exist_ok=True)
    write_stream(os.path.join(directory, "feedback.hex"), feedback)
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        for name in CONFIG_FIELDS:
            handle.write("%08x\n" % getattr(config, name))
    with open(os.path.join(directory, "solves.hex"), "w") as handle:
        for select in solves:
            handle.write("%02x\n" % select)
        handle.write("ff\n")
    with open(os.path.join(directory, "bad.hex"), "w") as handle:
        for index in range(16):
            handle.write("%x\n" % (1 if index in bad_captures else 0))
    captures = Captures(transmitted, feedback, bad_captures)
    events = []
    reported = [0]
    results = []
    for select in solves:
        if select & ABORT:
            traced_solve(lambda state: aborted_solve(select & 1, config, captures, events, state, select & EARLY),
                         events, reported, results)
        elif select & ADAPT:
            for problem in (solver.LINEAR, solver.NONLINEAR):
                traced_solve(lambda state: solver.solve(problem, config, captures, events, state), events, reported,
                             results)
        else:
            traced_solve(lambda state: solver.solve(select, config, captures, events, state), events, reported,
                         results)
    write_stream(os.path.join(directory, "transmitted.hex"), captures.captured)
    with open(os.path.join(directory, "expected.txt"), "w") as handle:
        for event in events:
            handle.write(format_event(event) + "\n")
    if matrices:
        largest = write_matrices(directory, config, captures, events)
        print("%s: largest matrix part %d, %0.1f bits" % (os.path.basename(directory), largest, np.log2(largest) + 1))
    return results


def crossing_feedback(transmitted, delays):
    """Feedback whose delay steps from one capture to the next, as a drifting adc moves it."""
    feedback = amplifier(transmitted, delays[-1], 0.15, 2)
    for count, delay in enumerate(delays[:-1]):
        start = CAPTURE_START + CAPTURE_STEP * count - CAPTURE_STEP // 4
        stream = amplifier(transmitted, delay, 0.15, 2)
        feedback[start:start + CAPTURE_STEP] = stream[start:start + CAPTURE_STEP]
    return feedback


def echo_feedback(transmitted):
    """Feedback whose second capture holds two echoes 1.5 samples either side of the first capture's delay."""
    feedback = amplifier(transmitted, 14.0, 0.15, 2)
    echoes = amplifier(transmitted, 12.5, 0.15, 2) + amplifier(transmitted, 15.5, 0.15, 4)
    start = CAPTURE_START + CAPTURE_STEP - CAPTURE_STEP // 4
    feedback[start:start + CAPTURE_STEP] = echoes[start:start + CAPTURE_STEP]
    return feedback


def postinverse_pair(seed, gain, cubic, delay):
    """Feedback, and the transmitted stream that a postinverse with a cubic term on memory tap 3 makes of it.

    Tap 1 has the gain 1 / gain and tap 3 the cubic term alone, so the table of tap 3 is near 0 at bin 0 and above
    unity at bin 63, while the level stays below unity.
    """
    feedback = transmitted_stream(seed, TAIL_LEVEL)
    late = np.concatenate([np.zeros(2, dtype=complex), feedback[:-2]])
    sent = feedback / gain + cubic * late * (np.abs(late) / 32768.0) ** 2
    transmitted = np.clip(np.round(sent.real), -32768, 32767) + 1j * np.clip(np.round(sent.imag), -32768, 32767)
    received = np.concatenate([np.zeros(delay, dtype=complex), feedback[:-delay]]) * np.exp(0.3j) / 16.0
    generator = np.random.default_rng(seed + 1)
    received += 1.5 * (generator.standard_normal(len(received)) + 1j * generator.standard_normal(len(received)))
    real = np.clip(np.round(received.real), -2048, 2047).astype(int)
    imag = np.clip(np.round(received.imag), -2048, 2047).astype(int)
    return transmitted, real + 1j * imag


def table_energy(words):
    energy = (0, 0)
    for word in words:
        energy = solver.mac(word, word, base=energy, conjugate=True)
    return energy[0] >> 6


# The tail cases hold the result check to the whole table. In tail_level the last word lies above unity and inside
# the reference range with the level below unity, because the level register still holds that word's magnitude while
# the check waits three cycles for the gain sum. In tail_energy the 63 words of tap 3 after its bin 0 carry the
# energy over ENERGY_MAX.
def check_tail(name, results, config):
    status = 0
    for number, state in enumerate(results):
        words = state.get("words")
        if words is None:
            print(f"{name}: solve {number} has no result")
            status = 1
            continue
        last = solver.magnitude(*words[-1])
        level = state["level"]
        before = table_energy(words[:3 * solver.TABLE_BINS + 1])
        total = table_energy(words)
        flags = solver.result_flags(solver.NONLINEAR, words, level, config)
        print(f"{name}: solve {number}, last table word {last}, level {level}, energy {before} to tap 3 bin 0 and "
              f"{total} in all, flags {flags:02x}")
        if name == "tail_level":
            good = flags == 0 and level <= solver.REFERENCE_UNITY < last <= config.reference_max
        else:
            good = flags == solver.FLAG_ENERGY and before <= config.energy_max < total
        status |= not good
    print(f"PASS {name}" if status == 0 else f"FAIL {name}")
    return status


def check_floor(transmitted, feedback, config):
    """The echoes leave a dip at lag 0 of the second capture, so D is below its floor and d is 0."""
    captures = Captures(transmitted, feedback)
    sent, received, _ = captures(solver.LINEAR, config.loop_delay)
    lag, _ = solver.lag_search(sent, received)
    sent, received, _ = captures(solver.LINEAR, config.loop_delay + lag)
    _, denominator = solver.fraction_terms(solver.fraction_sums(sent, received))
    print(f"floor: lag {lag:+d}, denominator {denominator}, floor {solver.FRACTION_DENOMINATOR_MIN}")
    status = 0 if denominator < solver.FRACTION_DENOMINATOR_MIN else 1
    print("PASS floor" if status == 0 else "FAIL floor")
    return status


def filter_delay(words):
    """Delay of the solved filter at DC, in samples relative to its reference tap."""
    values = np.array([complex(*word) for word in words])
    return float((np.arange(len(values)) * values).sum().real / values.sum().real) - 2


def check_crossing(results, delays):
    """The lag changes by one between the solves, while the total delay and the solved filter stay continuous."""
    status = 0
    totals = []
    filters = []
    for number, state in enumerate(results):
        words = state["words"]
        main = max(range(len(words)), key=lambda index: abs(complex(*words[index])))
        totals.append(state["lag"] + state["fraction"] / 32768.0)
        filters.append(filter_delay(words))
        print(f"crossing solve {number}: delay {delays[2 * number + 1]:.2f}, lag {state['lag']:+d}, "
              f"fraction {state['fraction']:+6d}, total {totals[-1]:+.4f}, main tap {main}, "
              f"filter delay {filters[-1]:+.4f} sample")
        if main != 2:
            status = 1
    step = totals[1] - totals[0] - (delays[3] - delays[1])
    move = filters[1] - filters[0]
    print(f"crossing: lag {results[0]['lag']:+d} to {results[1]['lag']:+d}, total delay off the true step by "
          f"{step:+.4f} sample, filter delay moved {move:+.4f} sample")
    if results[1]["lag"] - results[0]["lag"] != 1 or abs(step) > 0.1 or abs(move) > 0.05:
        status = 1
    print("PASS crossing" if status == 0 else "FAIL crossing")
    return status


def main():
    root = sys.argv[1]
    transmitted = transmitted_stream(1)
    feedback = amplifier(transmitted, 14.4, 0.15, 2)
    config = solver.Config(loop_delay=12)
    write_case(os.path.join(root, "loop"), transmitted, feedback, config, [solver.LINEAR, solver.NONLINEAR])
    write_case(os.path.join(root, "noise"), transmitted, noise_feedback(3), config, [solver.NONLINEAR, solver.LINEAR])
    write_case(os.path.join(root, "bad"), transmitted, feedback, config, [solver.LINEAR], bad_captures=(1,))
    write_case(os.path.join(root, "restore"), transmitted, feedback, config,
               [ABORT | solver.LINEAR, ABORT | EARLY | solver.LINEAR, solver.LINEAR])
    write_case(os.path.join(root, "adapt"), transmitted, feedback, config, [ADAPT])
    quiet = solver.Config(loop_delay=12, feedback_power_min=0)
    write_case(os.path.join(root, "correlation"), transmitted, noise_feedback(3), quiet, [solver.NONLINEAR])
    strict = solver.Config(loop_delay=12, pivot_min_linear=0xffffffff)
    write_case(os.path.join(root, "pivot"), transmitted, feedback, strict, [solver.LINEAR])
    narrow = solver.Config(loop_delay=12, reference_max=8192, energy_max=1 << 20)
    write_case(os.path.join(root, "checks"), transmitted, feedback, narrow, [solver.LINEAR, solver.NONLINEAR])

    # transmitted peaks at 16-bit full scale and feedback codes clipped at the ADC's
    loud = transmitted_stream(4, FULL_SCALE_LEVEL)
    write_case(os.path.join(root, "full_scale"), loud, amplifier(loud, 14.4, 0.15, 5), config,
               [solver.LINEAR, solver.NONLINEAR], matrices=True)

    # the delay passes 14.5 samples between the two linear solves, so their lags differ by one
    delays = (14.45, 14.5, 14.6, 14.65)
    results = write_case(os.path.join(root, "crossing"), transmitted, crossing_feedback(transmitted, delays), config,
                         [solver.LINEAR, solver.LINEAR])
    status = check_crossing(results, delays)

    echoes = echo_feedback(transmitted)
    write_case(os.path.join(root, "floor"), transmitted, echoes, config, [solver.LINEAR])
    status |= check_floor(transmitted, echoes, config)

    # a table whose tap 3 rises above unity at its top bins
    sent, received = postinverse_pair(1, 1.1, 1.2, 12)
    results = write_case(os.path.join(root, "tail_level"), sent, received, config, [solver.NONLINEAR, solver.NONLINEAR])
    status |= check_tail("tail_level", results, config)
    bounded = solver.Config(loop_delay=12, energy_max=TAIL_ENERGY_MAX)
    results = write_case(os.path.join(root, "tail_energy"), sent, received, bounded, [solver.NONLINEAR])
    return status | check_tail("tail_energy", results, bounded)


if __name__ == "__main__":
    sys.exit(main())
