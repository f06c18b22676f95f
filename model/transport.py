"""Transport stream input, packet ring, register access and status stream.

Each class follows its RTL unit cycle by cycle. outputs() gives the values
seen during the current cycle and clock() applies the rising edge that ends it.
reset() puts the unit in its reset state, as the asynchronous clear does.
"""

PACKET_DATA_BYTES = 187
LAST_OFFSET = PACKET_DATA_BYTES - 1
FIRST_COMMAND_INDEX = 3
LAST_COMMAND_INDEX = 184
REGISTER_PID = 0x1FF0

OPCODE_WRITE = 0x01
OPCODE_READ = 0x02
OPCODE_NONE = 0xFF

RESULT_OK = 0x00
RESULT_BAD_OPCODE = 0x01
RESULT_NO_REGISTER = 0x02
RESULT_BUSY = 0x03

ID_VALUE = 0x43524B01
ALL_ONES = 0xFFFFFFFF

# solver thresholds after reset
RESET_VALUES = {
    0x0005: 16,
    0x0006: 1 << 20,
    0x0007: 1 << 16,
    0x0008: 1 << 20,
    0x0009: 1 << 20,
    0x000A: 1 << 22,
    0x000B: 8192,
    0x000C: 24576,
    0x000D: 1 << 30,
}

CONFIG_NAMES = {
    0x0005: "loop_delay",
    0x0006: "feedback_power_min",
    0x0007: "correlation_min",
    0x0008: "pivot_min_linear",
    0x0009: "pivot_min_nonlinear",
    0x000A: "diagonal_load",
    0x000B: "reference_min",
    0x000C: "reference_max",
    0x000D: "energy_max",
}

COUNTER_REGISTERS = {
    0x000E: "solve_count",
    0x0010: "count_null_slots",
    0x0011: "count_discarded",
    0x0012: "count_truncated",
    0x0013: "count_dropped_responses",
    0x0014: "count_register_packets",
}


def null_byte(index):
    """Byte of a null packet at slot index (after its sync byte)."""
    if index == 0:
        return 0x1F
    if index == 2:
        return 0x10
    if index <= LAST_OFFSET:
        return 0xFF
    return 0x00


class PacketBuffer:
    """The packet buffer port of the interleaver (bank 5, addresses 512..1023)."""

    def __init__(self):
        self.memory = [0] * 512
        self.read_data = 0

    def clock(self, phase, write, write_addr, write_data, read, read_addr):
        if write and phase in (2, 6):
            self.memory[write_addr] = write_data
        if read and phase == 4:
            self.read_data = self.memory[read_addr]


