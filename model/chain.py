"""The whole block from reset release, composed from the unit models."""

import numpy as np

import coding
import coefficients
import correction
import frame
import shaping
import solver
import transport

# lane timing, from the unit latencies
SYMBOL_CYCLES = frame.PHASES
RRC_OUTPUT_CYCLE = shaping.SYNC_INSERT_PHASE + shaping.RRC_FIRST_SAMPLE_DELAY
INTERPOLATOR_INPUT_CYCLE = RRC_OUTPUT_CYCLE + correction.FIR_LATENCY + correction.PREDISTORTER_LATENCY
FIRST_OUTPUT_CYCLE = INTERPOLATOR_INPUT_CYCLE + shaping.INTERPOLATOR_FIRST_DELAY
DAC_CLOCK_FIRST_HIGH = 0
HALFBAND_CENTRE_INPUTS = 7
FIR_TAPS = 6

# CONTROL bit 4 of engineering change 1, which reaches the negation through one copy register beside the filter
INVERT_COPY_CYCLES = 1

# the solver idle and the converters quiet, as in every run that compares ports cycle by cycle
NO_SOLVER = {
    "solver_busy": 0,
    "solver_problem": 0,
    "solver_flag_set": 0,
    "solver_lag": 0,
    "solver_fraction": 0,
    "solver_count_increment": 0,
    "adc_overflow": 0,
    "adc_underflow": 0,
}


class Epoch:
    """Stimulus of the time between two core resets.

    ts holds (not_before, start, data) in the order offered, stalls holds
    [first, last) cycle ranges with status_ready low, and reset gives the
    core reset that ends the epoch as (offset_ps, hold_cycles), or None for
    the end of the run.
    """

    def __init__(self, cycles, ts, stalls=(), reset=None):
        self.cycles = cycles
        self.ts = list(ts)
        self.stalls = list(stalls)
        self.reset = reset

    def status_ready(self):
        ready = np.ones(self.cycles, dtype=np.int64)
        for first, last in self.stalls:
            ready[max(first, 0):min(last, self.cycles)] = 0
        return ready


def run_transport(epoch):
    """Ports of the transport side for every cycle of an epoch, and the slot payloads.

    Returns (ports, slots): ports is a dict of arrays, slots a list of
    (field_start, payload bytes) per data segment slot opened. Besides the
    ports, spectral_invert holds the register bit and ts_taken the number of
    the ts entry transferred in each cycle, or -1.
    """
    model = transport.Transport(FIR_TAPS)
    fir = correction.LinearFir(FIR_TAPS)
    ready = epoch.status_ready()
    names = ("ts_in_ready", "status_valid", "status_start", "status_data", "spectral_invert")
    ports = {name: np.zeros(epoch.cycles, dtype=np.int64) for name in names}
    ports["ts_taken"] = np.full(epoch.cycles, -1, dtype=np.int64)
    slots = []
    position = 0
    inputs = dict(NO_SOLVER)
    inputs["reset_n"] = 1

    for cycle in range(epoch.cycles):
        state = frame.frame_state(cycle)
        offered = position < len(epoch.ts) and epoch.ts[position][0] <= cycle
        _, start, data = epoch.ts[position] if offered else (0, 0, 0)
        inputs.update(state._asdict())
        inputs["ts_in_valid"] = int(offered)
        inputs["ts_in_start"] = start if offered else 0
        inputs["ts_in_data"] = data if offered else 0
        inputs["status_ready"] = int(ready[cycle])
        # the FIR only matters here for its bank and taps, which restore swaps at a sample boundary
        sample = cycle >= RRC_OUTPUT_CYCLE and (cycle - RRC_OUTPUT_CYCLE) % 4 == 0
        fir_out = fir.step(in_valid=int(sample), restore_request=model.reg_access.restore_request,
                           tap_read_index=model.reg_access.fir_tap_read_index)
        inputs["fir_active_bank"] = fir_out["active_bank"]
        inputs["pd_active_page"] = 0
        inputs["pd_bypass"] = 1
        inputs["fir_tap_read_data"] = fir_out["tap_read_data"]

        out = model.step(inputs)
        for name in names:
            ports[name][cycle] = out[name]
        if offered and out["ts_in_ready"]:
            ports["ts_taken"][cycle] = position
            position += 1
        if out["out_valid"]:
            if out["out_index"] == 0:
                slots.append((out["out_field_start"], []))
            if slots:
                slots[-1][1].append(out["out_data"])
    return ports, slots


