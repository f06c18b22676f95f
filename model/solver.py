import numpy as np

LINEAR = 0
NONLINEAR = 1

OPERAND_MAX = (1 << 17) - 1
OPERAND_MIN = -(1 << 17)
ENTRY_BITS = 40
LAG_RANGE = 4
CAPTURE_LENGTH = 512
SQRT_ITERATIONS = 4
RECIPROCAL_ITERATIONS = 3
NONLINEAR_TAPS = 4
NONLINEAR_ORDERS = 4
TABLE_BINS = 64
RESAMPLE_REACH = 2
FRACTION_ONE = 1 << 15
FRACTION_DENOMINATOR_MIN = 1 << 15
REFERENCE_UNITY = 1 << 14

# the predistorter output, which the nonlinear problem captures, follows the FIR output by 12 cycles
NONLINEAR_CAPTURE_ADVANCE = 3

# quartic lagrange interpolator, nodes -2..2, as farrow polynomials in the fraction, Q2.15, powers 0..4
RESAMPLE_POLYNOMIALS = (
    (0, 2731, -1365, -2731, 1365),
    (0, -21845, 21845, 5461, -5461),
    (32768, 0, -40960, 0, 8192),
    (0, 21845, 21845, -5461, -5461),
    (0, -2731, -1365, 2731, 1365),
)

FLAG_POWER = 1 << 0
FLAG_CORRELATION = 1 << 1
FLAG_PIVOT = 1 << 2
FLAG_REFERENCE = 1 << 3
FLAG_ENERGY = 1 << 4
FLAG_CAPTURE = 1 << 5


class Config:
    def __init__(self, **values):
        self.fir_taps = 8
        self.loop_delay = 16
        self.feedback_power_min = 1 << 20
        self.correlation_min = 1 << 16
        self.pivot_min_linear = 1 << 20
        self.pivot_min_nonlinear = 1 << 20
        self.diagonal_load = 1 << 22
        self.reference_min = 8192
        self.reference_max = 24576
        self.energy_max = 1 << 30
        self.fir_swap_enable = 1
        self.pd_swap_enable = 1
        for name, value in values.items():
            setattr(self, name, value)


class Refused(Exception):
    def __init__(self, flags):
        Exception.__init__(self, flags)
        self.flags = flags


# arithmetic primitives

def wrap40(value):
    value &= (1 << ENTRY_BITS) - 1
    if value >> (ENTRY_BITS - 1):
        value -= 1 << ENTRY_BITS
    return value


def saturate18(value):
    return max(OPERAND_MIN, min(OPERAND_MAX, value))


def saturate16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    return ((value << 1 >> shift) + 1) >> 1


def extract_fixed(value, shift):
    shift = max(0, min(63, shift))
    return (saturate18(round_shift(value[0], shift)), saturate18(round_shift(value[1], shift)))


def leading_position(value):
    ones_i = value[0] if value[0] >= 0 else ~value[0]
    ones_q = value[1] if value[1] >= 0 else ~value[1]
    return (ones_i | ones_q).bit_length() - 1


def extract_normal(value, shift_min=0, even=False):
    shift = max(leading_position(value) - 15, shift_min, 0)
    if even and shift & 1:
        shift += 1
    return extract_fixed(value, shift), shift


def multiply(a, b, conjugate=False):
    if conjugate:
        return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def mac(a, b, base=(0, 0), conjugate=False, subtract=False, shift=0):
    product = multiply(a, b, conjugate)
    shifted = (wrap40(product[0] << shift), wrap40(product[1] << shift))
    if subtract:
        return (wrap40(base[0] - shifted[0]), wrap40(base[1] - shifted[1]))
    return (wrap40(base[0] + shifted[0]), wrap40(base[1] + shifted[1]))


def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    large = max(a, b)
    small = min(a, b)
    return min(32767, large + (small >> 2) + (small >> 3))


def magnitude_wide(value):
    a = value[0] if value[0] >= 0 else ~value[0]
    b = value[1] if value[1] >= 0 else ~value[1]
    large = max(a, b)
    small = min(a, b)
    return large + (small >> 2) + (small >> 3)


def pack_word(i, q):
    return ((i & 0xffff) << 16) | (q & 0xffff)


def problem_shape(problem, config):
    if problem == LINEAR:
        return config.fir_taps, config.fir_taps, 2
    return NONLINEAR_TAPS * NONLINEAR_ORDERS, NONLINEAR_TAPS, 1


