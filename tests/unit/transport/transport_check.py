#!/usr/bin/env python3
"""Stimulus for transport_tb and comparison of its log with model/transport.py.

generate DIR   writes transport_control.hex, transport_source.hex and transport_cycles
compare DIR    replays transport_rtl.log through the model and checks the results
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import transport  # noqa: E402

SEGMENT_CYCLES = 832 * 8
FIELD_SEGMENTS = 4
CYCLES = 40 * SEGMENT_CYCLES
MAX_SOURCE = 8192
RESET_CYCLES = 5
DEPOSIT_CYCLE = 10

INPUT_FIELDS = [
    ("reset_n", 1), ("ts_in_data", 8), ("ts_in_start", 1), ("ts_in_valid", 1), ("phase", 3),
    ("byte_strobe", 1), ("byte_index", 8), ("field_start", 1), ("status_ready", 1),
    ("solver_busy", 1), ("solver_problem", 1), ("solver_flag_set", 6), ("solver_lag", 8),
    ("solver_count_increment", 1), ("fir_active_bank", 1), ("pd_active_page", 1), ("pd_bypass", 1),
    ("adc_overflow", 1), ("adc_underflow", 1), ("fir_tap_read_data", 32),
]
OUTPUT_FIELDS = [
    ("ts_in_ready", 1), ("out_valid", 1), ("out_data", 8), ("out_index", 8), ("out_field_start", 1),
    ("pktbuf_write", 1), ("pktbuf_write_addr", 9), ("pktbuf_write_data", 8), ("pktbuf_read", 1),
    ("pktbuf_read_addr", 9), ("command_valid", 1), ("command_opcode", 8), ("command_register", 16),
    ("command_data", 32), ("count_null_slots_increment", 1), ("count_discarded_increment", 1),
    ("count_truncated_increment", 1), ("count_register_packets_increment", 1), ("response_valid", 1),
    ("response_data", 64), ("fir_tap_read_index", 4), ("adapt_run", 1), ("fir_swap_enable", 1),
    ("pd_swap_enable", 1), ("single_select", 1), ("solve_request", 1), ("restore_request", 1),
    ("loop_delay", 9), ("feedback_power_min", 32), ("correlation_min", 32), ("pivot_min_linear", 32),
    ("pivot_min_nonlinear", 32), ("diagonal_load", 32), ("reference_min", 32), ("reference_max", 32),
    ("energy_max", 32), ("status_data", 8), ("status_start", 1), ("status_valid", 1),
    ("count_dropped_responses_increment", 1),
]
INPUT_NAMES = [name for name, _ in INPUT_FIELDS]
OUTPUT_NAMES = [name for name, _ in OUTPUT_FIELDS]

READ = transport.OPCODE_READ
WRITE = transport.OPCODE_WRITE

READ_ALL = [(READ, number, 0) for number in
            [0x0000, 0x0001, 0x0003, 0x0004, 0x0005, 0x0006, 0x0007, 0x0008, 0x0009, 0x000A,
             0x000B, 0x000C, 0x000D, 0x000E, 0x0010, 0x0011, 0x0012, 0x0013, 0x0014]]


def fir_tap(index):
    """The testbench's stand-in for the active FIR bank."""
    byte2 = 0x5C ^ ((index << 4) | index)
    low = (0x3 << 12) | ((~index & 0xF) << 8) | ((0x10 + index) & 0xFF)
    return (0xA << 28) | (index << 24) | (byte2 << 16) | low


def data_packet(rng, pid=None):
    if pid is None:
        pid = rng.randrange(0x0020, 0x1FF0)
    header = [0x47, 0x40 | (pid >> 8), pid & 0xFF, 0x10 | rng.randrange(16)]
    return header + [rng.randrange(256) for _ in range(184)]


class Frame:
    """Mirror of the testbench's frame timing stand-in."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = 0
        self.symbol = 0
        self.segment = 0

    def signals(self):
        strobe = int(self.phase == 0 and self.segment != 0 and self.symbol >= 4 and self.symbol % 4 == 0)
        index = ((self.symbol - 4) >> 2) & 0xFF
        return {
            "phase": self.phase,
            "byte_strobe": strobe,
            "byte_index": index,
            "field_start": int(strobe and self.segment == 1 and self.symbol == 4),
        }

    def clock(self):
        if self.phase == 7:
            if self.symbol == 831:
                self.symbol = 0
                self.segment = 0 if self.segment == FIELD_SEGMENTS - 1 else self.segment + 1
            else:
                self.symbol += 1
        self.phase = (self.phase + 1) % 8


class Source:
    """Mirror of the testbench's transport stream source."""

    def __init__(self, entries):
        self.entries = entries + [(0xFFFF, 0, 0)]
        self.index = 0
        self.wait = 0
        self.valid = 0
        self.start = 0
        self.data = 0

    def clock(self, ready):
        if self.valid and ready:
            self.index += 1
            gap, start, data = self.entries[self.index]
            if gap == 0:
                self.valid, self.start, self.data = 1, start, data
            else:
                self.valid = 0
                self.wait = 1
        elif not self.valid:
            gap, start, data = self.entries[self.index]
            if gap != 0xFFFF:
                if self.wait >= gap:
                    self.valid, self.start, self.data = 1, start, data
                else:
                    self.wait += 1