def field_payloads(slots, fields):
    """Payloads of every data segment of `fields` fields, null packets where the epoch ended."""
    null = [transport.null_byte(index) for index in range(coding.PAYLOAD_BYTES)]
    payloads = [list(null) for _ in range(fields * frame.DATA_SEGMENTS)]
    for number, (_, payload) in enumerate(slots[:len(payloads)]):
        payloads[number] = (payload + null)[:coding.PAYLOAD_BYTES]
    return payloads


def data_codes(payloads, fields):
    """Trellis codes of every data segment, fields in order."""
    chain = coding.CodingChain()
    segments = []
    for field in range(fields):
        first = field * frame.DATA_SEGMENTS
        segments += chain.field(payloads[first:first + frame.DATA_SEGMENTS])
    return segments



def lane_cycle(output_cycle):
    """Cycle of the I word of an interpolator output valid in output_cycle.

    The output is held at the next edge, and the I word leaves at the first
    edge after that at which dac_clk is low, so it is launched into a cycle
    whose falling edge raises dac_clk.
    """
    cycle = output_cycle + 2
    if (cycle - DAC_CLOCK_FIRST_HIGH) % 2:
        cycle += 1
    return cycle


def symbol_codes(segments, symbols):
    """Code of every symbol slot from reset, sync symbols included."""
    sync = shaping.SyncInsert()
    codes = []
    for count in range(symbols):
        field, segment, symbol = frame.position(count)
        trellis_code = None
        if segment != 0 and symbol >= frame.SYNC_SYMBOLS:
            number = field * frame.DATA_SEGMENTS + segment - 1
            trellis_code = segments[number][symbol - frame.SYNC_SYMBOLS]
        codes.append(sync.slot(segment, symbol, field & 1, trellis_code))
    return codes


def inversion_schedule(register):
    """Sample indices at which the Q negation turns on or off, from spectral_invert as seen in each cycle.

    Sample n enters the FIR in cycle RRC_OUTPUT_CYCLE + 4n and is negated when
    the copy register holds 1 in that cycle, which is the register's value
    INVERT_COPY_CYCLES earlier.
    """
    schedule = []
    state = 0
    sample = 0
    while RRC_OUTPUT_CYCLE + 4 * sample - INVERT_COPY_CYCLES < len(register):
        cycle = RRC_OUTPUT_CYCLE + 4 * sample - INVERT_COPY_CYCLES
        value = int(register[cycle]) if cycle >= 0 else 0
        if value != state:
            schedule.append(sample)
            state = value
        sample += 1
    return schedule


def spectral_invert(samples, schedule=()):
    """Q negated from each even-numbered entry of schedule up to the entry after it (sample indices)."""
    if any(later <= earlier for earlier, later in zip(schedule, schedule[1:])):
        raise ValueError(f"inversion schedule not increasing: {schedule}")
    inverted = list(samples)
    edges = list(schedule) + [len(inverted)]
    for first, last in zip(edges[0::2], edges[1::2]):
        for n in range(first, min(last, len(inverted))):
            inverted[n] = (inverted[n][0], -inverted[n][1])
    return inverted


def uncorrected_samples(codes, schedule=()):
    """Predistorter output samples with the reset coefficients: FIR impulse at tap 2, predistorter bypass.

    The Q negation of spectral_invert follows the filter by the schedule of inversion_schedule.
    """
    values = [shaping.symbol_value(code) for code in codes]
    shaped = spectral_invert(shaping.rrc_filter(values), schedule)
    delay = correction.FIR_REFERENCE_TAP + correction.PREDISTORTER_REFERENCE_TAP
    return [(0, 0)] * delay + shaped[:len(shaped) - delay]


