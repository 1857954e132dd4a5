from dataclasses import dataclass, field

import numpy as np

from . import front_end as fe
from . import waveform as wf

N = wf.FFT_SIZE
SAMPLE_WIDTH = 16
FFT_WIDTH = 18

# mapper words are s16.14, so the 1.5 pilot is exact
MAPPER_FRACTION = 14
PILOT_WORD = 3 << (MAPPER_FRACTION - 1)

# shifts of the four radix-2^2 levels and the last radix-2 stage, as (first
# stage, second stage). The first two stages are not scaled because their
# outputs stay inside 2 x 2 x 1.679 x 2^14 = 110,036.
LEVEL_SHIFTS = ((0, 0), (1, 1), (1, 1), (1, 1), (1,))
TWIDDLE_BITS = 16
TWIDDLE_INDEX = np.arange(N)
TWIDDLE_COS = np.round((1 << TWIDDLE_BITS) * np.cos(2 * np.pi * TWIDDLE_INDEX / N)).astype(np.int64)
TWIDDLE_SIN = np.round((1 << TWIDDLE_BITS) * np.sin(2 * np.pi * TWIDDLE_INDEX / N)).astype(np.int64)

# the rotator shifts by 16 instead of the receive side's 17, which gives the
# gain of 2 that the seventh ifft shift took away
ROTATOR_SHIFT = 16

SHIFT_WIDTH = 18
SHIFT_LIMIT = (1 << (SHIFT_WIDTH - 1)) - 1

# filler labels, PRBS x^23 + x^18 + 1, output the last stage
FILLER_SEEDS = (0x7FFFFF, 0x555555)

# interpolators reuse the receive half-band coefficients, mirrored: the first
# (28 to 56 Msps) has the second receive set and the second (56 to 112 Msps)
# the first receive set
FIRST_COEFFS = fe.SECOND_COEFFS
FIRST_SCALE_BITS = fe.SECOND_SCALE_BITS - 1
SECOND_COEFFS = fe.FIRST_COEFFS
SECOND_SCALE_BITS = fe.FIRST_SCALE_BITS - 1


def interpolator_response(coeffs, scale_bits, frequency):
    """Gain of a half-band interpolator at frequency (cycles per output
    sample), divided by the interpolation factor of 2."""
    taps = 2 * np.arange(1, len(coeffs) + 1) - 1
    c = np.asarray(coeffs, dtype=float) / 2.0**scale_bits
    w = 2 * np.pi * np.asarray(frequency, dtype=float)
    return 0.5 + np.cos(np.outer(w, taps)) @ c


def saturate(values, width):
    values = np.asarray(values, dtype=np.int64)
    top = (1 << (width - 1)) - 1
    clipped = np.clip(values, -top - 1, top)
    return clipped, int(np.count_nonzero(clipped != values))


def round_shift(values, shift):
    if shift == 0:
        return values
    return (values + (1 << (shift - 1))) >> shift


# mapper

def level_word(level, order):
    """s16.14 word of an odd axis level, the table the mapper reads."""
    return np.round(np.asarray(level) * wf.qam_scale(order) * (1 << MAPPER_FRACTION)).astype(np.int64)


def bytes_to_labels(block, order):
    """400 labels from 50 x order bytes, first coded bit in bit 7 of the
    first byte and first in each label."""
    block = np.asarray(block, dtype=np.uint8)
    if len(block) != 50 * order:
        raise ValueError("a block holds 50 x order bytes")
    bits = np.unpackbits(block)
    return wf.bits_to_labels(bits, order)


def prbs23(count, state):
    out = np.empty(count, dtype=np.int8)
    for n in range(count):
        out[n] = (state >> 22) & 1
        feedback = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFF
    return out, state


def filler_labels(order, state):
    bits, state = prbs23(wf.DATA_BINS * order, state)
    return wf.bits_to_labels(bits, order), state


def map_symbol(pol, position, labels, order, phase_state, blank=False):
    """I and Q words of the 512 ifft inputs, in increasing k from -256."""
    i_level, q_level = wf.qam_levels(labels, order)
    words_i = np.zeros(wf.USED_BINS, dtype=np.int64)
    words_q = np.zeros(wf.USED_BINS, dtype=np.int64)
    if not blank:
        bins = wf.data_bins(pol, position)
        words_i[bins] = level_word(i_level, order)
        words_q[bins] = level_word(q_level, order)

    scattered = wf.scattered_bins(pol, position)
    words_i[scattered] = PILOT_WORD * wf.PILOT_SIGN[pol, scattered]
    continual = wf.continual_bins(pol)
    sign = PILOT_WORD * wf.PILOT_SIGN[pol, continual]
    turn = phase_state % 4
    rotated = {0: (sign, 0 * sign), 1: (0 * sign, sign), 2: (-sign, 0 * sign), 3: (0 * sign, -sign)}[turn]
    words_i[continual], words_q[continual] = rotated

    ordered_i = np.zeros(N, dtype=np.int64)
    ordered_q = np.zeros(N, dtype=np.int64)
    slot = wf.k_of_u(np.arange(wf.USED_BINS)) + N // 2
    ordered_i[slot] = words_i
    ordered_q[slot] = words_q
    return ordered_i, ordered_q


