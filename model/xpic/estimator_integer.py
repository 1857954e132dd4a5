import numpy as np

from . import decision_pass as dp
from . import waveform as wf

K_OF_U = wf.k_of_u(np.arange(wf.USED_BINS))
CONTINUAL = [wf.continual_bins(t) for t in range(2)]

# word formats
Y_BITS = 16
Y_FRAC = dp.Y_FRAC
H_BITS = 18
H_FRAC = 17
CHANNEL_BITS = 16
CHANNEL_FRAC = 15
W_BITS = 17
W_FRAC = dp.W_FRAC
NOISE_BITS = 32
NOISE_FRAC = 34
GAIN_FRAC = dp.GAIN_FRAC
LLR_BITS = 16
ANGLE_BITS = 24

# timing words are 2**-24 turns per bin, so one sample is 2**15, and the loop state keeps eight more bits
TIMING_BITS = 18
TIMING_EXTRA = 8
SAMPLE = 1 << (ANGLE_BITS - 9)
TIMING_GAIN_SHIFT = 2
RATE_GAIN = 1311
RATE_GAIN_SHIFT = 16
RATE_BITS = 24
RESIDUAL_GAIN = int(round(2**ANGLE_BITS / (2 * np.pi)))
MEAN_FRAC = 8
MEAN_BITS = 18
SLOPE_BITS = 14

WEIGHT_FLOOR = 64
RECIP_FRAC = 16
ERROR_TERMS = 2 * 2 * wf.PILOTS_PER_POL
RECIP = [0] + [int(round(2**RECIP_FRAC / n)) for n in range(1, max(WEIGHT_FLOOR, ERROR_TERMS) + 1)]
TWO_THIRDS = int(round(2**16 * 2 / 3))
NOISE_SHIFT = 4
ERROR_BITS = 18
ERROR_SHIFT = RECIP_FRAC - (NOISE_FRAC - 2 * Y_FRAC)
NOISE_INIT = int(round(1e-3 * dp.FD_GAIN**2 * 2**NOISE_FRAC))
# 4g is one half, and the quotient carries one more bit for its rounding
LLR_NUMERATOR = 1 << (-1 + dp.LLR_GAIN_FRAC + NOISE_FRAC + 2 * W_FRAC + 1)

# half the transmit frequency difference in field units is the sum of the steps of d over 2 * 576 * 16 =
# 18,432 times their number, because a step of one unit a symbol is 2**-24 turns in 576 / 28e6 s and a field
# unit is 16 NCO steps of 28e6 / 2**24 Hz
FREQ_DIVISOR = 2 * wf.SYMBOL_SAMPLES * wf.FREQ_LSB_NCO_STEPS

# stored single-polarization weights
SINGLE_BITS = 16
SINGLE_DROP = W_BITS - SINGLE_BITS

CORDIC_STEPS = 20
CORDIC_BITS = 20
ATAN = [int(round(np.arctan(2.0**-i) / (2 * np.pi) * 2**ANGLE_BITS)) for i in range(CORDIC_STEPS)]
PHASE_BITS = 17

SINE_AMPLITUDE = 65535
SINE_STEPS = 4096

MODE_2X2 = 0
MODE_A = 1
MODE_B = 2


def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def rdiv(numerator, denominator):
    """Quotient rounded half up, denominator positive."""
    return (2 * numerator + denominator) // (2 * denominator)


