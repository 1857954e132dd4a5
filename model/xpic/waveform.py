from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 28e6
FFT_SIZE = 512
PREFIX = 64
SYMBOL_SAMPLES = FFT_SIZE + PREFIX
BIN_SPACING = SAMPLE_RATE / FFT_SIZE
SYMBOL_PERIOD = SYMBOL_SAMPLES / SAMPLE_RATE
CYCLES_PER_SYMBOL = 1440

USED_BINS = 432
HALF_USED = USED_BINS // 2
DATA_BINS = 400
PILOTS_PER_POL = 16
CONTINUAL_PER_POL = 6
SCATTERED_PER_POL = 10
DATA_CAPABLE = USED_BINS - 2 * CONTINUAL_PER_POL
PILOT_CYCLE = DATA_CAPABLE // SCATTERED_PER_POL
COMB_OFFSET_B = PILOT_CYCLE // 2

# 1.5 is exact in binary and lies inside the 1024-QAM corner magnitude (1.679)
PILOT_BOOST = 1.5

ORDERS = (2, 4, 6, 8, 10)
POL_A = 0
POL_B = 1

ROLE_DATA = 0
ROLE_CONTINUAL = 1
ROLE_SCATTERED = 2
ROLE_NULL = 3


# bin numbering

def k_of_u(u):
    u = np.asarray(u)
    return np.where(u < HALF_USED, u - HALF_USED, u - HALF_USED + 1)


def u_of_k(k):
    k = np.asarray(k)
    if np.any(k == 0) or np.any(np.abs(k) > HALF_USED):
        raise ValueError("k outside the used bins")
    return np.where(k < 0, k + HALF_USED, k + HALF_USED - 1)


def fft_bin_of_u(u):
    return k_of_u(u) % FFT_SIZE


def used_to_fft(used):
    used = np.asarray(used)
    full = np.zeros(used.shape[:-1] + (FFT_SIZE,), dtype=complex)
    full[..., fft_bin_of_u(np.arange(USED_BINS))] = used
    return full


def fft_to_used(full):
    return np.asarray(full)[..., fft_bin_of_u(np.arange(USED_BINS))]


# pilot layout

# Continual pilots alternate between the polarizations and are placed
# symmetrically about DC, with the outermost near the band edges so that the
# sampling-offset slope is measured over the widest span.
CONTINUAL_K = (
    (-213, -141, -69, 35, 107, 179),
    (-179, -107, -35, 69, 141, 213),
)
CONTINUAL_U = tuple(tuple(int(x) for x in u_of_k(np.array(ks))) for ks in CONTINUAL_K)

_continual_all = np.array(sorted(CONTINUAL_U[0] + CONTINUAL_U[1]))
DATA_CAPABLE_U = np.setdiff1d(np.arange(USED_BINS), _continual_all)


def cycle_position(symbol):
    return int(symbol) % PILOT_CYCLE


def continual_bins(pol):
    return np.array(CONTINUAL_U[pol])


def scattered_bins(pol, position):
    start = (position + pol * COMB_OFFSET_B) % PILOT_CYCLE
    return DATA_CAPABLE_U[start + PILOT_CYCLE * np.arange(SCATTERED_PER_POL)]


def pilot_bins(pol, position):
    return np.sort(np.concatenate([continual_bins(pol), scattered_bins(pol, position)]))


def null_bins(pol, position):
    return pilot_bins(1 - pol, position)


def bin_roles(pol, position):
    roles = np.full(USED_BINS, ROLE_DATA, dtype=np.int8)
    roles[continual_bins(pol)] = ROLE_CONTINUAL
    roles[scattered_bins(pol, position)] = ROLE_SCATTERED
    roles[null_bins(pol, position)] = ROLE_NULL
    return roles


def data_bins(pol, position):
    return np.flatnonzero(bin_roles(pol, position) == ROLE_DATA)


def data_mask(pol, position):
    return bin_roles(pol, position) == ROLE_DATA


# pilot sequence

def prbs11(length, seed=0x7FF):
    """x^11 + x^9 + 1, output is the register's last stage."""
    state = seed & 0x7FF
    out = np.empty(length, dtype=np.int8)
    for n in range(length):
        bit = ((state >> 10) ^ (state >> 8)) & 1
        out[n] = (state >> 10) & 1
        state = ((state << 1) | bit) & 0x7FF
    return out


_prbs = prbs11(2 * USED_BINS)
PILOT_BITS = _prbs.reshape(2, USED_BINS)
PILOT_SIGN = 1 - 2 * PILOT_BITS.astype(np.int64)


def pilot_values(pol, bins, phase_state=0):
    """Pilot on used bins of polarization pol. Continual bins carry the DQPSK
    phase state, scattered bins are plain BPSK."""
    bins = np.asarray(bins)
    value = PILOT_BOOST * PILOT_SIGN[pol, bins].astype(complex)
    continual = np.isin(bins, continual_bins(pol))
    value[continual] *= 1j ** (phase_state % 4)
    return value