class TsInput:

    def __init__(self):
        self.buffer = PacketBuffer()
        self.reset()

    def reset(self):
        self.fifo = [(0, 0)] * 16
        self.fifo_write_pointer = 0
        self.fifo_read_pointer = 0
        self.fifo_count = 0
        self.room = 1

        self.filling = 0
        self.fill_offset = 0
        self.write_slot = 0
        self.read_slot = 0
        self.held_count = 0
        self.committed_count = 0
        self.register_slot = [0, 0]
        self.pid_high_match = 0
        self.pktbuf_write = 0
        self.pktbuf_write_addr = 0
        self.pktbuf_write_data = 0
        self.count_discarded_increment = 0
        self.count_truncated_increment = 0

        self.byte_pending = 0
        self.pending_index = 0
        self.pending_field_start = 0
        self.slot_packet = 0
        self.slot_register = 0
        self.pktbuf_read = 0
        self.pktbuf_read_addr = 0
        self.out_valid = 0
        self.out_data = 0
        self.out_index = 0
        self.out_field_start = 0
        self.count_null_slots_increment = 0
        self.count_register_packets_increment = 0

        self.command_shift = 0
        self.command_byte = 0
        self.command_strobe = 0

    def ready(self, reset_n):
        return reset_n & self.room

    def outputs(self, reset_n=1):
        shift = self.command_shift
        return {
            "ts_in_ready": self.ready(reset_n),
            "out_valid": self.out_valid,
            "out_data": self.out_data,
            "out_index": self.out_index,
            "out_field_start": self.out_field_start,
            "pktbuf_write": self.pktbuf_write,
            "pktbuf_write_addr": self.pktbuf_write_addr,
            "pktbuf_write_data": self.pktbuf_write_data,
            "pktbuf_read": self.pktbuf_read,
            "pktbuf_read_addr": self.pktbuf_read_addr,
            "command_valid": self.command_strobe,
            "command_opcode": (shift >> 48) & 0xFF,
            "command_register": (shift >> 32) & 0xFFFF,
            "command_data": shift & 0xFFFFFFFF,
            "count_null_slots_increment": self.count_null_slots_increment,
            "count_discarded_increment": self.count_discarded_increment,
            "count_truncated_increment": self.count_truncated_increment,
            "count_register_packets_increment": self.count_register_packets_increment,
        }

    def clock(self, ts_in_data, ts_in_start, ts_in_valid, phase, byte_strobe,
              byte_index, field_start, pktbuf_read_data=None):
        """Rising edge. pktbuf_read_data defaults to the model's own packet buffer."""
        if pktbuf_read_data is None:
            pktbuf_read_data = self.buffer.read_data

        push = ts_in_valid & self.room
        head_start, head_data = self.fifo[self.fifo_read_pointer]
        fifo_empty = self.fifo_count == 0
        write_turn = phase in (1, 5)
        start_blocked = head_start and not self.filling and self.held_count == 2
        pop = write_turn and not fifo_empty and not start_blocked
        store = pop and not head_start and self.filling
        discard = pop and not head_start and not self.filling
        truncate = pop and head_start and self.filling
        begin_packet = pop and head_start
        commit = store and self.fill_offset == LAST_OFFSET

        slot_open = byte_strobe and byte_index == 0
        open_packet = slot_open and self.committed_count != 0
        read_turn = (phase == 3 and self.byte_pending and self.slot_packet
                     and self.pending_index <= LAST_OFFSET)
        release = read_turn and self.pending_index == LAST_OFFSET
        output_turn = phase == 6 and self.byte_pending
        command_byte_turn = (output_turn and self.slot_register
                             and FIRST_COMMAND_INDEX <= self.pending_index <= LAST_COMMAND_INDEX)

        register_open = open_packet and self.register_slot[self.read_slot]

        fifo_count_next = self.fifo_count + int(push) - int(pop)
        held_next = self.held_count + int(commit) - int(release)
        committed_next = self.committed_count + int(commit) - int(open_packet)

        self.buffer.clock(phase, self.pktbuf_write, self.pktbuf_write_addr,
                          self.pktbuf_write_data, self.pktbuf_read, self.pktbuf_read_addr)

        # input fifo
        if push:
            self.fifo[self.fifo_write_pointer] = (ts_in_start, ts_in_data)
            self.fifo_write_pointer = (self.fifo_write_pointer + 1) % 16
        if pop:
            self.fifo_read_pointer = (self.fifo_read_pointer + 1) % 16
        self.fifo_count = fifo_count_next
        self.room = int(fifo_count_next < 16 and held_next != 2)

        # packet assembly
        self.pktbuf_write = int(store)
        self.count_discarded_increment = int(discard)
        self.count_truncated_increment = int(truncate)
        if store:
            self.pktbuf_write_addr = (self.write_slot << 8) | self.fill_offset
            self.pktbuf_write_data = head_data
            if self.fill_offset == 0:
                self.pid_high_match = int((head_data & 0x1F) == 0x1F)
            if self.fill_offset == 1:
                self.register_slot[self.write_slot] = int(self.pid_high_match and head_data == 0xF0)
        if begin_packet:
            self.filling = 1
            self.fill_offset = 0
        elif commit:
            self.filling = 0
            self.write_slot ^= 1
        elif store:
            self.fill_offset += 1
        self.held_count = held_next
        self.committed_count = committed_next

        # slot readout
        self.pktbuf_read = int(read_turn)
        self.count_null_slots_increment = int(slot_open and not open_packet)
        self.count_register_packets_increment = int(register_open)
        if output_turn:
            self.out_index = self.pending_index
            self.out_field_start = self.pending_field_start
            if self.slot_packet and not self.slot_register and self.pending_index <= LAST_OFFSET:
                self.out_data = pktbuf_read_data
            else:
                self.out_data = null_byte(self.pending_index)
        self.out_valid = int(output_turn)
        if read_turn:
            self.pktbuf_read_addr = (self.read_slot << 8) | self.pending_index
        if release:
            self.read_slot ^= 1
        if slot_open:
            self.slot_packet = int(open_packet)
            self.slot_register = int(register_open)
        if byte_strobe:
            self.byte_pending = 1
            self.pending_index = byte_index
            self.pending_field_start = field_start
        elif output_turn:
            self.byte_pending = 0

        # register commands
        self.command_strobe = int(command_byte_turn and self.command_byte == 6)
        if slot_open:
            self.command_byte = 0
        elif command_byte_turn:
            self.command_shift = ((self.command_shift << 8) | pktbuf_read_data) & ((1 << 56) - 1)
            self.command_byte = 0 if self.command_byte == 6 else self.command_byte + 1