def clip(x, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return min(max(x, low), high)


def bit_length(x):
    return int(abs(int(x))).bit_length()


# phasor table and per-bin rotation

def sine_table():
    """Sine of a quarter turn in SINE_STEPS steps a turn, and the cosine read at the mirrored index."""
    quarter = SINE_STEPS // 4
    sine = np.round(SINE_AMPLITUDE * np.sin(2 * np.pi * np.arange(quarter) / SINE_STEPS)).astype(np.int64)
    cosine = np.concatenate([[SINE_AMPLITUDE], sine[quarter - np.arange(1, quarter)]])
    return cosine, sine


COSINE, SINE = sine_table()


def phasor(angle):
    """17-bit cosine and sine of an angle in 2**-24 turns, rounded to the table step."""
    angle = np.asarray(angle, dtype=np.int64) % (1 << ANGLE_BITS)
    rounded = ((angle + (1 << 11)) % (1 << ANGLE_BITS)) >> 12
    quadrant, index = rounded >> 10, rounded & 1023
    c, s = COSINE[index], SINE[index]
    cosine = np.choose(quadrant, [c, -s, -c, s])
    sine = np.choose(quadrant, [s, c, -s, -c])
    return cosine, sine


def rotate(re, im, timing, phase, bins):
    """Words of the given bins times exp(j 2 pi (phase - timing k) / 2**24), saturated to s16.15.
    Returns the words and the number of saturated values."""
    k = K_OF_U[np.asarray(bins)]
    c, s = phasor(int(phase) - int(timing) * k)
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    out_re = (re * c - im * s + (1 << 15)) >> 16
    out_im = (re * s + im * c + (1 << 15)) >> 16
    low, high = -(1 << (Y_BITS - 1)), (1 << (Y_BITS - 1)) - 1
    over = int(np.count_nonzero((out_re < low) | (out_re > high)) + np.count_nonzero((out_im < low) | (out_im > high)))
    return np.clip(out_re, low, high), np.clip(out_im, low, high), over


# angle of a vector

def vector_angle(x, y):
    """Angle of (x, y) in 2**-24 turns, by CORDIC on a vector scaled to CORDIC_BITS."""
    x, y = int(x), int(y)
    if x == 0 and y == 0:
        return 0
    shift = max(bit_length(x), bit_length(y)) - CORDIC_BITS
    x, y = (x >> shift, y >> shift) if shift > 0 else (x << -shift, y << -shift)
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_STEPS):
        if y > 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
    return angle % (1 << ANGLE_BITS)


# pilots as quarter turns

def pilot_quarter(t, bins, state):
    """Sign and quarter turn of the pilots of t on bins, the pilot value over its 1.5 boost."""
    sign = wf.PILOT_SIGN[t, bins].astype(np.int64)
    quarter = np.where(np.isin(bins, CONTINUAL[t]), state % 4, 0)
    return sign, quarter


def times_conj_quarter(re, im, sign, quarter):
    """(re + j im) times conj(sign j**quarter), exact."""
    re, im = re * sign, im * sign
    out_re = np.choose(quarter, [re, im, -re, -im])
    out_im = np.choose(quarter, [im, -re, -im, re])
    return out_re, out_im


# per-bin mmse weights, shared with the weight engine of the RTL

GRAM_SHIFT = 20
GRAM_WIDTH = 38
GAIN_LIMIT = 15
TABLE_BITS = 7


def reciprocal_table():
    """r0 = 2**33 / m at the middle of each mantissa interval, m from 2**16 to 2**17."""
    step = 1 << (16 - TABLE_BITS)
    return [int(round(2**33 / ((1 << 16) + index * step + step / 2))) for index in range(1 << TABLE_BITS)]


TABLE = reciprocal_table()