def pack_control(word):
    return (word["reset_n"] | (word["status_ready"] << 1) | (word["solver_busy"] << 2)
            | (word["solver_problem"] << 3) | (word["solver_flag_set"] << 4)
            | (word["solver_lag"] << 10) | (word["solver_count_increment"] << 18)
            | (word["fir_active_bank"] << 19) | (word["pd_active_page"] << 20)
            | (word["pd_bypass"] << 21) | (word["adc_overflow"] << 22) | (word["adc_underflow"] << 23)
            | (word["deposit"] << 24))


def build_controls(rng):
    controls = []
    busy = 0
    problem = 0
    lag = 0
    banks = [0, 0, 1]
    for cycle in range(CYCLES):
        if cycle % 1500 == 0:
            busy = rng.randrange(2)
            problem = rng.randrange(2)
            lag = rng.randrange(256)
            banks = [rng.randrange(2) for _ in range(3)]
        controls.append({
            "reset_n": int(cycle >= RESET_CYCLES),
            "status_ready": int(rng.random() < 0.7),
            "solver_busy": busy,
            "solver_problem": problem,
            "solver_flag_set": (1 << rng.randrange(6)) if rng.random() < 0.0002 else 0,
            "solver_lag": lag,
            "solver_fraction": 0,
            "solver_count_increment": int(rng.random() < 0.01),
            "fir_active_bank": banks[0],
            "pd_active_page": banks[1],
            "pd_bypass": banks[2],
            "adc_overflow": int(rng.random() < 0.0002),
            "adc_underflow": int(rng.random() < 0.0002),
            "deposit": int(cycle == DEPOSIT_CYCLE),
        })
    return controls