def lane_words(samples, cycles):
    """dac_data and dac_clk of every cycle, from the predistorter output samples.

    dac_clk is the level in the second half of a cycle: 1 in a cycle that
    carries an I word, since dac_clk rises at its falling edge.
    """
    words = shaping.dac_words(shaping.interpolate(samples))
    data = np.zeros(cycles, dtype=np.int64)
    clock = np.zeros(cycles, dtype=np.int64)
    first = lane_cycle(FIRST_OUTPUT_CYCLE)
    count = min(len(words), max(cycles - first, 0))
    data[first:first + count] = np.array(words[:count], dtype=np.int64) & 0x3FFF
    clock[DAC_CLOCK_FIRST_HIGH::2] = 1
    return data, clock


def main_response_cycle(sample):
    """Cycle of the I word in which rrc sample `sample` leaves with the reset coefficients.

    It is predistorter sample `sample` + 3, which the interpolator repeats as
    the second output of the input 7 samples later.
    """
    delay = correction.FIR_REFERENCE_TAP + correction.PREDISTORTER_REFERENCE_TAP
    output = 2 * (sample + delay + HALFBAND_CENTRE_INPUTS) + 1
    return lane_cycle(FIRST_OUTPUT_CYCLE + 2 * output)


def latency_cycles():
    """trellis_valid of an even symbol (phase 0 of its slot) to the I word of its main response.

    Symbol 0 sits at rrc sample 0, so its main response is rrc sample `centre`.
    """
    centre = len(coefficients.RRC_COEFFICIENTS) // 2
    return main_response_cycle(centre)



def broadcast(epoch_slots, cycles, schedule=()):
    """dac_data and dac_clk of an epoch from the slot payloads that the transport read out."""
    symbols = cycles // SYMBOL_CYCLES + 64
    fields = symbols // (frame.SEGMENTS * frame.SYMBOLS) + 1
    payloads = field_payloads(epoch_slots, fields)
    segments = data_codes(payloads, fields)
    codes = symbol_codes(segments, symbols)
    return lane_words(uncorrected_samples(codes, schedule), cycles)


# closed loop through the amplifier model of the testbench (sample level)

CORE_PERIOD_NS = 11.614
ADC_PERIOD_NS = 46.458
DAC_FULL_SCALE = 8192.0


class Amplifier:
    """The bench's amplifier: a delay that is not a whole number of samples, a one-sample echo, third-order compression."""

    def __init__(self, delay_ns=168.0, echo=0.1, compression=0.1, adc_gain=0.25,
                 noise_lsb=0.0, live=True, seed=5):
        self.delay_ns = delay_ns
        self.echo = echo
        self.compression = compression
        self.adc_gain = adc_gain
        self.noise_lsb = noise_lsb
        self.live = live
        self.random = np.random.default_rng(seed)

    def feedback(self, times, samples, adc_times, ideal, shifts):
        """ADC words at adc_times, and the ideal samples through the same delay plus each of the shifts."""
        def analog(values, when):
            return np.interp(when, times, values.real) + 1j * np.interp(when, times, values.imag)
        when = adc_times - self.delay_ns
        drive = analog(samples, when) + self.echo * analog(samples, when - ADC_PERIOD_NS)
        level = np.abs(drive) ** 2 / DAC_FULL_SCALE ** 2
        out = drive * (1.0 - self.compression * level) * self.adc_gain
        if not self.live:
            out = self.noise_lsb * (self.random.standard_normal(len(when)) + 1j * self.random.standard_normal(len(when)))
        words = np.clip(np.round(out.real), -2048, 2047) + 1j * np.clip(np.round(out.imag), -2048, 2047)
        wanted = [analog(ideal, when - shift) for shift in shifts]
        return words, wanted


# the correction may settle on another fractional delay, so the residual takes the best of these
SHIFTS_NS = [ADC_PERIOD_NS * step / 32.0 for step in range(-48, 49)]


def residual_db(feedback, wanted):
    """Error of the feedback against the best scaled and shifted copy of the uncorrected stream."""
    best = 0.0
    for copy in wanted:
        cross = np.vdot(copy, feedback)
        best = max(best, abs(cross) ** 2 / (np.vdot(feedback, feedback).real * np.vdot(copy, copy).real))
    return 10.0 * np.log10(max(1.0 - best, 1e-12))