# ifft

def _twiddle(re, im, index):
    index = np.asarray(index) % N
    c = TWIDDLE_COS[index]
    s = TWIDDLE_SIN[index]
    half = 1 << (TWIDDLE_BITS - 1)
    out_re = (re * c - im * s + half) >> TWIDDLE_BITS
    out_im = (re * s + im * c + half) >> TWIDDLE_BITS
    return out_re, out_im


def ifft512(x_i, x_q):
    """Radix-2^2 decimation in frequency with +j twiddles. Input in the
    order of map_symbol, output in natural time order. Returns I, Q and
    the number of saturated words."""
    re = np.array(x_i, dtype=np.int64).reshape(1, N)
    im = np.array(x_q, dtype=np.int64).reshape(1, N)
    saturations = 0
    size = N
    for shifts in LEVEL_SHIFTS:
        blocks = re.shape[0]
        if size == 2:
            a_re, b_re = re[:, 0], re[:, 1]
            a_im, b_im = im[:, 0], im[:, 1]
            out_re = np.stack([a_re + b_re, a_re - b_re], axis=1)
            out_im = np.stack([a_im + b_im, a_im - b_im], axis=1)
            re, count_re = saturate(round_shift(out_re, shifts[0]), FFT_WIDTH)
            im, count_im = saturate(round_shift(out_im, shifts[0]), FFT_WIDTH)
            saturations += count_re + count_im
            re = re.reshape(blocks * 2, 1)
            im = im.reshape(blocks * 2, 1)
            break

        quarter = size // 4
        q_re = re.reshape(blocks, 4, quarter)
        q_im = im.reshape(blocks, 4, quarter)

        # first stage, the -j of the inverse transform is a swap
        top_re = q_re[:, 0:2] + q_re[:, 2:4]
        top_im = q_im[:, 0:2] + q_im[:, 2:4]
        bottom_re = q_re[:, 0:2] - q_re[:, 2:4]
        bottom_im = q_im[:, 0:2] - q_im[:, 2:4]
        bottom_re[:, 1], bottom_im[:, 1] = -bottom_im[:, 1].copy(), bottom_re[:, 1].copy()
        stage_re = np.concatenate([top_re, bottom_re], axis=1)
        stage_im = np.concatenate([top_im, bottom_im], axis=1)
        stage_re, count_re = saturate(round_shift(stage_re, shifts[0]), FFT_WIDTH)
        stage_im, count_im = saturate(round_shift(stage_im, shifts[0]), FFT_WIDTH)
        saturations += count_re + count_im

        # second stage
        out_re = np.stack([stage_re[:, 0] + stage_re[:, 1], stage_re[:, 0] - stage_re[:, 1],
                           stage_re[:, 2] + stage_re[:, 3], stage_re[:, 2] - stage_re[:, 3]], axis=1)
        out_im = np.stack([stage_im[:, 0] + stage_im[:, 1], stage_im[:, 0] - stage_im[:, 1],
                           stage_im[:, 2] + stage_im[:, 3], stage_im[:, 2] - stage_im[:, 3]], axis=1)
        out_re, count_re = saturate(round_shift(out_re, shifts[1]), FFT_WIDTH)
        out_im, count_im = saturate(round_shift(out_im, shifts[1]), FFT_WIDTH)
        saturations += count_re + count_im

        # twiddles W^0, W^2j, W^j, W^3j of the block, in steps of 512 / size
        j = np.arange(quarter) * (N // size)
        for part, power in ((1, 2), (2, 1), (3, 3)):
            rotated_re, rotated_im = _twiddle(out_re[:, part], out_im[:, part], power * j)
            out_re[:, part], count_re = saturate(rotated_re, FFT_WIDTH)
            out_im[:, part], count_im = saturate(rotated_im, FFT_WIDTH)
            saturations += count_re + count_im
        re = out_re.reshape(blocks * 4, quarter)
        im = out_im.reshape(blocks * 4, quarter)
        size = quarter

    # block b holds time sample bitreverse(b), the +256 input rotation
    # is undone by negating odd samples
    order = np.array([int(f"{b:09b}"[::-1], 2) for b in range(N)])
    time_re = np.empty(N, dtype=np.int64)
    time_im = np.empty(N, dtype=np.int64)
    time_re[order] = re[:, 0]
    time_im[order] = im[:, 0]
    odd = np.arange(N) % 2 == 1
    # the negation of -2^17 is held at 2^17 - 1 in s18
    time_re[odd], _ = saturate(-time_re[odd], FFT_WIDTH)
    time_im[odd], _ = saturate(-time_im[odd], FFT_WIDTH)
    return time_re, time_im, saturations


def add_prefix(x):
    return np.concatenate([x[-wf.PREFIX:], x])


# fine frequency shift

def rotate(i, q, phases):
    """Multiply by exp(+j 2 pi phase / 2**24), saturated to s16.15."""
    cos, sin = fe.nco_cos_sin(phases)
    half = 1 << (ROTATOR_SHIFT - 1)
    out_i, count_i = saturate((i * cos - q * sin + half) >> ROTATOR_SHIFT, SAMPLE_WIDTH)
    out_q, count_q = saturate((q * cos + i * sin + half) >> ROTATOR_SHIFT, SAMPLE_WIDTH)
    return out_i, out_q, count_i + count_q


def add_shift(shift, field_value):
    """Shift word after adding one received freq field (16 NCO steps each)."""
    step = wf.FREQ_LSB_NCO_STEPS * int(field_value)
    return int(np.clip(shift + step, -SHIFT_LIMIT - 1, SHIFT_LIMIT))


# chain of both polarizations

@dataclass
class SymbolRecord:
    count: int
    position: int
    filler: bool
    orders: tuple
    labels: np.ndarray
    steps: tuple
    phase_states: tuple
    discarded: bool = False
    blanks: tuple = (False, False)


def block_bytes(order):
    return 50 * order


def pair_fate(tag_orders, tag_blanks, orders, blank):
    """What a symbol of the orders and blanking in force does with a complete head pair. Returns None for a
    stale pair, which is discarded, or the blanking the symbol is sent with and whether a block is skipped.
    A block is sent where its polarization is not blanked in force and skipped where it is, and a
    polarization without a block in the pair is sent blanked. Only the blocks sent must have the orders in
    force."""
    blank = tuple(bool(b) for b in blank)
    tag_blanks = tuple(bool(b) for b in tag_blanks)
    send = [not tag_blanks[pol] and not blank[pol] for pol in range(2)]
    if any(send[pol] and tag_orders[pol] != orders[pol] for pol in range(2)):
        return None
    skipped = any(not tag_blanks[pol] and blank[pol] for pol in range(2))
    return tuple(not send[pol] for pol in range(2)), skipped


@dataclass
class TransmitChain:
    """Both polarizations from the shared counter. Bytes of the coded-bit bus are steered by take_byte
    into pairs of an A block and a B block, each pair tagged with the orders and blanking it was steered
    at. A symbol start sees the bytes taken before it, and a byte taken in the cycle of a symbol start
    is steered by the state before that start. offer puts bytes straight into a FIFO without a tag, and
    such bytes are taken as soon as a symbol's block is there."""
    symbol_count: int = 0
    phase_states: list = field(default_factory=lambda: [0, 0])
    filler_states: list = field(default_factory=lambda: list(FILLER_SEEDS))
    shifts: list = field(default_factory=lambda: [0, 0])
    nco_phases: list = field(default_factory=lambda: [0, 0])
    saturations: list = field(default_factory=lambda: [0, 0])
    queues: list = field(default_factory=lambda: [bytearray(), bytearray()])
    pairs: list = field(default_factory=list)
    pair_start: bool = True
    steer_pol: int = 0
    steer_orders: tuple = (0, 0)
    steer_blanks: tuple = (False, False)
    left: int = 0
    partial: list = field(default_factory=lambda: [bytearray(), bytearray()])
    framing_errors: int = 0
    order_discards: int = 0

    def offer(self, pol, data):
        self.queues[pol].extend(bytes(np.asarray(data, dtype=np.uint8)))

    # byte intake of the coded-bit bus

    def steering_orders(self, orders, schedule):
        """Orders of the symbol that the next pair fills if no filler symbol intervenes. orders are
        those in force for the next symbol, schedule is ORDER_SCHEDULE. Fewer pairs than a pilot
        cycle wait ahead, so only the next boundary counts."""
        position = self.symbol_count % wf.PILOT_CYCLE
        cycle = (self.symbol_count // wf.PILOT_CYCLE) % 256
        pending = schedule >> 16 & 1
        landing = (schedule >> 8 & 0xFF) == (cycle + 1) % 256
        if pending and landing and position + len(self.pairs) >= wf.PILOT_CYCLE:
            return (schedule & 0xF, schedule >> 4 & 0xF)
        return tuple(orders)

    def take_byte(self, data, first, orders, blank=(False, False), schedule=None):
        """One byte of the coded-bit bus, A block first. Returns True for a framing error. A byte without
        first where a pair must start is dropped."""
        if schedule is None:
            schedule = orders[0] | orders[1] << 4
        blank = tuple(bool(b) for b in blank)
        if self.pair_start and not first:
            self.framing_errors += 1
            return True
        unexpected = bool(first) and not self.pair_start
        starts = bool(first)
        error = unexpected or (starts and all(blank))
        if error:
            self.framing_errors += 1
        if starts:
            self.partial = [bytearray(), bytearray()]
            if all(blank):
                self.pair_start = True
                return error
            self.steer_orders = self.steering_orders(orders, schedule)
            self.steer_blanks = blank
            self.steer_pol = 1 if blank[0] else 0
            self.left = block_bytes(self.steer_orders[self.steer_pol])
            self.pair_start = False

        self.partial[self.steer_pol].append(int(data) & 0xFF)
        self.left -= 1
        if self.left == 0:
            if self.steer_pol == 0 and not self.steer_blanks[1]:
                self.steer_pol = 1
                self.left = block_bytes(self.steer_orders[1])
            else:
                self.pairs.append(((self.steer_orders, self.steer_blanks), *self.partial))
                self.partial = [bytearray(), bytearray()]
                self.pair_start = True
        return error

    def _symbol_bytes(self, orders, blank):
        """Blocks of the symbol, None for a filler symbol, whether the head pair is discarded or one of its
        blocks skipped, and the blanking the symbol is sent with (pair_fate). A head pair whose blocks to
        send were steered at other orders has waited past a switch."""
        blank = tuple(bool(b) for b in blank)
        need = [0 if blank[pol] else block_bytes(orders[pol]) for pol in range(2)]
        if any(self.queues):
            if any(len(self.queues[pol]) < need[pol] for pol in range(2)):
                return None, False, blank
            blocks = [bytes(self.queues[pol][:need[pol]]) for pol in range(2)]
            for pol in range(2):
                del self.queues[pol][:need[pol]]
            return blocks, False, blank
        if all(blank):
            return [b"", b""], False, blank
        if not self.pairs:
            return None, False, blank
        (tag_orders, tag_blanks), block_a, block_b = self.pairs.pop(0)
        fate = pair_fate(tag_orders, tag_blanks, orders, blank)
        if fate is None:
            return None, True, blank
        sent_blanks, skipped = fate
        return [bytes(block_a), bytes(block_b)], skipped, sent_blanks

    def send_symbol(self, orders, frame_bits=((0,) * wf.PILOT_CYCLE,) * 2, blank=(False, False),
                    freq_fields=(None, None)):
        """One symbol of both polarizations from the shared counter. Returns the 576 rotated
        samples (I, Q) of each and the record."""
        position = self.symbol_count % wf.PILOT_CYCLE
        blocks, discarded, blank = self._symbol_bytes(orders, blank)
        filler = blocks is None
        self.order_discards += discarded

        for pol in range(2):
            if freq_fields[pol] is not None:
                self.shifts[pol] = add_shift(self.shifts[pol], freq_fields[pol])

        samples = []
        labels = np.zeros((2, wf.DATA_BINS), dtype=np.int64)
        steps = []
        for pol in range(2):
            order = orders[pol]
            if filler:
                labels[pol], self.filler_states[pol] = filler_labels(order, self.filler_states[pol])
            elif not blank[pol]:
                labels[pol] = bytes_to_labels(np.frombuffer(blocks[pol], dtype=np.uint8), order)

            step = wf.dqpsk_step(frame_bits[pol][position], int(filler))
            self.phase_states[pol] = (self.phase_states[pol] + step) % 4
            steps.append(step)

            x_i, x_q = map_symbol(pol, position, labels[pol], order, self.phase_states[pol], blank[pol])
            t_i, t_q, count = ifft512(x_i, x_q)
            t_i = add_prefix(t_i)
            t_q = add_prefix(t_q)

            phases = (self.nco_phases[pol] + self.shifts[pol] * np.arange(wf.SYMBOL_SAMPLES)) & fe.NCO_MASK
            self.nco_phases[pol] = (self.nco_phases[pol] + self.shifts[pol] * wf.SYMBOL_SAMPLES) & fe.NCO_MASK
            r_i, r_q, rotated = rotate(t_i, t_q, phases)
            self.saturations[pol] += count + rotated
            samples.append((r_i, r_q))

        record = SymbolRecord(self.symbol_count, position, filler, tuple(orders), labels, tuple(steps),
                              tuple(self.phase_states), discarded, blank)
        self.symbol_count += 1
        return samples, record


# dac domain

def interpolate_first(x):
    """28 to 56 Msps on one rail. Output 2m is input m."""
    x = np.asarray(x, dtype=np.int64)
    reach = len(FIRST_COEFFS)
    padded = np.concatenate([np.zeros(reach, np.int64), x, np.zeros(reach, np.int64)])
    total = np.zeros(len(x), dtype=np.int64)
    for j, coeff in enumerate(FIRST_COEFFS, start=1):
        ahead = padded[reach + j:reach + j + len(x)]
        behind = padded[reach + 1 - j:reach + 1 - j + len(x)]
        total += coeff * (ahead + behind)
    odd, count = saturate(round_shift(total, FIRST_SCALE_BITS), SAMPLE_WIDTH)
    out = np.empty(2 * len(x), dtype=np.int64)
    out[0::2] = x
    out[1::2] = odd
    return out, count


def interpolate_second_odd(x):
    """Filtered outputs 2m + 1 of the 56 to 112 Msps interpolator."""
    x = np.asarray(x, dtype=np.int64)
    reach = len(SECOND_COEFFS)
    padded = np.concatenate([np.zeros(reach, np.int64), x, np.zeros(reach, np.int64)])
    total = np.zeros(len(x), dtype=np.int64)
    for j, coeff in enumerate(SECOND_COEFFS, start=1):
        total += coeff * (padded[reach + j:reach + j + len(x)] + padded[reach + 1 - j:reach + 1 - j + len(x)])
    return saturate(round_shift(total, SECOND_SCALE_BITS), SAMPLE_WIDTH)


def dac_words(i, q, output_enable=True, spectral_invert=False):
    """Real s16.15 words at 112 Msps from 28 Msps samples. Word 4m
    belongs to sample m. The up-mix uses I at even words and Q at odd
    words, so the second interpolator is run on Q only."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    if spectral_invert:
        q = -q
    count = len(i)
    if not output_enable:
        return np.zeros(4 * count, dtype=np.int64), 0
    mid_i, saturated_i = interpolate_first(i)
    mid_q, saturated_q = interpolate_first(q)
    odd_q, saturated_odd = interpolate_second_odd(mid_q)

    words = np.empty(4 * count, dtype=np.int64)
    words[0::4] = mid_i[0::2]
    words[1::4] = -odd_q[0::2]
    words[2::4] = -mid_i[1::2]
    words[3::4] = odd_q[1::2]
    words, saturated = saturate(words, SAMPLE_WIDTH)
    return words, saturated_i + saturated_q + saturated_odd + saturated


def dac_lanes(words_a, words_b):
    """dac_frame and dac_lane[7:0] bit streams, one entry per bit time."""
    frame, lanes_a = fe.words_to_lanes(words_a)
    _, lanes_b = fe.words_to_lanes(words_b)
    return frame, np.concatenate([lanes_a, lanes_b], axis=0)


def run(blocks, orders, frames=None, blank=(False, False), freq_fields=None, chain=None):
    """Symbols of both polarizations. blocks[n][pol] is the bytes offered
    for polarization pol before symbol n starts (empty when late). Returns
    the DAC words of A and B, the 28 Msps samples and the records."""
    chain = TransmitChain() if chain is None else chain
    samples = [[], []]
    records = []
    for n, offered in enumerate(blocks):
        for pol in range(2):
            if offered[pol] is not None and len(offered[pol]):
                chain.offer(pol, offered[pol])
        frame_bits = frames[n] if frames is not None else ((0,) * wf.PILOT_CYCLE,) * 2
        fields = freq_fields[n] if freq_fields is not None else (None, None)
        symbol, record = chain.send_symbol(orders[n], frame_bits, blank, fields)
        for pol in range(2):
            samples[pol].append(symbol[pol])
        records.append(record)

    baseband = []
    words = []
    for pol in range(2):
        i = np.concatenate([s[0] for s in samples[pol]])
        q = np.concatenate([s[1] for s in samples[pol]])
        baseband.append((i, q))
        pol_words, saturated = dac_words(i, q)
        chain.saturations[pol] += saturated
        words.append(pol_words)
    return words, baseband, records