def _saturate(x, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return min(max(x, low), high), not (low <= x <= high)


def _saturate_symmetric(x, bits):
    limit = (1 << (bits - 1)) - 1
    return min(max(x, -limit), limit), not (-limit <= x <= limit)


def bin_weights(h, noise, mode, frac=None, bits=None):
    """h is [h00r, h00i, h01r, h01i, h10r, h10i, h11r, h11i] with h[r][t]; returns the
    eight words [w00r, w00i, w01r, w01i, w10r, w10i, w11r, w11i] of w[t][r] and a
    saturation flag. frac and bits default to the record's weight format."""
    frac = W_FRAC if frac is None else frac
    bits = W_BITS if bits is None else bits
    limit = (1 << (H_BITS - 1)) - 1
    n = [max(value, -limit) for value in h]
    h00r, h00i, h01r, h01i, h10r, h10i, h11r, h11i = n
    saturated = False

    # gram
    if mode == MODE_2X2:
        a = h00r * h00r + h00i * h00i + h10r * h10r + h10i * h10i + noise
        d = h01r * h01r + h01i * h01i + h11r * h11r + h11i * h11i + noise
        br = h00r * h01r + h00i * h01i + h10r * h11r + h10i * h11i
        bi = h00r * h01i - h00i * h01r + h10r * h11i - h10i * h11r

        # An all-zero column (the other polarization at a continual pilot) leaves its diagonal term at the
        # noise alone, which the common shift below rounds to a few LSB. The other diagonal term is used in
        # its place, because the weights do not depend on it then.
        if not (h01r or h01i or h11r or h11i):
            d = a
        if not (h00r or h00i or h10r or h10i):
            a = d
    else:
        row = n[0:4] if mode == MODE_A else n[4:8]
        a = sum(x * x for x in row) + noise
        d = br = bi = 0
    # a and d bound every term, so the largest of them sets one shift for all four
    gain = min(max(0, GRAM_WIDTH - 1 - max(a, d).bit_length()), GAIN_LIMIT)
    a, flag_a = _saturate_symmetric(rnd(a << gain, GRAM_SHIFT), H_BITS)
    d, flag_d = _saturate_symmetric(rnd(d << gain, GRAM_SHIFT), H_BITS)
    br, flag_br = _saturate_symmetric(rnd(br << gain, GRAM_SHIFT), H_BITS)
    bi, flag_bi = _saturate_symmetric(rnd(bi << gain, GRAM_SHIFT), H_BITS)
    saturated |= flag_a or flag_d or flag_br or flag_bi
    det = a * d - br * br - bi * bi if mode == MODE_2X2 else a << 16
    det = max(det, 1)

    # reciprocal by table and one newton step
    lz = 36 - det.bit_length()
    m = (det << lz) >> 19
    r0 = TABLE[(m >> (16 - TABLE_BITS)) & ((1 << TABLE_BITS) - 1)]
    e = rnd(m * r0, 17)
    r1 = min(rnd(r0 * ((1 << 17) - e), 16), limit)

    # scaled adjugate
    if mode == MODE_2X2:
        scaled = [_saturate_symmetric(rnd(x * r1, 17), H_BITS) for x in (a, d, br, bi)]
        s_a, s_d, s_br, s_bi = (value for value, _ in scaled)
        saturated |= any(flag for _, flag in scaled)
    else:
        half = rnd((1 << 16) * r1, 17)
        s_a, s_d, s_br, s_bi = (half if mode == MODE_B else 0), (half if mode == MODE_A else 0), 0, 0
    if mode == MODE_A:
        h10r = h10i = h11r = h11i = 0
    if mode == MODE_B:
        h00r = h00i = h01r = h01i = 0

    # weights
    sums = [
        s_d * h00r - s_br * h01r - s_bi * h01i, -s_d * h00i - s_bi * h01r + s_br * h01i,
        s_d * h10r - s_br * h11r - s_bi * h11i, -s_d * h10i - s_bi * h11r + s_br * h11i,
        s_a * h01r - s_br * h00r + s_bi * h00i, -s_a * h01i + s_bi * h00r + s_br * h00i,
        s_a * h11r - s_br * h10r + s_bi * h10i, -s_a * h11i + s_bi * h10r + s_br * h10i,
    ]
    right = 38 - frac - lz - gain
    out = []
    for total in sums:
        if right > 0:
            value = rnd(total, right)
        elif right == 0 or total == 0:
            value = total
        else:
            value = (1 << (bits + 23)) if total > 0 else -(1 << (bits + 23))
        value, flag = _saturate(value, bits)
        saturated |= flag
        out.append(value)
    return out, saturated


def refresh_weights(h, noise):
    """2x2 weights of a bin, the own weights [w00r, w00i, w11r, w11i] of survivors A and B, and whether
    any of them saturated."""
    words, saturated = bin_weights(h, noise, MODE_2X2)
    only_a, saturated_a = bin_weights(h, noise, MODE_A)
    only_b, saturated_b = bin_weights(h, noise, MODE_B)
    return words, only_a[0:2] + only_b[6:8], saturated or saturated_a or saturated_b


def llr_gain(w_row, noise):
    """u16.2 llr_gain = 4 g / N0 with g = 1/8, N0 = noise times the power of the weights of one stream."""
    power = sum(int(x) * int(x) for x in w_row)
    product = noise * power
    if product == 0:
        return (1 << LLR_BITS) - 1
    return min(((LLR_NUMERATOR // product) + 1) >> 1, (1 << LLR_BITS) - 1)


def pilot_update(y_re, y_im, sign, quarter, gain, h_re, h_im, count):
    """One receiver's words on pilot bins of one polarization against its channel words and
    sample counts. Returns the new channel words and counts, the error energy of every bin
    that had a sample before (zero elsewhere) and the number of saturated error and channel words."""
    a_re, a_im = times_conj_quarter(np.asarray(y_re, dtype=np.int64), np.asarray(y_im, dtype=np.int64),
                                    sign, quarter)
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    g_re, g_im = int(gain[0]), int(gain[1])

    # error against the estimate before its update, in s18.15
    e_re = a_re - rnd((h_re * g_re - h_im * g_im) * 3, GAIN_FRAC + 1)
    e_im = a_im - rnd((h_re * g_im + h_im * g_re) * 3, GAIN_FRAC + 1)
    limit = (1 << (ERROR_BITS - 1)) - 1
    over = int(np.count_nonzero(np.abs(e_re) > limit) + np.count_nonzero(np.abs(e_im) > limit))
    e_re, e_im = np.clip(e_re, -limit, limit), np.clip(e_im, -limit, limit)
    energy = np.where(np.asarray(count) > 0, e_re * e_re + e_im * e_im, 0)

    # sample y / (p e^{j tau}), with the pilot boost taken into the gain
    t_re, t_im = rnd(g_re * TWO_THIRDS, 16), rnd(g_im * TWO_THIRDS, 16)
    s_re = rnd(a_re * t_re + a_im * t_im, 2 * Y_FRAC - CHANNEL_FRAC)
    s_im = rnd(a_im * t_re - a_re * t_im, 2 * Y_FRAC - CHANNEL_FRAC)

    # running mean with weight max(1/n, 1/64)
    n = np.minimum(np.asarray(count, dtype=np.int64) + 1, WEIGHT_FLOOR)
    recip = np.array(RECIP, dtype=np.int64)[n]
    limit = (1 << (CHANNEL_BITS - 1)) - 1
    new_re = h_re + rnd((s_re - h_re) * recip, RECIP_FRAC)
    new_im = h_im + rnd((s_im - h_im) * recip, RECIP_FRAC)
    over += int(np.count_nonzero(np.abs(new_re) > limit) + np.count_nonzero(np.abs(new_im) > limit))
    return np.clip(new_re, -limit, limit), np.clip(new_im, -limit, limit), n, energy, over


def noise_update(noise, error_sum, error_count):
    """Noise word after one symbol's error energy, and whether it saturated."""
    if not error_count:
        return noise, False
    mean = rnd(error_sum * RECIP[error_count], ERROR_SHIFT)
    value = noise + ((mean - noise + (1 << (NOISE_SHIFT - 1))) >> NOISE_SHIFT)
    return min(value, (1 << NOISE_BITS) - 1), value >= 1 << NOISE_BITS


def timing_residual(terms, ks):
    """Slope of the continual pilot phases against k, in timing words, from the exact
    correlations c of both polarizations' sets and their bins k. The phase of each pilot is
    taken against the sum of its set, to first order, and each set is weighted by the
    magnitude of its sum. Returns the residual and the names of the saturated steps."""
    saturated = []
    top = max(bit_length(x) for re, im in terms for x in np.concatenate([re, im]))
    shift = max(top - SLOPE_BITS, 0)
    numerator = 0
    denominator = 0
    for (re, im), k in zip(terms, ks):
        re = [rnd(int(x), shift) if shift else int(x) for x in re]
        im = [rnd(int(x), shift) if shift else int(x) for x in im]
        sum_re, sum_im = sum(re), sum(im)
        along = [a * sum_re + b * sum_im for a, b in zip(re, im)]
        across = [b * sum_re - a * sum_im for a, b in zip(re, im)]
        total = sum(along)
        if total <= 0:
            continue
        first = sum(a * kk for a, kk in zip(along, k))
        second = sum(a * kk * kk for a, kk in zip(along, k))
        mean = rdiv(first << MEAN_FRAC, total)
        if clip(mean, MEAN_BITS) != mean:
            saturated.append("mean")
        mean = clip(mean, MEAN_BITS)
        numerator += sum(b * kk for b, kk in zip(across, k))
        denominator += second - rnd(first * mean, MEAN_FRAC)
    if denominator <= 0:
        return 0, saturated
    value = rdiv(numerator * RESIDUAL_GAIN, denominator)
    if clip(value, TIMING_BITS) != value:
        saturated.append("residual")
    return clip(value, TIMING_BITS), saturated


def path_phases(sums, has):
    """Receive-phase difference and transmit phases from the exact correlation sums C[r][t] (zero
    for a lost receiver). Returns both and the vectors whose angles were taken."""
    top = max(bit_length(x) for row in sums for pair in row for x in pair)
    shift = max(top - (PHASE_BITS - 1), 0)
    c = [[tuple(rnd(x, shift) if shift else x for x in pair) for pair in row] for row in sums]
    vectors = []
    difference = 0
    if has[0] and has[1]:
        re = sum(c[0][t][0] * c[1][t][0] + c[0][t][1] * c[1][t][1] for t in range(2))
        im = sum(c[0][t][0] * c[1][t][1] - c[0][t][1] * c[1][t][0] for t in range(2))
        difference = vector_angle(re, im)
        vectors.append((re, im))
    cosine, sine = (int(v) for v in phasor(difference))
    transmit = []
    for t in range(2):
        a_re, a_im = c[0][t]
        re = rnd(a_re * cosine - a_im * sine, 16) + c[1][t][0]
        im = rnd(a_re * sine + a_im * cosine, 16) + c[1][t][1]
        transmit.append(vector_angle(re, im))
        vectors.append((re, im))
    return difference, transmit, vectors


class IntegerEstimator:
    """Bit-exact estimator, one symbol pair at a time, from fd_* words to the pass-1 record."""

    def __init__(self, trace=False):
        self.trace = {"slope": [], "phases": [], "angle": [], "update": [], "llr": [], "mmse": []} if trace else None
        self.reset()

    def reset(self):
        shape = (2, 2, wf.USED_BINS)
        self.channel = (np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64))
        self.reference = (np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64))
        self.count = np.zeros((2, wf.USED_BINS), dtype=np.int64)
        self.timing = [0, 0]
        self.rate = [0, 0]
        self.noise = NOISE_INIT
        self.state = [0, 0]
        self.previous = None
        self.prior = (False, False)
        self.symbols = 0
        self.weights = np.zeros((wf.USED_BINS, 8), dtype=np.int64)
        self.llr = np.zeros((wf.USED_BINS, 2), dtype=np.int64)
        self.single = np.zeros((2, wf.USED_BINS, 2), dtype=np.int64)
        self.single_llr = np.zeros((2, wf.USED_BINS), dtype=np.int64)
        self.last_difference = None
        self.step_sum = 0
        self.step_count = 0
        self.frequency = None
        self.saturations = {}

    def _record(self, kind, item):
        """Operands and results of one step, kept for the part testbenches when tracing."""
        if self.trace is not None:
            self.trace[kind].append(item)

    def _count(self, name, number):
        if number:
            self.saturations[name] = self.saturations.get(name, 0) + int(number)

    def _timing_word(self, r):
        # The word wraps at 512 samples, where the ramp of every bin has turned a whole number of times. A
        # saturating word would let a few window slips run the timing loop away.
        value = rnd(self.timing[r], TIMING_EXTRA)
        return ((value + (1 << (ANGLE_BITS - 1))) & ((1 << ANGLE_BITS) - 1)) - (1 << (ANGLE_BITS - 1))

    def _correlations(self, words, r, t, state):
        """c = y conj(p / 1.5) conj(H) on the continual bins of t, exact."""
        bins = CONTINUAL[t]
        sign, quarter = pilot_quarter(t, bins, state[t])
        y_re, y_im = times_conj_quarter(words[0][r, bins], words[1][r, bins], sign, quarter)
        h_re, h_im = self.reference[0][r, t, bins], self.reference[1][r, t, bins]
        return y_re * h_re + y_im * h_im, y_im * h_re - y_re * h_im

    def _residual(self, words, r):
        """Timing residual of receiver r in timing words."""
        terms = [self._correlations(words, r, t, self.state) for t in range(2)]
        ks = [[int(x) for x in K_OF_U[CONTINUAL[t]]] for t in range(2)]
        value, saturated = timing_residual(terms, ks)
        for name in saturated:
            self._count(name, 1)
        if self.trace is not None:
            entries = []
            for t in range(2):
                bins = CONTINUAL[t]
                sign, quarter = pilot_quarter(t, bins, self.state[t])
                for index, u in enumerate(bins):
                    entries.append((int(words[0][r, u]), int(words[1][r, u]), int(sign[index] < 0), int(quarter[index]),
                                    int(self.reference[0][r, t, u]), int(self.reference[1][r, t, u]), int(K_OF_U[u])))
            self._record("slope", (entries, value, bool(saturated)))
        return value

    def _dqpsk(self, words, has):
        """Quarter-turn step of each polarization's continual pilots against the previous symbol,
        over the receivers present in both."""
        seen = [False, False]
        steps = [0, 0]
        for t in range(2):
            total_re = total_im = 0
            for r in range(2):
                if not (has[r] and self.prior[r]):
                    continue
                seen[t] = True
                bins = CONTINUAL[t]
                y_re, y_im = words[0][r, bins], words[1][r, bins]
                p_re, p_im = self.previous[0][r, bins], self.previous[1][r, bins]
                total_re += int(np.sum(y_re * p_re + y_im * p_im))
                total_im += int(np.sum(y_im * p_re - y_re * p_im))
            if not seen[t]:
                continue
            if abs(total_re) >= abs(total_im):
                steps[t] = 0 if total_re >= 0 else 2
            else:
                steps[t] = 1 if total_im > 0 else 3
            self.state[t] = (self.state[t] + steps[t]) % 4
        return seen, steps

    def _phases(self, words, has, first):
        """Receive-phase difference d and transmit phases, in 2**-24 turns."""
        difference, transmit = self._phase_angles(words, has, first)
        if self.trace is not None:
            entries = []
            for r in range(2):
                for t in range(2):
                    bins = CONTINUAL[t]
                    sign, quarter = pilot_quarter(t, bins, self.state[t])
                    for index, u in enumerate(bins):
                        entries.append((int(words[0][r, u]), int(words[1][r, u]), int(sign[index] < 0),
                                        int(quarter[index]), int(self.reference[0][r, t, u]),
                                        int(self.reference[1][r, t, u])))
            gains = [tuple(rnd(int(v), 1) for v in phasor(angle)) for angle in transmit]
            self._record("phases", (entries, has, first, difference, transmit, gains))
        return difference, transmit

    def _phase_angles(self, words, has, first):
        if first:
            return 0, [0, 0]
        sums = [[(0, 0), (0, 0)] for _ in range(2)]
        for r in range(2):
            if has[r]:
                for t in range(2):
                    re, im = self._correlations(words, r, t, self.state)
                    sums[r][t] = (int(np.sum(re)), int(np.sum(im)))
        difference, transmit, vectors = path_phases(sums, has)
        for vector, angle in zip(vectors, ([difference] if has[0] and has[1] else []) + transmit):
            self._record("angle", (*vector, angle))
        return difference, transmit

    def _frequency(self, difference, has, position):
        """Per-symbol step of d, wrapped to half a turn, summed over the 2x2 symbol pairs of a pilot
        cycle. At the cycle's last position the sum gives the frequency fields of both polarizations'
        frames, +half the difference for A and -half for B, in field units."""
        both = has[0] and has[1] and self.symbols > 0
        if both and self.last_difference is not None:
            step = (difference - self.last_difference + (1 << (ANGLE_BITS - 1))) % (1 << ANGLE_BITS)
            self.step_sum += step - (1 << (ANGLE_BITS - 1))
            self.step_count += 1
        self.last_difference = difference if both else None
        if position == wf.PILOT_CYCLE - 1:
            if self.step_count:
                limit = (1 << (wf.FREQ_FIELD_BITS - 1)) - 1
                field = clip(rdiv(-self.step_sum, FREQ_DIVISOR * self.step_count), wf.FREQ_FIELD_BITS)
                field = max(field, -limit)
                self.frequency = (field, -field)
            self.step_sum = 0
            self.step_count = 0
            self.last_difference = None

    def _update(self, words, position, gains):
        """Channel and noise from this symbol's pilot bins of both polarizations, both receivers. The
        residuals and path phases of the next symbol read the channel as it was before this update,
        so that in the RTL they can run while this update is still in progress."""
        self.reference = (self.channel[0].copy(), self.channel[1].copy())
        error_sum = 0
        error_count = 0
        changed = []
        for t in range(2):
            bins = wf.pilot_bins(t, position)
            changed += list(bins)
            sign, quarter = pilot_quarter(t, bins, self.state[t])
            for r in range(2):
                h_re, h_im, count, energy, over = pilot_update(
                    words[0][r, bins], words[1][r, bins], sign, quarter, gains[t],
                    self.channel[0][r, t, bins], self.channel[1][r, t, bins], self.count[t, bins])
                if self.trace is not None:
                    for index, u in enumerate(bins):
                        self._record("update", (
                            (int(u) << 1 | r, int(words[0][r, u]), int(words[1][r, u]), int(sign[index] < 0),
                             int(quarter[index]), int(gains[t][0]), int(gains[t][1]), int(self.channel[0][r, t, u]),
                             int(self.channel[1][r, t, u]), int(self.count[t, u])),
                            (int(h_re[index]), int(h_im[index]), int(count[index]))))
                self.channel[0][r, t, bins], self.channel[1][r, t, bins] = h_re, h_im
                error_sum += int(np.sum(energy))
                error_count += int(np.count_nonzero(self.count[t, bins]))
                self._count("channel", over)
            self.count[t, bins] = count
        self.noise, over = noise_update(self.noise, error_sum, error_count)
        self._count("noise", over)
        if error_count:
            self._record("update", ("noise", self.noise))
        return sorted(set(int(u) for u in changed))

    def _channel_words(self, u):
        h_re, h_im = self.channel
        shift = H_FRAC - CHANNEL_FRAC
        return [int(v) << shift for r in range(2) for t in range(2) for v in (h_re[r, t, u], h_im[r, t, u])]

    def _refresh(self, changed):
        """New 2x2 and single-polarization weights and llr gains for the bins whose channel changed."""
        for u in changed:
            h = self._channel_words(u)
            words, singles, saturated = refresh_weights(h, self.noise)
            own = [singles[0:2], singles[2:4]]
            self._count("weights", saturated)
            self.weights[u] = words
            self.llr[u] = [llr_gain(words[0:4], self.noise), llr_gain(words[4:8], self.noise)]
            for survivor in range(2):
                self.single[survivor, u] = [clip(rnd(w, SINGLE_DROP), SINGLE_BITS) for w in own[survivor]]
                self.single_llr[survivor, u] = llr_gain(own[survivor], self.noise)
            self._record("mmse", (u, h, self.noise, words, singles, saturated))
            self._record("llr", (list(words[0:4]), self.noise, int(self.llr[u][0])))
            self._record("llr", (list(words[4:8]), self.noise, int(self.llr[u][1])))
            for survivor in range(2):
                self._record("llr", (list(own[survivor]) + [0, 0], self.noise, int(self.single_llr[survivor, u])))

    def process(self, received, slips, position, has=(True, True), symbol=0, orders=(10, 10),
                blanked=(False, False)):
        """One symbol pair. received is (re, im) of fd words [r, u]. A receiver without its
        symbol (has False) is skipped everywhere, and its words are taken as zero. Returns the
        pass-1 record, or None when neither receiver has its symbol."""
        has = tuple(bool(h) for h in has)
        if not any(has):
            return None
        words_in = [np.where(np.array(has)[:, None], np.asarray(received[part], dtype=np.int64), 0)
                    for part in range(2)]
        every = np.arange(wf.USED_BINS)
        continual = np.sort(np.concatenate(CONTINUAL))

        # predicted timing, which runs on at the learned rate while a receiver is lost
        for r in range(2):
            self.timing[r] += self.rate[r] + (int(slips[r]) * (SAMPLE << TIMING_EXTRA) if has[r] else 0)
        predicted = [self._timing_word(r) for r in range(2)]
        words = [np.zeros((2, wf.USED_BINS), dtype=np.int64) for _ in range(2)]
        for r in range(2):
            re, im, over = rotate(words_in[0][r, continual], words_in[1][r, continual], predicted[r], 0,
                                  continual)
            words[0][r, continual], words[1][r, continual] = re, im
            self._count("rotation", over)

        # dqpsk steps against the previous symbol
        seen, steps = self._dqpsk(words, has)
        self.previous = words
        self.prior = has

        # timing residual from the continual pilots
        first = self.symbols == 0
        for r in range(2):
            if has[r] and not first:
                residual = self._residual(words, r)
                self.timing[r] += residual << (TIMING_EXTRA - TIMING_GAIN_SHIFT)
                self.rate[r] = clip(self.rate[r] + rnd(residual * RATE_GAIN << TIMING_EXTRA, RATE_GAIN_SHIFT),
                                    RATE_BITS)
        timing = [self._timing_word(r) for r in range(2)]

        # path phases on the corrected continual pilots
        words = [np.zeros((2, wf.USED_BINS), dtype=np.int64) for _ in range(2)]
        for r in range(2):
            re, im, _ = rotate(words_in[0][r, continual], words_in[1][r, continual], timing[r], 0, continual)
            words[0][r, continual], words[1][r, continual] = re, im
        difference, transmit = self._phases(words, has, first)
        self._frequency(difference, has, position)
        gains = []
        for angle in transmit:
            cosine, sine = phasor(angle)
            gains.append((rnd(int(cosine), 1), rnd(int(sine), 1)))

        # every bin with its timing ramp, and receiver A turned by d
        y = [np.zeros((2, wf.USED_BINS), dtype=np.int64) for _ in range(2)]
        for r in range(2):
            if has[r]:
                re, im, over = rotate(words_in[0][r], words_in[1][r], timing[r], difference if r == 0 else 0,
                                      every)
                y[0][r], y[1][r] = re, im
                self._count("rotation", over)

        # record from the stores as they stand, before this symbol's refresh
        w_re = np.zeros((2, 2, wf.USED_BINS), dtype=np.int64)
        w_im = np.zeros((2, 2, wf.USED_BINS), dtype=np.int64)
        llr = np.zeros((2, wf.USED_BINS), dtype=np.int64)
        if has[0] and has[1]:
            for t in range(2):
                for r in range(2):
                    w_re[t, r] = self.weights[:, 4 * t + 2 * r]
                    w_im[t, r] = self.weights[:, 4 * t + 2 * r + 1]
                llr[t] = self.llr[:, t]
        else:
            survivor = 0 if has[0] else 1
            w_re[survivor, survivor] = self.single[survivor, :, 0] << SINGLE_DROP
            w_im[survivor, survivor] = self.single[survivor, :, 1] << SINGLE_DROP
            llr[survivor] = self.single_llr[survivor]
        # a survivor takes its own polarization's filler bit, because the other one reaches it only by the cross path
        own = 1 if has[1] and not has[0] else 0
        filler_source = own if seen[own] else 1 - own
        record = {
            "symbol": int(symbol) & 0xFFFF,
            "position": int(position),
            "orders": tuple(orders),
            "phase_state": tuple(self.state),
            "blanked": tuple(blanked),
            "erased": (not has[0], not has[1]),
            "filler": bool(seen[filler_source] and wf.dqpsk_dibit(steps[filler_source])[1]),
            "gain": (np.array([g[0] for g in gains], dtype=np.int64), np.array([g[1] for g in gains], dtype=np.int64)),
            "y": (y[0], y[1]),
            "w": (w_re, w_im),
            "llr_gain": llr,
        }

        # channel, noise and weights, only with both receivers
        if has[0] and has[1]:
            changed = self._update(y, position, gains)
            self._refresh(changed)
        self.symbols += 1
        self.last = {"timing": timing, "predicted": predicted, "difference": difference, "transmit": transmit,
                     "seen": seen, "steps": steps}
        return record


def fd_words(received):
    """fd_* words of float received bins y[r, u], as symbol_sync scales them."""
    scaled = np.asarray(received) * dp.FD_GAIN * 2**Y_FRAC
    low, high = -(1 << (Y_BITS - 1)), (1 << (Y_BITS - 1)) - 1
    return (np.clip(np.round(scaled.real), low, high).astype(np.int64),
            np.clip(np.round(scaled.imag), low, high).astype(np.int64))