def decode_register(register, fir_taps):
    """Read selection name (or None), readable, writable."""
    if register == 0x0000:
        return "id", True, False
    if register == 0x0001:
        return "control", True, True
    if register == 0x0002:
        return None, False, True
    if register == 0x0003:
        return "status", True, False
    if register == 0x0004:
        return "flags", True, True
    if register in CONFIG_NAMES:
        return CONFIG_NAMES[register], True, True
    if register in COUNTER_REGISTERS:
        return COUNTER_REGISTERS[register], True, False
    if (register >> 4) == 0x002 and (register & 0xF) < fir_taps:
        return "fir_tap", True, False
    return None, False, False


class RegAccess:
    def __init__(self, fir_taps=8):
        self.fir_taps = fir_taps
        self.control_mask = 0x1F
        self.reset()

    def reset(self):
        self.control = 0
        self.config = {name: RESET_VALUES[number] for number, name in CONFIG_NAMES.items()}
        self.flags = 0
        self.counters = {name: 0 for name in COUNTER_REGISTERS.values()}
        self.solve_request = 0
        self.restore_request = 0
        self.request_valid = 0
        self.request_delayed = 0
        self.request_opcode = 0
        self.request_register = 0
        self.request_result = 0
        self.request_select = "echo"
        self.request_data = 0
        self.fir_tap_read_index = 0
        self.tap_data = 0
        self.response_valid = 0
        self.response_value = 0

    def outputs(self):
        out = {
            "response_valid": self.response_valid,
            "response_data": (self.request_opcode << 56) | (self.request_register << 40)
                             | (self.request_result << 32) | self.response_value,
            "fir_tap_read_index": self.fir_tap_read_index,
            "adapt_run": self.control & 1,
            "fir_swap_enable": (self.control >> 1) & 1,
            "pd_swap_enable": (self.control >> 2) & 1,
            "single_select": (self.control >> 3) & 1,
            "spectral_invert": (self.control >> 4) & 1,
            "solve_request": self.solve_request,
            "restore_request": self.restore_request,
        }
        out.update(self.config)
        return out

    def selected_value(self, status):
        select = self.request_select
        if select == "echo":
            return self.request_data
        if select == "zero":
            return 0
        if select == "id":
            return ID_VALUE
        if select == "control":
            return self.control
        if select == "status":
            return (((status["solver_fraction"] & 0xFFFF) << 16) | (status["solver_lag"] << 8)
                    | (status["pd_bypass"] << 4) | (status["pd_active_page"] << 3) | (status["fir_active_bank"] << 2)
                    | (status["solver_problem"] << 1) | status["solver_busy"])
        if select == "flags":
            return self.flags
        if select == "fir_tap":
            return self.tap_data
        if select in self.config:
            return self.config[select]
        return self.counters[select]

    def clock(self, command_valid, command_opcode, command_register, command_data,
              increments, status, fir_tap_read_data):
        """increments: counter name -> pulse; status: the solver and converter inputs."""
        is_write = command_opcode == OPCODE_WRITE
        is_read = command_opcode == OPCODE_READ
        select, readable, writable = decode_register(command_register, self.fir_taps)
        start_refused = command_register == 0x0002 and (command_data & 1) and status["solver_busy"]

        if is_read:
            if readable:
                decoded_select, decoded_result = select, RESULT_OK
            else:
                decoded_select, decoded_result = "zero", RESULT_NO_REGISTER
        elif is_write:
            decoded_select = "echo"
            if not writable:
                decoded_result = RESULT_NO_REGISTER
            elif start_refused:
                decoded_result = RESULT_BUSY
            else:
                decoded_result = RESULT_OK
        else:
            decoded_select, decoded_result = "echo", RESULT_BAD_OPCODE

        # response pipeline
        response_value = self.selected_value(status) if self.request_delayed else self.response_value
        if self.request_valid:
            self.tap_data = fir_tap_read_data
        self.response_value = response_value
        self.response_valid = self.request_delayed
        self.request_delayed = self.request_valid
        self.request_valid = int(command_valid and command_opcode != OPCODE_NONE)
        if command_valid:
            self.request_opcode = command_opcode
            self.request_register = command_register
            self.request_result = decoded_result
            self.request_select = decoded_select
            self.request_data = command_data
            self.fir_tap_read_index = command_register & 0xF

        # register writes
        write_accept = command_valid and is_write and not start_refused
        write_command = write_accept and command_register == 0x0002
        self.solve_request = int(write_command and (command_data & 3) == 1)
        self.restore_request = int(write_command and bool(command_data & 2))
        if write_accept and command_register == 0x0001:
            self.control = command_data & self.control_mask
        if write_accept and command_register in CONFIG_NAMES:
            value = command_data & 0x1FF if command_register == 0x0005 else command_data
            self.config[CONFIG_NAMES[command_register]] = value

        # flags
        flag_set = ((status["solver_flag_set"] << 2) | (status["adc_underflow"] << 1)
                    | status["adc_overflow"])
        if write_accept and command_register == 0x0004:
            self.flags = (self.flags & ~command_data & 0xFF) | flag_set
        else:
            self.flags |= flag_set

        # counters
        for name, pulse in increments.items():
            if pulse and self.counters[name] != ALL_ONES:
                self.counters[name] += 1