# gray qam

def _check_order(order):
    if order not in ORDERS:
        raise ValueError(f"unsupported order {order}")


def qam_scale(order):
    _check_order(order)
    side = 1 << (order // 2)
    return 1.0 / np.sqrt(2.0 * (side * side - 1) / 3.0)


def gray_to_binary(g):
    g = np.asarray(g, dtype=np.int64)
    b = g.copy()
    shift = g >> 1
    while np.any(shift):
        b ^= shift
        shift >>= 1
    return b


def binary_to_gray(b):
    b = np.asarray(b, dtype=np.int64)
    return b ^ (b >> 1)


def axis_level(gray_bits_value, bits_per_axis):
    """Odd integer level of one axis, +(side-1) for all-zero label."""
    side = 1 << bits_per_axis
    return (side - 1) - 2 * gray_to_binary(gray_bits_value)


def axis_label(level, bits_per_axis):
    side = 1 << bits_per_axis
    index = ((side - 1) - np.asarray(level, dtype=np.int64)) // 2
    return binary_to_gray(index)


def split_label(label, order):
    """Label bit 0 is the most significant. Even bits go to I, odd bits to Q,
    so bit 0 is the sign of I and bit 1 the sign of Q."""
    label = np.asarray(label, dtype=np.int64)
    half = order // 2
    i_label = np.zeros_like(label)
    q_label = np.zeros_like(label)
    for j in range(half):
        i_bit = (label >> (order - 1 - 2 * j)) & 1
        q_bit = (label >> (order - 2 - 2 * j)) & 1
        i_label |= i_bit << (half - 1 - j)
        q_label |= q_bit << (half - 1 - j)
    return i_label, q_label


def join_label(i_label, q_label, order):
    i_label = np.asarray(i_label, dtype=np.int64)
    q_label = np.asarray(q_label, dtype=np.int64)
    half = order // 2
    label = np.zeros_like(i_label)
    for j in range(half):
        label |= ((i_label >> (half - 1 - j)) & 1) << (order - 1 - 2 * j)
        label |= ((q_label >> (half - 1 - j)) & 1) << (order - 2 - 2 * j)
    return label


def qam_levels(label, order):
    """Integer odd levels (I, Q) of a label, before scaling."""
    _check_order(order)
    i_label, q_label = split_label(label, order)
    half = order // 2
    return axis_level(i_label, half), axis_level(q_label, half)


def qam_map(label, order):
    i_level, q_level = qam_levels(label, order)
    return qam_scale(order) * (i_level + 1j * q_level)


def qam_constellation(order):
    return qam_map(np.arange(1 << order), order)


def bits_to_labels(bits, order):
    bits = np.asarray(bits, dtype=np.int64).reshape(-1, order)
    weights = 1 << np.arange(order - 1, -1, -1)
    return bits @ weights


def labels_to_bits(labels, order):
    labels = np.asarray(labels, dtype=np.int64).reshape(-1, 1)
    return ((labels >> np.arange(order - 1, -1, -1)) & 1).astype(np.int8)


def qam_slice_levels(symbols, order):
    """Nearest odd levels on each axis, clipped to the constellation."""
    side = 1 << (order // 2)
    scaled = np.asarray(symbols) / qam_scale(order)

    def nearest(x):
        level = 2 * np.floor(x / 2) + 1
        return np.clip(level, -(side - 1), side - 1).astype(np.int64)

    return nearest(scaled.real), nearest(scaled.imag)


def qam_slice(symbols, order):
    i_level, q_level = qam_slice_levels(symbols, order)
    return qam_scale(order) * (i_level + 1j * q_level)


def qam_demap_hard(symbols, order):
    i_level, q_level = qam_slice_levels(symbols, order)
    half = order // 2
    return join_label(axis_label(i_level, half), axis_label(q_level, half), order)


# service channel

SERVICE_SYNC = 0xE4
SERVICE_FRAME_BITS = PILOT_CYCLE
FREQ_FIELD_BITS = 14
FREQ_LSB_NCO_STEPS = 16
NCO_STEP_HZ = SAMPLE_RATE / 2**24
FREQ_LSB_HZ = FREQ_LSB_NCO_STEPS * NCO_STEP_HZ
CRC_POLY = 0x07

SERVICE_FIELDS = (
    ("sync", 8),
    ("order", 3),
    ("next_order", 3),
    ("countdown", 3),
    ("freq", FREQ_FIELD_BITS),
    ("request", 3),
    ("crc", 8),
)
assert sum(width for _, width in SERVICE_FIELDS) == SERVICE_FRAME_BITS

# first bit of the request field and of the crc
REQUEST_FIRST = 31
CRC_FIRST = 34

# request codes, 1 to 5 cap the far end's order at 2 * code bits per symbol
REQUEST_NONE = 0
REQUEST_RESERVED = 6
REQUEST_BLANK = 7


# Orders travel as codes of order / 2. freq is the correction the far end adds
# to the fine shift of this polarization, in units of FREQ_LSB_HZ.
@dataclass
class ServiceMessage:
    order: int = 2
    next_order: int = 2
    countdown: int = 0
    freq: int = 0
    request: int = REQUEST_NONE


def request_blank(request):
    return request == REQUEST_BLANK


def request_cap(request):
    """Order cap in bits per symbol, or None."""
    return 2 * request if 1 <= request <= 5 else None


def cap_request(order):
    return order // 2


def crc8(bits):
    crc = 0
    for bit in bits:
        feedback = ((crc >> 7) & 1) ^ (int(bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def _to_bits(value, width):
    return [(int(value) >> (width - 1 - n)) & 1 for n in range(width)]


def _from_bits(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


def service_frame(message):
    freq_min = -(1 << (FREQ_FIELD_BITS - 1))
    freq_max = (1 << (FREQ_FIELD_BITS - 1)) - 1
    if not freq_min <= message.freq <= freq_max:
        raise ValueError("frequency field out of range")
    if not 0 <= message.countdown <= 7:
        raise ValueError("countdown out of range")
    if message.order not in ORDERS or message.next_order not in ORDERS:
        raise ValueError("order out of range")
    if not 0 <= message.request <= 7:
        raise ValueError("request out of range")
    payload = (
        _to_bits(message.order // 2, 3)
        + _to_bits(message.next_order // 2, 3)
        + _to_bits(message.countdown, 3)
        + _to_bits(message.freq & ((1 << FREQ_FIELD_BITS) - 1), FREQ_FIELD_BITS)
        + _to_bits(message.request, 3)
    )
    bits = _to_bits(SERVICE_SYNC, 8) + payload + _to_bits(crc8(payload), 8)
    return np.array(bits, dtype=np.int8)


def frame_fields(bits):
    """Raw fields (order and next in bits per symbol, count, freq as 14 bits, request) of 42 bits,
    whether or not they check."""
    bits = [int(b) for b in bits]
    return (2 * _from_bits(bits[8:11]), 2 * _from_bits(bits[11:14]), _from_bits(bits[14:17]),
            _from_bits(bits[17:31]), _from_bits(bits[31:34]))


def parse_service_frame(bits):
    """Message, or None when the sync word or the CRC does not match or an
    order code is not 1 to 5."""
    bits = [int(b) for b in bits]
    if len(bits) != SERVICE_FRAME_BITS or _from_bits(bits[:8]) != SERVICE_SYNC:
        return None
    payload = bits[8:CRC_FIRST]
    if crc8(payload) != _from_bits(bits[CRC_FIRST:]):
        return None
    order, next_order, countdown, freq, request = frame_fields(bits)
    if order not in ORDERS or next_order not in ORDERS:
        return None
    if freq >= 1 << (FREQ_FIELD_BITS - 1):
        freq -= 1 << FREQ_FIELD_BITS
    return ServiceMessage(order=order, next_order=next_order, countdown=countdown, freq=freq, request=request)


def freq_to_field(hertz):
    return int(np.clip(np.round(hertz / FREQ_LSB_HZ), -(1 << (FREQ_FIELD_BITS - 1)),
                       (1 << (FREQ_FIELD_BITS - 1)) - 1))


def field_to_freq(field):
    return field * FREQ_LSB_HZ


# dqpsk on the continual pilots

# gray dibit (message bit, filler bit) to quarter-turn step
_STEP_OF_DIBIT = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}
_DIBIT_OF_STEP = {step: dibit for dibit, step in _STEP_OF_DIBIT.items()}


def dqpsk_step(message_bit, filler_bit):
    return _STEP_OF_DIBIT[(int(message_bit) & 1, int(filler_bit) & 1)]


def dqpsk_dibit(step):
    return _DIBIT_OF_STEP[int(step) % 4]


def dqpsk_steps(message_bits, filler_bits):
    return np.array([dqpsk_step(m, f) for m, f in zip(message_bits, filler_bits)], dtype=np.int64)


def dqpsk_detect(previous, current, pol):
    """Quarter-turn step between two symbols' continual pilots of one
    polarization, combined over its continual bins."""
    bins = continual_bins(pol)
    product = np.sum(np.asarray(current)[..., bins] * np.conj(np.asarray(previous)[..., bins]), axis=-1)
    return int(np.round(np.angle(product) / (np.pi / 2))) % 4


# symbol assembly

def assemble_symbol(pol, position, data, phase_state=0):
    """432 used bins of one transmit polarization."""
    data = np.asarray(data)
    if data.shape[-1] != DATA_BINS:
        raise ValueError("need exactly 400 data symbols")
    used = np.zeros(data.shape[:-1] + (USED_BINS,), dtype=complex)
    used[..., data_bins(pol, position)] = data
    pilots = pilot_bins(pol, position)
    used[..., pilots] = pilot_values(pol, pilots, phase_state)
    return used
