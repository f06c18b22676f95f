import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import coding  # noqa: E402
import frame  # noqa: E402

BYTE_UNIT_BYTES = 8280
BYTE_UNIT_STARTS = (0, 17 * 207, 33 * 207)
INTERLEAVER_BYTES = 11000
INTERLEAVER_STARTS = (0, 10400)
TRELLIS_SEGMENTS = frame.DATA_SEGMENTS + 3
CHAIN_SEGMENTS = frame.DATA_SEGMENTS + 3
TRELLIS_START_CYCLES = 14 * frame.SEGMENT_CYCLES


def read_lines(name):
    with open(name) as handle:
        return [line.split() for line in handle if line.strip()]


def number(text):
    """A dumped value; an unknown one (x or z) becomes -1 and mismatches."""
    try:
        return int(text)
    except ValueError:
        return -1


def numbers(fields):
    return tuple(number(text) for text in fields)


def report(name, errors, checked):
    print(f"{name}: {checked} checked, {errors} mismatches")
    return errors == 0 and checked > 0


def stimulus(seed, count):
    generator = random.Random(seed)
    return [generator.randrange(256) for _ in range(count)]


def write_hex(name, values):
    with open(name, "w") as handle:
        handle.writelines(f"{value:x}\n" for value in values)


def make_inputs():
    data = stimulus(1, BYTE_UNIT_BYTES)
    write_hex("byte_units.in", [value | (256 if n in BYTE_UNIT_STARTS else 0) for n, value in enumerate(data)])
    write_hex("interleaver.in", stimulus(2, INTERLEAVER_BYTES))
    write_hex("trellis.in", stimulus(3, TRELLIS_SEGMENTS * frame.SEGMENT_BYTES))
    write_hex("chain.in", stimulus(4, CHAIN_SEGMENTS * coding.PAYLOAD_BYTES))


def check_frame_timing():
    errors = 0
    checked = 0
    for fields in read_lines("frame_timing.out"):
        if fields[0] == "errors":
            errors += int(fields[1])
            continue
        cycle, symbol, segment, odd, strobe, index, start = numbers(fields)
        state = frame.frame_state(cycle)
        want = (state.symbol_index, state.segment_index, state.field_odd,
                state.byte_strobe, state.byte_index, state.field_start)
        checked += 1
        if (symbol, segment, odd, strobe, index, start) != want:
            errors += 1
            if errors < 5:
                print("frame timing mismatch at cycle", cycle, fields[1:], want)
    return report("frame timing", errors, checked)


def check_byte_units():
    data = [int(line, 16) for line in open("byte_units.in")]
    randomizer = coding.Randomizer()
    encoder = coding.RsEncoder()
    want_random = []
    want_rs = []
    for n, word in enumerate(data):
        index = n % frame.SEGMENT_BYTES
        start = word >> 8
        value = randomizer.step(word & 0xFF, index, start)
        want_random.append((value, index, start))
        want_rs.append((encoder.step(value, index), index, start))
    inputs = []
    got_random = []
    got_rs = []
    for fields in read_lines("byte_units.out"):
        if fields[0] == "I":
            inputs.append(int(fields[1]))
        elif fields[0] == "R":
            got_random.append(numbers(fields[1:]))
        else:
            got_rs.append(numbers(fields[1:]))
    errors = 0
    if len(got_random) != len(data) or len(got_rs) != len(data):
        errors += 1
        print("byte units: output count", len(got_random), len(got_rs), "for", len(data))
    for n, (cycle, *values) in enumerate(got_random[:len(data)]):
        if tuple(values) != want_random[n] or cycle != inputs[n] + coding.RANDOMIZER_LATENCY:
            errors += 1
    for n, (cycle, *values) in enumerate(got_rs[:len(data)]):
        if tuple(values) != want_rs[n] or cycle != inputs[n] + coding.RANDOMIZER_LATENCY + coding.RS_ENCODER_LATENCY:
            errors += 1

    # parity of every codeword against the direct division
    for first in range(0, len(got_rs) - frame.SEGMENT_BYTES + 1, frame.SEGMENT_BYTES):
        codeword = [entry[1] for entry in got_rs[first:first + frame.SEGMENT_BYTES]]
        if coding.rs_encode(codeword[:coding.PAYLOAD_BYTES]) != codeword:
            errors += 1
    return report("randomizer and RS encoder", errors, len(got_random) + len(got_rs))


def check_interleaver():
    data = [int(line, 16) for line in open("interleaver.in")]
    model = coding.Interleaver()
    want = [(model.step(value, int(n in INTERLEAVER_STARTS)), n % frame.SEGMENT_BYTES, int(n in INTERLEAVER_STARTS))
            for n, value in enumerate(data)]
    inputs = []
    outputs = []
    ring = None
    first_pass = None
    after_reset = None
    for fields in read_lines("interleaver.out"):
        if fields[0] == "I":
            inputs.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "O":
            outputs.append(numbers(fields[1:]))
        elif fields[0] == "F":
            first_pass = numbers(fields[1:])
        elif fields[0] == "R":
            after_reset = fields[1]
        else:
            ring = (int(fields[1]), int(fields[2]))
    errors = 0
    if len(outputs) != len(data):
        errors += 1
        print("interleaver: output count", len(outputs), "for", len(data))
    for n, (cycle, *values) in enumerate(outputs[:len(data)]):
        arrival, phase = inputs[n]
        latency = (8 - phase if phase else 8) + 3
        if tuple(values) != want[n] or cycle != arrival + latency:
            errors += 1
            if errors < 5:
                print("interleaver mismatch at byte", n, cycle, values, arrival, want[n])
    ok = report("interleaver", errors, len(outputs))
    ok = check_first_pass(inputs, first_pass, after_reset) and ok
    if ring is None:
        print("packet ring: no result")
        return False
    return report("packet ring reads", ring[0], ring[1]) and ok