def window_offset(problem, loop_delay):
    if problem == NONLINEAR:
        return (loop_delay - NONLINEAR_CAPTURE_ADVANCE) & 0x1ff
    return loop_delay & 0x1ff


# solve steps

def feedback_power(feedback):
    total = 0
    for sample in feedback:
        total += sample[0] * sample[0] + sample[1] * sample[1]
    return wrap40(total)


def lag_metrics(transmitted, feedback):
    metrics = []
    for lag in range(-LAG_RANGE, LAG_RANGE + 1):
        total_i = 0
        total_q = 0
        for index in range(LAG_RANGE, CAPTURE_LENGTH - LAG_RANGE):
            product = multiply(transmitted[index], feedback[index + lag], conjugate=True)
            total_i += product[0]
            total_q += product[1]
        metrics.append(magnitude_wide((wrap40(total_i), wrap40(total_q))))
    return metrics


def lag_search(transmitted, feedback):
    return peak_lag(lag_metrics(transmitted, feedback))


def peak_lag(metrics):
    best = 0
    for index, metric in enumerate(metrics):
        if metric > metrics[best]:
            best = index
    return best - LAG_RANGE, metrics[best]


def fraction_sums(transmitted, feedback):
    sums = []
    for lag in range(-1, 2):
        total_i = 0
        total_q = 0
        for index in range(LAG_RANGE, CAPTURE_LENGTH - LAG_RANGE):
            product = multiply(transmitted[index], feedback[index + lag], conjugate=True)
            total_i += product[0]
            total_q += product[1]
        sums.append((wrap40(total_i), wrap40(total_q)))
    return sums


def fraction_terms(sums):
    """Numerator and denominator of the parabola's vertex through Re(S(k) conj S(0)) at k = -1, 0, +1."""
    peak, shift = extract_normal(sums[1])
    before = extract_fixed(sums[0], shift)
    after = extract_fixed(sums[2], shift)
    numerator = mac(after, peak, conjugate=True)
    numerator = mac(before, peak, base=numerator, conjugate=True, subtract=True)[0]
    denominator = mac(peak, peak, conjugate=True, shift=2)
    denominator = mac(before, peak, base=denominator, conjugate=True, subtract=True, shift=1)
    denominator = mac(after, peak, base=denominator, conjugate=True, subtract=True, shift=1)[0]
    return numerator, denominator


def fractional_lag(sums):
    """Peak offset in Q0.15 samples."""
    numerator, denominator = fraction_terms(sums)
    if denominator < FRACTION_DENOMINATOR_MIN:
        return 0
    mantissa, shift = extract_normal((denominator, 0))
    inverse = reciprocal(mantissa[0])
    scaled = extract_fixed((numerator, 0), shift)
    fraction = extract_fixed(mac(scaled, (inverse, 0)), 16)[0]
    return max(-FRACTION_ONE + 1, min(FRACTION_ONE - 1, fraction))


def resampler_taps(fraction):
    taps = []
    for polynomial in RESAMPLE_POLYNOMIALS:
        value = (polynomial[4], 0)
        for power in range(3, -1, -1):
            value = extract_fixed(mac(value, (fraction, 0), base=(polynomial[power] << 15, 0)), 15)
        taps.append(value[0])
    return taps


def resample(feedback, index, taps):
    total = (0, 0)
    for offset, tap in enumerate(taps):
        total = mac(feedback[index + offset - RESAMPLE_REACH], (tap, 0), base=total)
    value = extract_fixed(total, 15)
    return (max(-4096, min(4095, value[0])), max(-4096, min(4095, value[1])))


def nonlinear_basis(sample):
    level = magnitude(sample[0] << 4, sample[1] << 4)
    basis = [(sample[0] << 3, sample[1] << 3)]
    for _ in range(1, NONLINEAR_ORDERS):
        basis.append(extract_fixed(mac(basis[-1], (level, 0)), 15))
    return basis


def build_rows(problem, config, transmitted, feedback, taps):
    _, depth, lookahead = problem_shape(problem, config)
    rows = []
    history = []
    for row in range(RESAMPLE_REACH, CAPTURE_LENGTH - RESAMPLE_REACH):
        sample = resample(feedback, row, taps)
        if problem == LINEAR:
            history.insert(0, [sample])
        else:
            history.insert(0, nonlinear_basis(sample))
        del history[depth:]
        if len(history) < depth:
            continue
        phi = [value for group in history for value in group]
        target = transmitted[row - lookahead]
        phi.append((target[0] >> 1, target[1] >> 1))
        rows.append(phi)
    return np.array(rows, dtype=np.int64)