# solver registers 0x0005..0x000D for the runs with a live feedback path
ADAPTATION_SETTINGS = (
    ("loop_delay", 20),
    ("feedback_power_min", 1 << 20),
    ("correlation_min", 1 << 16),
    ("pivot_min_linear", 1 << 20),
    ("pivot_min_nonlinear", 1 << 20),
    ("diagonal_load", 1 << 22),
    ("reference_min", 4096),
    ("reference_max", 24576),
    ("energy_max", 1 << 30),
)


def adaptation_config():
    return solver.Config(fir_taps=FIR_TAPS, **dict(ADAPTATION_SETTINGS))


# A solve of either problem that is due before the settle point waits there for its first capture. exc_solver's
# copy of first_pass_done rises three cycles after the interleaver takes the last byte of its first pass (row,
# first_pass_done and the copy each add one), and the settle point follows it by SETTLE_WAIT_CYCLES.
FIRST_PASS_BYTES = coding.BRANCH_CELLS * (coding.BRANCHES - 1) * coding.BRANCHES
TS_INPUT_LATENCY = 7
SETTLE_WAIT_CYCLES = 1024


def settle_cycle():
    """First cycle after a core reset in which a waiting solve goes on to its capture."""
    segment, index = divmod(FIRST_PASS_BYTES - 1, coding.SEGMENT_BYTES)
    strobe = frame.byte_strobe_cycle(0, segment + 1, index)
    last_byte = strobe + TS_INPUT_LATENCY + coding.RANDOMIZER_LATENCY + coding.RS_ENCODER_LATENCY
    return last_byte + 3 + SETTLE_WAIT_CYCLES