def check_first_pass(inputs, first_pass, after_reset):
    """first_pass_done is 0 until two cycles after the last byte of the first pass arrives, then 1 until a reset."""
    last = coding.BRANCH_CELLS * (coding.BRANCHES - 1) * coding.BRANCHES - 1
    if first_pass is None or after_reset is None or len(inputs) <= last:
        print("first_pass_done: no result")
        return False
    rise, drops, unknown = first_pass
    wanted = inputs[last][0] + 2
    print(f"first_pass_done: byte {last} arrives in cycle {inputs[last][0]}, 1 from cycle {rise} (wanted {wanted}), "
          f"{unknown} cycles not 0 before it, {drops} cycles not 1 after it over {len(inputs) - 1 - last} more bytes, "
          f"{after_reset} in a reset")
    return rise == wanted and drops == 0 and unknown == 0 and after_reset == "0"


def check_trellis(limit=None):
    data = [int(line, 16) for line in open("trellis.in")]
    model = coding.Trellis()
    field_bytes = frame.DATA_SEGMENTS * frame.SEGMENT_BYTES
    want = {}
    for group in range(0, frame.DATA_SEGMENTS, coding.GROUP_SEGMENTS):
        first = group * frame.SEGMENT_BYTES
        segments = model.group(data[first:first + coding.GROUP_BYTES])
        for offset, codes in enumerate(segments):
            for number, code in enumerate(codes):
                want[frame.symbol_cycle(0, 1 + group + offset, frame.SYNC_SYMBOLS + number)] = code
    tail = data[field_bytes:] + [0] * (coding.GROUP_BYTES - (len(data) - field_bytes))
    for offset, codes in enumerate(model.group(tail)[:TRELLIS_SEGMENTS - frame.DATA_SEGMENTS - 1]):
        for number, code in enumerate(codes):
            want[frame.symbol_cycle(1, 1 + offset, frame.SYNC_SYMBOLS + number)] = code
    if limit is not None:
        want = {cycle: code for cycle, code in want.items() if cycle < limit}
    errors = 0
    got = read_lines("trellis.out")
    seen = set()
    for cycle, segment, symbol, code in (numbers(fields) for fields in got):
        seen.add(cycle)
        if want.get(cycle) != code:
            errors += 1
            if errors < 5:
                print("trellis mismatch at cycle", cycle, segment, symbol, code, want.get(cycle))
    missing = len(set(want) - seen)
    if missing:
        print("trellis: missing symbols", missing)
    return report("trellis", errors + missing, len(got))


def check_chain():
    data = [int(line, 16) for line in open("chain.in")]
    payloads = [data[k:k + coding.PAYLOAD_BYTES] for k in range(0, len(data), coding.PAYLOAD_BYTES)]
    padding = [[0] * coding.PAYLOAD_BYTES] * (2 * frame.DATA_SEGMENTS - len(payloads))
    chain = coding.CodingChain()
    want = {}
    for field in range(2):
        segments = chain.field((payloads + padding)[field * frame.DATA_SEGMENTS:(field + 1) * frame.DATA_SEGMENTS])
        last = frame.DATA_SEGMENTS if field == 0 else CHAIN_SEGMENTS - frame.DATA_SEGMENTS - 1
        for offset, codes in enumerate(segments[:last]):
            for number, code in enumerate(codes):
                want[frame.symbol_cycle(field, 1 + offset, frame.SYNC_SYMBOLS + number)] = code
    errors = 0
    checked = 0
    seen = set()
    for fields in read_lines("chain.out"):
        if fields[0] == "L":
            print("chain: first trellis input at cycle", fields[1])
            continue
        cycle, segment, symbol, code = numbers(fields)
        seen.add(cycle)
        checked += 1
        if want.get(cycle) != code:
            errors += 1
            if errors < 5:
                print("chain mismatch at cycle", cycle, segment, symbol, code, want.get(cycle))
    missing = len(set(want) - seen)
    if missing:
        print("chain: missing symbols", missing)
    return report("coding chain", errors + missing, checked)


CHECKS = {
    "frame_timing": check_frame_timing,
    "byte_units": check_byte_units,
    "interleaver": check_interleaver,
    "trellis": check_trellis,
    "trellis_start": lambda: check_trellis(TRELLIS_START_CYCLES),
    "chain": check_chain,
}

if __name__ == "__main__":
    if sys.argv[1] == "inputs":
        make_inputs()
        sys.exit(0)
    sys.exit(0 if CHECKS[sys.argv[1]]() else 1)