def build_source(rng):
    """Source entries and the packets the test steers by (name -> first entry)."""
    entries = []
    marks = {}

    def send(name, packet, first_gap, gap, length=None):
        marks[name] = len(entries)
        body = packet if length is None else packet[:length]
        entries.append((first_gap, 1, body[0]))
        for value in body[1:]:
            entries.append((gap, 0, value))

    writes = [
        (WRITE, 0x0001, 0x000000FF), (WRITE, 0x0005, 0xFFFFFE05), (WRITE, 0x0006, 0x11112222),
        (WRITE, 0x0007, 0x33334444), (WRITE, 0x0008, 0x55556666), (WRITE, 0x0009, 0x77778888),
        (WRITE, 0x000A, 0x9999AAAA), (WRITE, 0x000B, 0xBBBBCCCC), (WRITE, 0x000C, 0xDDDDEEEE),
        (WRITE, 0x000D, 0xFFFF0001), (WRITE, 0x0004, 0x000000FF), (WRITE, 0x0000, 0x12345678),
        (WRITE, 0x0003, 0x1), (WRITE, 0x0010, 0x1), (WRITE, 0x0020, 0x1), (WRITE, 0x0015, 0x1),
        (WRITE, 0xFFFF, 0x1), (0x00, 0x0001, 0x5), (0x03, 0x0001, 0x5), (0x80, 0x0000, 0x0),
        (WRITE, 0x0002, 0x1), (WRITE, 0x0002, 0x2), (WRITE, 0x0002, 0x3), (WRITE, 0x0002, 0x0),
        (READ, 0x0001, 0), (READ, 0x0005, 0),
    ]
    read_back = READ_ALL + [(READ, 0x0020, 0), (READ, 0x0027, 0), (READ, 0x0028, 0),
                            (WRITE, 0x0002, 0x3), (READ, 0x0002, 0), (READ, 0x0030, 0),
                            (WRITE, 0x0002, 0x1)]

    send("r1", transport.register_packet(READ_ALL + [(READ, 0x0020, 0), (READ, 0x0027, 0),
                                                     (READ, 0x0028, 0), (READ, 0x0002, 0)]), 0, 0)
    send("d1", data_packet(rng), 0, 0)
    send("d2", data_packet(rng), 0, 0)
    for _ in range(5):
        entries.append((40, 0, rng.randrange(256)))
    send("d3_cut", data_packet(rng), 35, 35, 61)
    send("d3", data_packet(rng), 35, 35)
    send("r2", transport.register_packet(writes), 35, 35)
    send("d4", data_packet(rng, 0x1FF1), 35, 35)
    send("r3", transport.register_packet(read_back), 35, 35)
    send("r4", transport.register_packet([(READ, 0x0000, 0)] * 26), 35, 35)
    send("r5_cut", transport.register_packet([(WRITE, 0x0001, 0x1)] * 26), 35, 35, 100)
    send("d5", data_packet(rng), 35, 35)
    send("d6", data_packet(rng), 35, 35)
    send("d7", data_packet(rng), 3 * SEGMENT_CYCLES // 2, 35)
    tei_packet = transport.register_packet(READ_ALL + [(WRITE, 0x0004, 0x3), (READ, 0x0004, 0)])
    tei_packet[1] = 0x5F
    send("r6", tei_packet, 35, 35)
    send("d8", data_packet(rng), 0, 0)
    send("d9", data_packet(rng), 0, 0)
    send("d10", data_packet(rng), 0, 3)
    return entries, marks


def generate(directory):
    rng = random.Random(5304)
    controls = build_controls(rng)
    entries, marks = build_source(rng)

    # steer the stall and the reset by a run of the model on the same stimulus
    frame = Frame()
    source = Source(entries)
    model = transport.Transport()
    register_packets = 0
    stall_set = False
    reset_set = False
    d6_taken = marks["d6"] + 90
    for cycle in range(CYCLES):
        control = controls[cycle]
        if not control["reset_n"]:
            frame.reset()
        pending = model.outputs(control["reset_n"])
        if pending["command_valid"] and pending["command_opcode"] == WRITE and pending["command_register"] == 0x0004:
            control.update({"adc_overflow": 1, "adc_underflow": 1, "solver_flag_set": 0x20})
        inputs = dict(control)
        inputs.update(frame.signals())
        inputs.update({"ts_in_data": source.data, "ts_in_start": source.start,
                       "ts_in_valid": source.valid, "fir_tap_read_data": 0})
        out = model.step(inputs)
        if out["count_register_packets_increment"]:
            register_packets += 1
            if register_packets in (2, 3):
                for later in range(cycle + 1, cycle + 6500):
                    controls[later]["solver_busy"] = int(register_packets == 2)
            if register_packets == 4 and not stall_set:
                for later in range(cycle + 1, cycle + 7000):
                    controls[later]["status_ready"] = 0
                stall_set = True
        taken = source.valid and out["ts_in_ready"]
        if taken and source.index == d6_taken and not reset_set:
            for later in range(cycle + 10, cycle + 50):
                controls[later]["reset_n"] = 0
            reset_set = True
        source.clock(out["ts_in_ready"])
        if control["reset_n"]:
            frame.clock()
        if source.index == len(entries):
            break
    if not (stall_set and reset_set and source.index == len(entries)):
        sys.exit("generate: the scenario did not reach its stall and reset points")
    cycles = cycle + 3 * SEGMENT_CYCLES
    controls = controls[:cycles]

    with open(os.path.join(directory, "transport_control.hex"), "w") as handle:
        for control in controls:
            handle.write("%08x\n" % pack_control(control))
    with open(os.path.join(directory, "transport_source.hex"), "w") as handle:
        for gap, start, data in entries:
            handle.write("%08x\n" % ((gap << 16) | (start << 8) | data))
        for _ in range(MAX_SOURCE - len(entries)):
            handle.write("%08x\n" % (0xFFFF << 16))
    with open(os.path.join(directory, "transport_cycles"), "w") as handle:
        handle.write("%d\n" % cycles)


def read_log(path):
    rows = []
    fields = INPUT_FIELDS + OUTPUT_FIELDS
    total = sum(width for _, width in fields)
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if "x" in text or "z" in text:
                rows.append(None)
                continue
            word = int(text, 16)
            row = {}
            shift = total
            for name, width in fields:
                shift -= width
                row[name] = (word >> shift) & ((1 << width) - 1)
            rows.append(row)
    return rows


def decode_status(rows):
    """Messages on the status stream, each a list of 8 bytes."""
    messages = []
    current = None
    for row in rows:
        if row["reset_n"] and row["status_valid"] and row["status_ready"]:
            if row["status_start"]:
                current = []
                messages.append(current)
            if current is not None:
                current.append(row["status_data"])
    return messages


def compare(directory):
    rows = read_log(os.path.join(directory, "transport_rtl.log"))
    failures = []

    def fail(text):
        failures.append(text)
        if len(failures) <= 20:
            print("MISMATCH " + text)

    # cycle by cycle against the model
    model = transport.Transport()
    for cycle, row in enumerate(rows):
        if row is None:
            fail("cycle %d: unknown value in the RTL log" % cycle)
            continue
        inputs = {name: row[name] for name in INPUT_NAMES}
        # the testbench drives the fraction from the lag
        inputs["solver_fraction"] = (row["solver_lag"] << 8) | (~row["solver_lag"] & 0xFF)
        if cycle + 1 == DEPOSIT_CYCLE:
            for name in model.reg_access.counters:
                model.reg_access.counters[name] = 0xFFFFFFFE
        expected = model.step(inputs)
        for name in OUTPUT_NAMES:
            if expected[name] != row[name]:
                fail("cycle %d: %s rtl %x model %x" % (cycle, name, row[name], expected[name]))
        if row["fir_tap_read_data"] != fir_tap(row["fir_tap_read_index"]):
            fail("cycle %d: testbench tap data" % cycle)
    valid_rows = [row for row in rows if row is not None]

    # behaviour that the contract states directly
    checks = []

    def check(name, condition):
        checks.append((name, bool(condition)))
        if not condition:
            fail("check failed: " + name)

    check("ready is 0 in every reset cycle",
          all(row["ts_in_ready"] == 0 for row in valid_rows if not row["reset_n"]))
    check("status_valid is 0 in every reset cycle",
          all(row["status_valid"] == 0 for row in valid_rows if not row["reset_n"]))
    first_cycles = [cycle for cycle in range(1, len(valid_rows))
                    if valid_rows[cycle]["reset_n"] and not valid_rows[cycle - 1]["reset_n"]]
    check("a byte offered in the first cycle after each reset is taken",
          len(first_cycles) == 2 and all(valid_rows[cycle]["ts_in_valid"] and valid_rows[cycle]["ts_in_ready"]
                                         for cycle in first_cycles))
    check("ring writes only at phase 2 or 6",
          all(row["phase"] in (2, 6) for row in valid_rows if row["pktbuf_write"]))
    check("ring reads only at phase 4",
          all(row["phase"] == 4 for row in valid_rows if row["pktbuf_read"]))
    check("ready fell while the ring held two packets",
          any(row["reset_n"] and not row["ts_in_ready"] for row in valid_rows))

    latencies = []
    strobe_cycle = None
    for cycle, row in enumerate(valid_rows):
        if row["byte_strobe"] and row["reset_n"]:
            strobe_cycle = cycle
        if row["out_valid"] and strobe_cycle is not None:
            latencies.append(cycle - strobe_cycle)
            strobe_cycle = None
    check("byte output within 16 cycles of its strobe",
          latencies and max(latencies) <= 16 and min(latencies) == max(latencies))

    response_latencies = []
    command_cycle = None
    for cycle, row in enumerate(valid_rows):
        if row["command_valid"] and row["command_opcode"] != 0xFF:
            command_cycle = cycle
        if row["response_valid"] and command_cycle is not None:
            response_latencies.append(cycle - command_cycle)
            command_cycle = None
    start_latencies = []
    response_cycle = None
    for cycle, row in enumerate(valid_rows):
        if row["response_valid"] and not any(valid_rows[back]["status_valid"] for back in range(cycle - 2, cycle + 1)):
            response_cycle = cycle
        if response_cycle is not None and row["status_start"] and row["status_valid"]:
            start_latencies.append(cycle - response_cycle)
            response_cycle = None

    messages = decode_status(valid_rows)
    responses = {}
    for message in messages:
        if len(message) != 8:
            continue
        key = (message[0], (message[1] << 8) | message[2])
        responses.setdefault(key, []).append((message[3], int.from_bytes(bytes(message[4:]), "big")))
    check("every status message has 8 bytes", all(len(message) == 8 for message in messages))
    check("ID reads 0x43524B01", responses.get((READ, 0x0000), [(None, None)])[0] == (0, transport.ID_VALUE))
    check("LOOP_DELAY resets to 16", responses.get((READ, 0x0005), [(None, None)])[0] == (0, 16))
    check("write to an RO register answers 0x02", responses.get((WRITE, 0x0000), [(None,)])[0][0] == 2)
    check("unlisted register answers 0x02", responses.get((WRITE, 0x0015), [(None,)])[0][0] == 2)
    check("bad opcode answers 0x01", responses.get((0x03, 0x0001), [(None,)])[0][0] == 1)
    check("FIR_TAP[7] reads the active bank", responses.get((READ, 0x0027), [(None, None)])[0] == (0, fir_tap(7)))
    check("FIR_TAP[8] answers 0x02 at 8 taps", responses.get((READ, 0x0028), [(None,)])[0][0] == 2)
    flag_reads = [value for result, value in responses.get((READ, 0x0004), [])]
    check("a FLAGS set pulse wins over a clear in the same cycle",
          flag_reads and (flag_reads[-1] & 0x83) == 0x83)
    discard_reads = [value for result, value in responses.get((READ, 0x0011), [])]
    truncate_reads = [value for result, value in responses.get((READ, 0x0012), [])]
    check("counters saturate at all ones", transport.ALL_ONES in discard_reads and
          all(value >= 0xFFFFFFFE for value in discard_reads[:-1]))
    check("core reset clears the counters", truncate_reads and truncate_reads[-1] == 0)
    check("LOOP_DELAY keeps bits 8:0", (0, 0x005) in responses.get((READ, 0x0005), []))
    command_results = [result for result, _ in responses.get((WRITE, 0x0002), [])]
    check("COMMAND writes answered 0x00 and 0x03", 0 in command_results and 3 in command_results)
    check("solve and restore requests were issued",
          any(row["solve_request"] for row in valid_rows) and any(row["restore_request"] for row in valid_rows))
    check("a COMMAND write with both bits restores and starts no solve",
          not any(row["solve_request"] and row["restore_request"] for row in valid_rows)
          and (WRITE, 0x0002) in responses and any(
              row["command_valid"] and row["command_register"] == 0x0002 and row["command_data"] == 3
              and not row["solver_busy"] for row in valid_rows))

    # slot contents against the packets that arrived whole
    rng = random.Random(5304)
    build_controls(rng)
    entries, marks = build_source(rng)
    packets = {}
    for name, first in marks.items():
        body = [entries[first][2]]
        for gap, start, value in entries[first + 1:]:
            if start:
                break
            body.append(value)
        packets[name] = body
    # the reset in d6 also clears d5, committed but not yet in its slot
    delivered = [packets[name][1:188] for name in ("d1", "d2", "d3", "d4", "d7", "d8", "d9", "d10")]
    null_slot = [transport.null_byte(index) for index in range(187)]
    slots = []
    current = None
    for row in valid_rows:
        if not row["reset_n"]:
            current = None
        elif row["out_valid"]:
            if row["out_index"] == 0:
                current = []
            if current is not None and row["out_index"] < 187:
                current.append(row["out_data"])
                if len(current) == 187:
                    slots.append(current)
                    current = None
    sent = [slot for slot in slots if slot != null_slot]
    null_count = sum(row["count_null_slots_increment"] for row in valid_rows)
    register_count = sum(row["count_register_packets_increment"] for row in valid_rows)
    check("whole data packets go out in order, each once", sent == delivered)
    check("null and register slots carry the null packet",
          len(slots) - len(sent) == null_count + register_count)

    issued = sum(1 for row in valid_rows if row["command_valid"] and row["command_opcode"] != 0xFF)
    dropped = sum(row["count_dropped_responses_increment"] for row in valid_rows)
    check("responses sent plus dropped equal commands issued", len(messages) + dropped == issued)
    check("responses were dropped during the stall", dropped > 0)
    check("null slots, discards and truncations were counted",
          all(sum(row[name] for row in valid_rows) > 0 for name in
              ("count_null_slots_increment", "count_discarded_increment", "count_truncated_increment")))

    print("transport: %d cycles, %d commands, %d responses, %d dropped" %
          (len(rows), issued, len(messages), dropped))
    print("transport: strobe to out_valid %s cycles, command to response %s cycles, response to status_start %s cycles"
          % (sorted(set(latencies)), sorted(set(response_latencies)), sorted(set(start_latencies))))
    print("transport: register packets %d, null slots %d, discarded %d, truncated %d" % tuple(
        sum(row[name] for row in valid_rows) for name in
        ("count_register_packets_increment", "count_null_slots_increment",
         "count_discarded_increment", "count_truncated_increment")))
    for name, passed in checks:
        print("%s  %s" % ("pass" if passed else "FAIL", name))
    if failures:
        print("transport: FAIL, %d mismatches" % len(failures))
        return 1
    print("transport: PASS")
    return 0


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("generate", "compare"):
        sys.exit(__doc__)
    if sys.argv[1] == "generate":
        generate(sys.argv[2])
        return 0
    return compare(sys.argv[2])


if __name__ == "__main__":
    sys.exit(main())