def build_matrix(problem, config, transmitted, feedback, taps):
    rows = build_rows(problem, config, transmitted, feedback, taps)
    real = rows[:, :, 0]
    imag = rows[:, :, 1]
    gram_i = real.T @ real + imag.T @ imag
    gram_q = real.T @ imag - imag.T @ real
    size = rows.shape[1]
    matrix = {}
    for i in range(size):
        for j in range(i, size):
            matrix[(i, j)] = (wrap40(int(gram_i[i, j])), wrap40(int(gram_q[i, j])))
    return matrix, size


def inverse_sqrt(mantissa):
    root = 81920 - ((3 * mantissa) >> 2)
    for _ in range(SQRT_ITERATIONS):
        half = extract_fixed(mac((mantissa, 0), (root, 0)), 15)
        error = extract_fixed(mac(half, (root, 0), base=(3 << 31, 0), subtract=True), 16)
        root = extract_fixed(mac((root, 0), error), 16)[0]
    return root


def reciprocal(mantissa):
    inverse = 98304 - mantissa
    for _ in range(RECIPROCAL_ITERATIONS):
        error = extract_fixed(mac((mantissa, 0), (inverse, 0), base=(1 << 32, 0), subtract=True), 15)
        inverse = extract_fixed(mac((inverse, 0), error), 16)[0]
    return inverse