class StatusOutput:

    def __init__(self):
        self.reset()

    def reset(self):
        self.entry = [0] * 4
        self.write_pointer = 0
        self.read_pointer = 0
        self.byte_count = 0
        self.status_data = 0
        self.status_start = 0
        self.status_valid = 0
        self.count_dropped_responses_increment = 0

    def held(self):
        return (self.write_pointer - self.read_pointer) % 8

    def outputs(self):
        return {
            "status_data": self.status_data,
            "status_start": self.status_start,
            "status_valid": self.status_valid,
            "count_dropped_responses_increment": self.count_dropped_responses_increment,
        }

    def clock(self, response_valid, response_data, status_ready):
        held = self.held()
        full = held == 4
        accept = response_valid and not full
        load = (not self.status_valid or status_ready) and held != 0
        head = self.entry[self.read_pointer % 4]

        self.count_dropped_responses_increment = int(bool(response_valid) and full)
        if load:
            self.status_data = (head >> (56 - 8 * self.byte_count)) & 0xFF
            self.status_start = int(self.byte_count == 0)
            self.status_valid = 1
            if self.byte_count == 7:
                self.read_pointer = (self.read_pointer + 1) % 8
            self.byte_count = (self.byte_count + 1) % 8
        elif status_ready:
            self.status_valid = 0
        if accept:
            self.entry[self.write_pointer % 4] = response_data
            self.write_pointer = (self.write_pointer + 1) % 8


STATUS_INPUTS = ("solver_busy", "solver_problem", "solver_flag_set", "solver_lag", "solver_fraction",
                 "fir_active_bank", "pd_active_page", "pd_bypass",
                 "adc_overflow", "adc_underflow")


class Transport:
    """ts input, register access and status output wired as at the top level."""

    def __init__(self, fir_taps=8):
        self.ts_input = TsInput()
        self.reg_access = RegAccess(fir_taps)
        self.status_output = StatusOutput()

    def reset(self):
        self.ts_input.reset()
        self.reg_access.reset()
        self.status_output.reset()

    def outputs(self, reset_n=1):
        out = {}
        out.update(self.ts_input.outputs(reset_n))
        out.update(self.reg_access.outputs())
        out.update(self.status_output.outputs())
        return out

    def step(self, inputs):
        """One cycle: returns the outputs seen during it, then applies the edge.

        inputs holds reset_n, the ts_in_* and frame timing signals, status_ready,
        solver_count_increment, fir_tap_read_data and the STATUS_INPUTS.
        """
        if not inputs["reset_n"]:
            self.reset()
            return self.outputs(0)
        out = self.outputs(1)
        status = {name: inputs[name] for name in STATUS_INPUTS}
        increments = {
            "solve_count": inputs["solver_count_increment"],
            "count_null_slots": out["count_null_slots_increment"],
            "count_discarded": out["count_discarded_increment"],
            "count_truncated": out["count_truncated_increment"],
            "count_dropped_responses": out["count_dropped_responses_increment"],
            "count_register_packets": out["count_register_packets_increment"],
        }
        self.reg_access.clock(out["command_valid"], out["command_opcode"],
                              out["command_register"], out["command_data"],
                              increments, status, inputs["fir_tap_read_data"])
        self.status_output.clock(out["response_valid"], out["response_data"],
                                 inputs["status_ready"])
        self.ts_input.clock(inputs["ts_in_data"], inputs["ts_in_start"], inputs["ts_in_valid"],
                            inputs["phase"], inputs["byte_strobe"], inputs["byte_index"],
                            inputs["field_start"])
        return out


def register_packet(commands):
    """The 188 bytes of a register packet holding up to 26 commands.

    Each command is (opcode, register, data). Unused command places are no-ops.
    """
    packet = [0x47, 0x1F, 0xF0, 0x10]
    for opcode, register, data in list(commands) + [(OPCODE_NONE, 0, 0)] * (26 - len(commands)):
        packet += [opcode, register >> 8, register & 0xFF]
        packet += [(data >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    packet += [0xFF, 0xFF]
    return packet
