#!/usr/bin/env python3

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import chain  # noqa: E402
import coefficients  # noqa: E402
import frame  # noqa: E402
import shaping  # noqa: E402
import transport  # noqa: E402

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def shaped_samples(count, seed):
    generator = random.Random(seed)
    values = [shaping.symbol_value(generator.randrange(8)) for _ in range(count)]
    return shaping.rrc_filter(values)


# Each output sums every second tap against the rotated symbols, so its extremes over every symbol sequence
# take each product at the end of the alphabet that maximizes or minimizes it.
def output_bounds():
    taps = coefficients.RRC_COEFFICIENTS
    alphabet = [shaping.symbol_value(code) for code in range(8)]
    lowest = [0, 0]
    highest = [0, 0]
    for n in range(2 * len(taps), 2 * len(taps) + 8):
        for part in (0, 1):
            top = 0
            bottom = 0
            for m, h in enumerate(taps):
                if (n - m) % 2:
                    continue
                unit = shaping.rotated_components((n - m) // 2, 1)[part]
                products = [h * unit * value for value in alphabet]
                top += max(products)
                bottom += min(products)
            highest[part] = max(highest[part], (top + 4) >> 3)
            lowest[part] = min(lowest[part], (bottom + 4) >> 3)
    return lowest, highest


def check_bound():
    lowest, highest = output_bounds()
    print(f"rrc output over every symbol sequence: I {lowest[0]} to {highest[0]}, Q {lowest[1]} to {highest[1]}")
    expect(lowest[1] > -32768 and highest[1] < 32768, "the negated rrc Q output does not fit 16 bits")
    expect(lowest[0] > -32768 and highest[0] < 32768, "the rrc I output does not fit 16 bits")
    seen = shaped_samples(20000, 3)
    expect(min(q for _, q in seen) >= lowest[1] and max(q for _, q in seen) <= highest[1],
           "a random stream leaves the computed Q bound")


def check_negation():
    samples = shaped_samples(4000, 1)
    inverted = chain.spectral_invert(samples, [0])
    expect(all(a == (b[0], -b[1]) for a, b in zip(inverted, samples)), "the schedule [0] does not negate every Q")
    expect(chain.spectral_invert(samples) == samples, "the empty schedule changes samples")

    # the lanes follow the negated filter output through the reset coefficients and the interpolator
    generator = random.Random(2)
    codes = [generator.randrange(8) for _ in range(3000)]
    plain = chain.uncorrected_samples(codes)
    negated = chain.uncorrected_samples(codes, [0])
    expect(negated == [(i, -q) for i, q in plain], "the predistorter output is not the negated filter output")
    lanes = shaping.interpolate(negated)
    expect([i for i, _ in lanes] == [i for i, _ in shaping.interpolate(plain)], "the negation moves I lanes")

    # the second output of input p repeats sample p - 7, so its Q word is the negated sample itself
    straight = [(shaping.saturate((i + 2) >> 2, 14), shaping.saturate((-q + 2) >> 2, 14)) for i, q in plain]
    expect(lanes[2 * 7 + 1::2] == straight[:len(plain) - 7], "a repeated sample's lanes are not its negated words")


def register_trace(changes, cycles):
    """spectral_invert as seen in each cycle, for writes that execute in the given cycles."""
    trace = [0] * cycles
    value = 0
    for cycle in range(cycles):
        trace[cycle] = value
        if cycle in changes:
            value = changes[cycle]
    return trace


def check_boundary():
    # a write at phase 7 executes in a cycle in which a sample enters the FIR, and that sample keeps its sign
    write = frame.symbol_cycle(0, 3, 100) + 7
    trace = register_trace({write: 1, write + 4000: 0}, 8000 + write)
    schedule = chain.inversion_schedule(trace)
    fir_cycles = [chain.RRC_OUTPUT_CYCLE + 4 * sample for sample in schedule]
    print(f"writes at cycles {write} and {write + 4000}: first changed FIR input at {fir_cycles}")
    expect(fir_cycles == [write + 4, write + 4004], "the first changed sample does not enter the FIR 4 cycles after the write")
    expect(all(chain.main_response_cycle(sample) == fir + 63 for sample, fir in zip(schedule, fir_cycles)),
           "a sample does not reach the lanes 63 cycles after the FIR input")

    # the other cycles of a sample, which the ports cannot reach, still give a whole sample
    for offset in range(4):
        cycle = write + 1 + offset
        schedule = chain.inversion_schedule(register_trace({cycle: 1}, cycle + 100))
        first = chain.RRC_OUTPUT_CYCLE + 4 * schedule[0]
        expect(len(schedule) == 1 and cycle + 2 <= first < cycle + 6,
               f"a write in cycle {cycle} takes effect at FIR input cycle {first}")

    samples = shaped_samples(200, 4)
    toggled = chain.spectral_invert(samples, [50, 120])
    changed = [n for n, (a, b) in enumerate(zip(toggled, samples)) if a != b]
    expect(all(toggled[n] == samples[n] for n in list(range(50)) + list(range(120, 200))),
           "samples outside the inverted span changed")
    expect(all(toggled[n] == (samples[n][0], -samples[n][1]) for n in range(50, 120)),
           "a sample inside the inverted span is not wholly negated")
    expect(changed and changed[0] >= 50 and changed[-1] < 120, "the span does not start and end at its samples")


def check_register():
    model = transport.RegAccess(6)
    status = {name: 0 for name in transport.STATUS_INPUTS}
    for data, wanted in ((0xFFFFFFF1, 0x11), (0x00000010, 0x10), (0x0000000F, 0x0F)):
        model.clock(1, transport.OPCODE_WRITE, 0x0001, data, {}, status, 0)
        expect(model.outputs()["spectral_invert"] == wanted >> 4, f"spectral_invert after writing {data:#010x}")
        model.request_select = "control"
        expect(model.selected_value(status) == wanted, f"CONTROL after writing {data:#010x} reads {model.control:#x}")
    model.clock(1, transport.OPCODE_WRITE, 0x0001, 0x10, {}, status, 0)
    model.reset()
    expect(model.outputs()["spectral_invert"] == 0, "a core reset leaves spectral_invert set")


check_bound()
check_negation()
check_boundary()
check_register()
print("spectral units: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