def equilibrate(matrix, size, config):
    scale = []
    for i in range(size):
        diagonal = matrix[(i, i)]
        if diagonal[0] < (1 << 14):
            raise Refused(FLAG_PIVOT)
        mantissa, shift = extract_normal((diagonal[0], 0), even=True)
        root = inverse_sqrt(mantissa[0])
        scale.append((root, 8 + shift // 2))
        if i == size - 1:
            gain = extract_fixed(mac(mantissa, (root, 0)), 15)[0]
    for i in range(size):
        for j in range(i, size):
            if i == j:
                matrix[(i, j)] = (wrap40((1 << 32) + config.diagonal_load), 0)
                continue
            value = extract_fixed(matrix[(i, j)], scale[i][1] + scale[j][1] - 16)
            value = extract_fixed(mac(value, (scale[i][0], 0)), 15)
            matrix[(i, j)] = mac(value, (scale[j][0], 0), shift=1)
    return scale, gain


def factor(matrix, size, pivot_min):
    unknowns = size - 1
    inverse = []
    for k in range(unknowns):
        cache = []
        for l in range(k):
            weight = extract_fixed(matrix[(l, k)], 16)
            root, shift = inverse[l]
            value, value_shift = extract_normal(mac(weight, (root, 0)), max(shift - 1, 0))
            cache.append((value, value_shift - shift + 1))
        for j in range(k, size):
            total = matrix[(k, j)]
            for l in range(k):
                weight = extract_fixed(matrix[(l, j)], 16)
                total = mac(cache[l][0], weight, base=total, conjugate=True, subtract=True, shift=cache[l][1])
            matrix[(k, j)] = total
            if j == k:
                if total[0] < pivot_min or total[0] < (1 << 15):
                    raise Refused(FLAG_PIVOT)
                mantissa, shift = extract_normal((total[0], 0))
                inverse.append((reciprocal(mantissa[0]), shift))
    return inverse


def substitute(matrix, size, inverse):
    unknowns = size - 1
    for k in range(unknowns - 1, -1, -1):
        total = matrix[(k, unknowns)]
        for j in range(k + 1, unknowns):
            weight = extract_fixed(matrix[(k, j)], 16)
            value, shift = extract_normal(matrix[(j, unknowns)], 16)
            total = mac(weight, value, base=total, subtract=True, shift=shift - 16)
        root, root_shift = inverse[k]
        value, shift = extract_normal(total, max(root_shift - 1, 0))
        matrix[(k, unknowns)] = mac(value, (root, 0), shift=shift - root_shift + 1)


def scale_solution(problem, matrix, size, scale, gain):
    unknowns = size - 1
    target_exponent = scale[unknowns][1]
    offset = 52 if problem == LINEAR else 49
    words = []
    for k in range(unknowns):
        root, exponent = scale[k]
        value, value_shift = extract_normal(matrix[(k, unknowns)])
        product, product_shift = extract_normal(mac(value, (root, 0)))
        total = mac(product, (gain, 0))
        shift = offset - value_shift - product_shift - target_exponent + exponent
        words.append(extract_fixed(total, shift))
    return words


def table_words(coefficients):
    words = []
    for tap in range(NONLINEAR_TAPS):
        for bin_index in range(TABLE_BINS):
            level = 512 * bin_index + 256
            value = coefficients[NONLINEAR_ORDERS * tap + NONLINEAR_ORDERS - 1]
            for order in range(NONLINEAR_ORDERS - 2, -1, -1):
                total = mac(coefficients[NONLINEAR_ORDERS * tap + order], (32768, 0))
                total = mac(value, (level, 0), base=total)
                value = extract_fixed(total, 15)
            words.append((saturate16(value[0]), saturate16(value[1])))
    return words


def output_words(problem, coefficients):
    if problem == LINEAR:
        return [(saturate16(value[0]), saturate16(value[1])) for value in coefficients]
    return table_words(coefficients)


def reference_level(problem, words):
    """Small-signal gain of a result at band centre, as the magnitude estimate of the sum of the words that set it."""
    if problem == LINEAR:
        gain_words = words
    else:
        gain_words = words[::TABLE_BINS]
    total_i = sum(word[0] for word in gain_words)
    total_q = sum(word[1] for word in gain_words)
    return magnitude(saturate16(total_i), saturate16(total_q))


def result_flags(problem, words, level, config):
    energy = (0, 0)
    for word in words:
        energy = mac(word, word, base=energy, conjugate=True)
    total = energy[0] if problem == LINEAR else energy[0] >> 6
    flags = 0
    if level < config.reference_min or level > config.reference_max:
        flags |= FLAG_REFERENCE
    if total > config.energy_max:
        flags |= FLAG_ENERGY
    return flags


def headroom_scale(coefficients, level):
    """Every coefficient times 2^14 / level, so that a result above 1.0 is written at a level of 1.0."""
    inverse = reciprocal(level << 1)
    return [extract_fixed(mac(value, (inverse, 0)), 16) for value in coefficients]


# whole solve

def solve(problem, config, capture, events, state=None):
    if state is None:
        state = {}
    try:
        base = window_offset(problem, config.loop_delay)
        events.append(("capture", problem, base))
        transmitted, feedback, bad = capture(problem, base)
        if bad:
            raise Refused(FLAG_CAPTURE)
        if feedback_power(feedback) < config.feedback_power_min:
            raise Refused(FLAG_POWER)
        lag, metric = lag_search(transmitted, feedback)
        # the fraction is cleared with every new lag, so the two always come from one solve
        state["lag"] = lag
        state["fraction"] = 0
        if metric < (config.correlation_min << 8):
            raise Refused(FLAG_CORRELATION)
        offset = (base + lag) & 0x1ff
        events.append(("capture", problem, offset))
        transmitted, feedback, bad = capture(problem, offset)
        if bad:
            raise Refused(FLAG_CAPTURE)
        fraction = fractional_lag(fraction_sums(transmitted, feedback))
        state["fraction"] = fraction
        taps = resampler_taps(fraction)
        matrix, size = build_matrix(problem, config, transmitted, feedback, taps)
        scale, gain = equilibrate(matrix, size, config)
        pivot_min = config.pivot_min_linear if problem == LINEAR else config.pivot_min_nonlinear
        inverse = factor(matrix, size, pivot_min)
        substitute(matrix, size, inverse)
        coefficients = scale_solution(problem, matrix, size, scale, gain)
        state["coefficients"] = coefficients
        words = output_words(problem, coefficients)
        state["words"] = words
        level = reference_level(problem, words)
        state["level"] = level
        flags = result_flags(problem, words, level, config)
        if flags:
            raise Refused(flags)
        if level > REFERENCE_UNITY:
            coefficients = headroom_scale(coefficients, level)
            state["coefficients"] = coefficients
            words = output_words(problem, coefficients)
            state["words"] = words
    except Refused as refusal:
        events.append(("flags", refusal.flags))
        return False
    for index, word in enumerate(words):
        if problem == LINEAR:
            events.append(("fir", index, pack_word(*word)))
        else:
            events.append(("pd", index, pack_word(*word)))
    if problem == LINEAR and config.fir_swap_enable:
        events.append(("fir_swap",))
    if problem == NONLINEAR and config.pd_swap_enable:
        events.append(("pd_swap",))
    return True