def settle_sample():
    """ClosedLoop position of the first capture of a solve that waited for the settle point.

    The sequencer leaves its wait at the end of the settle cycle, raises capture_start one cycle later, and the
    capture unit runs from the cycle after that. It takes either stream in the cycle in which FIR output sample
    n leaves, RRC_OUTPUT_CYCLE + FIR_LATENCY + 4 n. A linear window stores FIR output n first, and a nonlinear
    window the predistorter output of the same cycle, which carries FIR output n - 3, as ClosedLoop.run gives
    both for position n.
    """
    first_take = settle_cycle() + 3
    return -(-(first_take - RRC_OUTPUT_CYCLE - correction.FIR_LATENCY) // 4)


# adc samples between a feedback word's edge and its read, set so that the first linear solve of the
# model finds the lag and tap shape that the RTL bench run finds
FEEDBACK_SAMPLES = 9.55


class ClosedLoop:
    """Transmit path with the current coefficients, the amplifier and the feedback, for solver.solve."""

    def __init__(self, shaped, amplifier, config, fifo_samples=FEEDBACK_SAMPLES, drift_ppm=0.0):
        self.shaped = shaped
        self.amplifier = amplifier
        self.config = config
        self.fir_taps = correction.fir_impulse(FIR_TAPS)
        self.table = None
        self.fifo_samples = fifo_samples
        self.drift_ppm = drift_ppm
        self.position = 0

    def transmit(self, first, count):
        """FIR and predistorter outputs of samples first .. first+count-1."""
        fir_out = []
        history = [(0, 0)] * len(self.fir_taps)
        for n in range(first - len(self.fir_taps), first + count):
            history = [self.shaped[n]] + history[:-1]
            fir_out.append(correction.fir_sample(history, self.fir_taps))
        pd_out = []
        for n in range(len(self.fir_taps), len(fir_out)):
            window = [fir_out[n - m] for m in range(correction.MEMORY_TAPS)]
            if self.table is None:
                pd_out.append(window[correction.PREDISTORTER_REFERENCE_TAP])
                continue
            gains = [self.table[(m << 6) | correction.magnitude_bin(*window[m])] for m in range(correction.MEMORY_TAPS)]
            pd_out.append(correction.predistorter_sample(window, gains))
        return fir_out[len(self.fir_taps):], pd_out

    def run(self, first, count):
        """(fir, pd, feedback, wanted), each sample s as the capture unit sees it in one cycle.

        The predistorter gives y(n) 8 cycles after x(n) enters it, so pd sample s is y(first + s - 2).
        """
        fir_out, pd_out = self.transmit(first - 64, count + 128)
        delay = correction.FIR_REFERENCE_TAP + correction.PREDISTORTER_REFERENCE_TAP
        ideal = self.shaped[first - 64 - delay:first - 64 - delay + count + 128]
        dac = np.array(shaping.interpolate(pd_out), dtype=float)
        ideal_dac = np.array(shaping.interpolate(ideal), dtype=float)
        times = (np.arange(len(dac)) * 2 + 1.5) * CORE_PERIOD_NS
        samples = dac[:, 0] + 1j * dac[:, 1]
        ideal_samples = ideal_dac[:, 0] + 1j * ideal_dac[:, 1]
        adc_times = times[0] + 64 * 4 * CORE_PERIOD_NS + np.arange(count) * 4 * CORE_PERIOD_NS
        # a slow adc samples ever later; whole samples of that drift go to the fifo and the lag search
        drift = (1.0e-6 * self.drift_ppm * (first + np.arange(count))) % 1.0
        adc_times -= (self.fifo_samples - drift) * ADC_PERIOD_NS
        words, wanted = self.amplifier.feedback(times, samples, adc_times, ideal_samples, SHIFTS_NS)
        pd_first = 64 - correction.PREDISTORTER_LATENCY // 4
        return fir_out[64:64 + count], pd_out[pd_first:pd_first + count], words, wanted

    def capture(self, problem, offset):
        # held to the settle point, as every solve is
        self.position = max(self.position, settle_sample())
        fir_out, pd_out, words, _ = self.run(self.position, 512 + offset + 16)
        sent = pd_out if problem == solver.NONLINEAR else fir_out
        transmitted = [tuple(int(v) for v in sample) for sample in sent[:512]]
        feedback = [(int(w.real), int(w.imag)) for w in words[offset:offset + 512]]
        return transmitted, feedback, False

    def apply(self, events):
        fir = list(self.fir_taps)
        table = list(self.table) if self.table is not None else [None] * 256
        for event in events:
            if event[0] == "fir":
                fir[event[1]] = correction.unpack(event[2])
            elif event[0] == "pd":
                table[event[1]] = correction.unpack(event[2])
            elif event[0] == "fir_swap":
                self.fir_taps = fir
            elif event[0] == "pd_swap":
                self.table = table

    def residual(self, count=2048):
        _, _, words, wanted = self.run(self.position, count)
        return residual_db(words[64:], [copy[64:] for copy in wanted])


def adaptation(amplifier, config, solves=5, start=120000, spacing=(8000, 8000), shaped=None, drift_ppm=0.0):
    """Alternating solves from the reset coefficients; returns [(problem, accepted, flags, lag, residual dB)].

    spacing gives the samples from a linear and from a nonlinear solve to the next one.
    """
    if shaped is None:
        shaped = rrc_samples(null_codes(start + max(spacing) * (solves + 2)))
    loop = ClosedLoop(shaped, amplifier, config, drift_ppm=drift_ppm)
    loop.position = start
    results = [(None, None, 0, 0, loop.residual())]
    for number in range(solves):
        problem = solver.LINEAR if number % 2 == 0 else solver.NONLINEAR
        events = []
        state = {}
        accepted = solver.solve(problem, config, loop.capture, events, state)
        loop.apply(events)
        flags = sum(event[1] for event in events if event[0] == "flags")
        loop.position += spacing[problem]
        results.append((problem, accepted, flags, state.get("lag"), loop.residual()))
    return results


def null_codes(samples):
    """Symbol codes of a stream of null packets long enough for `samples` rrc samples."""
    symbols = samples // 2 + 64
    fields = symbols // (frame.SEGMENTS * frame.SYMBOLS) + 1
    segments = data_codes(field_payloads([], fields), fields)
    return symbol_codes(segments, symbols)


def rrc_samples(codes):
    """rrc filter output, the linear FIR input."""
    return [(int(i), int(q)) for i, q in shaping.rrc_filter([shaping.symbol_value(code) for code in codes])]
