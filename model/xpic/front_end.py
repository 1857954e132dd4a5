import argparse
from pathlib import Path

import numpy as np

SAMPLE_WIDTH = 16
SAMPLE_MAX = (1 << (SAMPLE_WIDTH - 1)) - 1
SAMPLE_MIN = -(1 << (SAMPLE_WIDTH - 1))
FRAME_PATTERN = 0b1100
LANES = 4

# half-band coefficients, c_j on the taps at offsets +/-(2j - 1), centre tap 1/2
FIRST_COEFFS = (4975, -1124, 288, -42)
FIRST_SCALE_BITS = 14
SECOND_COEFFS = (10378, -3320, 1833, -1156, 752, -492, 312, -188, 104, -60)
SECOND_SCALE_BITS = 15
GUARD_BITS = 2

# the first half-band runs at gain 2, so its taps are 2 c_j and its centre tap is 1
FIRST_REACH = 2 * len(FIRST_COEFFS) - 1
SECOND_REACH = 2 * (2 * len(SECOND_COEFFS) - 1) + FIRST_REACH
OK_SPAN = 2 * SECOND_REACH + 1

# nco
NCO_WIDTH = 24
NCO_INDEX_BITS = 12
NCO_TABLE_BITS = 10
NCO_AMPLITUDE = (1 << 17) - 1
NCO_PRODUCT_SHIFT = 17
NCO_MASK = (1 << NCO_WIDTH) - 1
SAMPLE_NUMBER_BITS = 8


def csd_digits(value):
    """Canonic signed digits of an integer as (power, sign) pairs, lowest first."""
    digits = []
    power = 0
    value = int(value)
    while value:
        if value & 1:
            sign = 2 - (value & 3)
            digits.append((power, sign))
            value -= sign
        value >>= 1
        power += 1
    return digits


def digit_terms(coeffs, scale_bits):
    """Every digit as (tap, shift, sign). A term is sign * (pair << shift), or an
    arithmetic right shift by -shift when shift is negative."""
    terms = []
    for tap, coeff in enumerate(coeffs):
        for power, sign in csd_digits(coeff):
            terms.append((tap, power + GUARD_BITS - scale_bits, sign))
    return terms


def rounding_constant(terms):
    # round half up, plus half an output LSB times 2**-GUARD_BITS for every
    # floored term, signed so that the mean truncation error cancels
    floored = sum(sign for _, shift, sign in terms if shift < 0)
    return (1 << (GUARD_BITS - 1)) + (floored + (1 if floored > 0 else 0)) // 2


FIRST_TERMS = digit_terms(FIRST_COEFFS, FIRST_SCALE_BITS - 1)
SECOND_TERMS = digit_terms(SECOND_COEFFS, SECOND_SCALE_BITS)
FIRST_ROUNDING = rounding_constant(FIRST_TERMS)
SECOND_ROUNDING = rounding_constant(SECOND_TERMS)


def output_bound(coeffs, scale_bits, pair_bound, centre_bound=0):
    """Largest magnitude a half-band output can take, from the coefficients,
    with one LSB for truncation and rounding."""
    exact = sum(abs(c) for c in coeffs) * pair_bound / 2.0**scale_bits + centre_bound / 2
    return int(np.ceil(exact)) + 1


# largest magnitudes after the mix and after each half-band
MIX_BOUND = 1 << (SAMPLE_WIDTH - 1)
FIRST_BOUND = output_bound(FIRST_COEFFS, FIRST_SCALE_BITS - 1, 2 * MIX_BOUND)
SECOND_BOUND = output_bound(SECOND_COEFFS, SECOND_SCALE_BITS, 2 * FIRST_BOUND, FIRST_BOUND)


def shift_term(pair, shift, sign):
    pair = np.asarray(pair, dtype=np.int64)
    part = pair << shift if shift >= 0 else pair >> -shift
    return sign * part


def term_sum(pairs, terms):
    total = np.zeros(np.shape(pairs[0]), dtype=np.int64)
    for tap, shift, sign in terms:
        total = total + shift_term(pairs[tap], shift, sign)
    return total


def saturate(values, width=SAMPLE_WIDTH):
    values = np.asarray(values, dtype=np.int64)
    top = (1 << (width - 1)) - 1
    clipped = np.clip(values, -top - 1, top)
    return clipped, clipped != values


def halfband_response(coeffs, scale_bits, frequency):
    """Response at frequency (cycles per input sample) with a centre tap of 1/2."""
    taps = 2 * np.arange(1, len(coeffs) + 1) - 1
    c = np.asarray(coeffs, dtype=float) / 2.0**scale_bits
    w = 2 * np.pi * np.asarray(frequency, dtype=float)
    return 0.5 + 2 * np.cos(np.outer(w, taps)) @ c


# lanes

def words_to_lanes(words, slip=0, frame_errors=None):
    """Bit streams of the frame lane and the four data lanes, one entry per bit
    time, most significant bit first. slip bits of the frame idle pattern are
    sent ahead of the first word. frame_errors marks words whose frame bits are
    sent inverted."""
    words = np.asarray(words, dtype=np.int64) & 0xFFFF
    count = len(words)
    frame = np.tile(np.array([1, 1, 0, 0], dtype=np.uint8), count)
    if frame_errors is not None:
        bad = np.repeat(np.asarray(frame_errors, dtype=bool), 4)
        frame = np.where(bad, 1 - frame, frame).astype(np.uint8)
    lanes = np.zeros((LANES, 4 * count), dtype=np.uint8)
    for lane in range(LANES):
        for bit in range(4):
            lanes[lane, bit::4] = (words >> (15 - 4 * lane - bit)) & 1
    lead_frame = np.array([1, 1, 0, 0], dtype=np.uint8)[4 - slip:] if slip else np.zeros(0, np.uint8)
    frame = np.concatenate([lead_frame, frame])
    lanes = np.concatenate([np.zeros((LANES, slip), dtype=np.uint8), lanes], axis=1)
    return frame, lanes


def bits_to_groups(bits):
    """Consecutive 4-bit groups, first bit in bit 3, as an IDDRX2F delivers them
    in Q0 to Q3."""
    bits = np.asarray(bits, dtype=np.int64)
    usable = len(bits) // 4 * 4
    b = bits[:usable].reshape(-1, 4)
    return (b[:, 0] << 3) | (b[:, 1] << 2) | (b[:, 2] << 1) | b[:, 3]


def align_groups(frame_groups, lane_groups):
    """Word alignment as done in rx_lane_align. Returns the words and valid flags
    in the order they leave the aligner, one per group."""
    frame_groups = np.asarray(frame_groups, dtype=np.int64)
    lane_groups = np.asarray(lane_groups, dtype=np.int64)
    count = len(frame_groups)
    words = np.zeros(count, dtype=np.int64)
    valid = np.zeros(count, dtype=bool)
    previous_frame = 0
    previous_lanes = np.zeros(LANES, dtype=np.int64)
    offset = 0
    locked = False
    confirmed = False
    for index in range(count):
        frame_window = (previous_frame << 4) | frame_groups[index]
        matches = [((frame_window >> (4 - o)) & 0xF) == FRAME_PATTERN for o in range(4)]
        word = 0
        for lane in range(LANES):
            window = (previous_lanes[lane] << 4) | lane_groups[lane, index]
            word |= ((window >> (4 - offset)) & 0xF) << (12 - 4 * lane)
        words[index] = word
        held = locked and matches[offset]
        valid[index] = held and confirmed
        confirmed = held
        if not held:
            if any(matches):
                offset = matches.index(True)
                locked = True
            else:
                locked = False
        previous_frame = frame_groups[index]
        previous_lanes = lane_groups[:, index].copy()
    return words, valid


# decimation

def to_signed16(words):
    words = np.asarray(words, dtype=np.int64) & 0xFFFF
    return np.where(words >= 0x8000, words - 0x10000, words)


def mix(words, spectral_invert=False):
    """Quarter-rate mix by exp(-j pi n / 2), as sign changes. Word n sits at
    phase n mod 4 from the first word after reset. spectral_invert negates the
    quadrature rail, which mirrors the spectrum about the IF centre."""
    x = to_signed16(words)
    n = np.arange(len(x))
    in_phase = np.select([n % 4 == 0, n % 4 == 2], [x, -x], 0)
    quadrature = np.select([n % 4 == 1, n % 4 == 3], [-x, x], 0)
    if spectral_invert:
        quadrature = -quadrature
    return in_phase, quadrature


def first_halfband(in_phase, quadrature):
    """56 Msps samples z[m], centred on word 2m, for every m whose last word is
    present. Words before word 0 are zero."""
    count = len(in_phase)
    last = (count - 1 - FIRST_REACH) // 2
    first = -((FIRST_REACH + 1) // 2)
    m = np.arange(first, last + 1)

    def word(rail, index):
        index = np.asarray(index)
        inside = (index >= 0) & (index < count)
        return np.where(inside, rail[np.clip(index, 0, count - 1)], 0)

    pairs = [word(quadrature, 2 * m + 2 * j - 1) + word(quadrature, 2 * m - 2 * j + 1)
             for j in range(1, len(FIRST_COEFFS) + 1)]
    q = (term_sum(pairs, FIRST_TERMS) + FIRST_ROUNDING) >> GUARD_BITS
    i = word(in_phase, 2 * m)
    return m, i, q


def second_halfband(m, i, q):
    """28 Msps samples w[p], centred on z[2p], for p from 0. Returns p, the
    saturated rails and the saturation flags."""
    offset = -m[0]
    last = (m[-1] - (2 * len(SECOND_COEFFS) - 1)) // 2
    p = np.arange(0, last + 1)

    def z(rail, index):
        index = np.asarray(index) + offset
        inside = index >= 0
        return np.where(inside, rail[np.clip(index, 0, len(rail) - 1)], 0)

    out = []
    flags = []
    for rail in (i, q):
        pairs = [z(rail, 2 * p + 2 * j - 1) + z(rail, 2 * p - 2 * j + 1)
                 for j in range(1, len(SECOND_COEFFS) + 1)]
        centre = z(rail, 2 * p) << (GUARD_BITS - 1)
        total = (term_sum(pairs, SECOND_TERMS) + centre + SECOND_ROUNDING) >> GUARD_BITS
        value, flag = saturate(total)
        out.append(value)
        flags.append(flag)
    return p, out[0], out[1], flags[0] | flags[1]


def window_ok(valid, p):
    """Sample p is ok when words 4p - SECOND_REACH to 4p + SECOND_REACH were all
    valid. Words before word 0 count as invalid."""
    valid = np.asarray(valid, dtype=bool)
    bad = np.concatenate([[0], np.cumsum(~valid)])
    start = 4 * p - SECOND_REACH
    stop = 4 * p + SECOND_REACH + 1
    before = np.clip(start, 0, len(valid))
    return (start >= 0) & (bad[stop] - bad[before] == 0)


def decimate(words, valid, spectral_invert=False):
    """ADC words and valid flags, one per ADC cycle from the first cycle after
    reset, to 28 Msps samples before frequency correction."""
    in_phase, quadrature = mix(words, spectral_invert)
    m, i1, q1 = first_halfband(in_phase, quadrature)
    p, i2, q2, saturated = second_halfband(m, i1, q1)
    return i2, q2, window_ok(valid, p), saturated


# nco and rotator

def nco_table():
    j = np.arange(1 << NCO_TABLE_BITS)
    angle = 2 * np.pi * (j + 0.5) / (1 << NCO_INDEX_BITS)
    return np.round(NCO_AMPLITUDE * np.sin(angle)).astype(np.int64)


NCO_TABLE = nco_table()


def nco_cos_sin(phase):
    """cos and sin of 2 pi (index + 1/2) / 4096, index the top 12 phase bits."""
    index = (np.asarray(phase, dtype=np.int64) >> (NCO_WIDTH - NCO_INDEX_BITS)) & ((1 << NCO_INDEX_BITS) - 1)
    quadrant = index >> NCO_TABLE_BITS
    j = index & ((1 << NCO_TABLE_BITS) - 1)
    s = NCO_TABLE[j]
    c = NCO_TABLE[(1 << NCO_TABLE_BITS) - 1 - j]
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c, -s, -c], s)
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s, c, -s], -c)
    return cos, sin


def nco_phases(steps, count):
    """Phase used by each sample. steps is a scalar or one step per sample,
    the step taken after that sample."""
    steps = np.broadcast_to(np.asarray(steps, dtype=np.int64), (count,))
    steps = steps & ((1 << NCO_WIDTH) - 1)
    return np.concatenate([[0], np.cumsum(steps)[:-1]]) & ((1 << NCO_WIDTH) - 1)


def rotate(i, q, phases):
    """Multiply by exp(-j 2 pi phase / 2**24) with the table above."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    cos, sin = nco_cos_sin(phases)
    half = 1 << (NCO_PRODUCT_SHIFT - 1)
    out_i, sat_i = saturate((i * cos + q * sin + half) >> NCO_PRODUCT_SHIFT)
    out_q, sat_q = saturate((q * cos - i * sin + half) >> NCO_PRODUCT_SHIFT)
    return out_i, out_q, sat_i | sat_q


class Nco:
    """Rotator of rx_front_end one sample at a time. A step loaded with
    sample number A is the step taken after sample A and every later sample.
    Numbers count the delivered samples modulo 256 from the dp reset, and an
    adc reset restarts the phase but neither the count nor the step."""

    def __init__(self):
        self.number = 0
        self.phase = 0
        self.step = 0
        self.pending = None
        self.late = False

    def load(self, step, sample):
        self.pending = (int(step) & NCO_MASK, int(sample) % (1 << SAMPLE_NUMBER_BITS))

    def restart(self):
        self.phase = 0

    def advance(self):
        """Phase of the next sample, then the step after it."""
        phase = self.phase
        if self.pending is not None:
            lead = (self.number - self.pending[1]) % (1 << SAMPLE_NUMBER_BITS)
            if lead < 1 << (SAMPLE_NUMBER_BITS - 1):
                self.late = self.late or lead != 0
                self.step, self.pending = self.pending[0], None
        self.phase = (phase + self.step) & NCO_MASK
        self.number = (self.number + 1) % (1 << SAMPLE_NUMBER_BITS)
        return phase


def front_end(words, valid, nco_step=0, spectral_invert=False):
    """bb_i, bb_q, bb_ok and the saturation flag of every 28 Msps sample, in the
    order rx_front_end delivers them."""
    i, q, ok, saturated = decimate(words, valid, spectral_invert)
    phases = nco_phases(nco_step, len(i))
    bb_i, bb_q, rotated = rotate(i, q, phases)
    return bb_i, bb_q, ok, saturated | rotated


# generated rtl

GENERATED = "// generated by model/xpic/front_end.py (python3 model/xpic/front_end.py --write-rtl), do not edit"


def _width(low, high):
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high <= (1 << (bits - 1)) - 1):
        bits += 1
    return bits


def _sum_module(name, terms, rounding, pair_bound, out_bound, centre_bound=None):
    """A pipelined adder tree over the digit terms, one register level per
    adder level, then the rounding shift. Widths follow from the largest pair
    magnitude."""
    pair_width = _width(-pair_bound, pair_bound)
    nodes = []
    for index, (tap, shift, sign) in enumerate(terms):
        if shift >= 0:
            low, high = -pair_bound << shift, pair_bound << shift
        else:
            low, high = -pair_bound >> -shift, pair_bound >> -shift
        if sign < 0:
            low, high = -high, -low
        width = _width(low, high)
        if shift >= 0:
            expression = f"({width}'(pair_{tap}) <<< {shift})"
        else:
            expression = f"{width}'(pair_{tap} >>> {-shift})"
        if sign < 0:
            expression = f"-{expression}"
        nodes.append((f"term_{index}", expression, low, high))
    if centre_bound is not None:
        low, high = -centre_bound << (GUARD_BITS - 1), centre_bound << (GUARD_BITS - 1)
        width = _width(low, high)
        nodes.append(("term_centre", f"({width}'(centre) <<< {GUARD_BITS - 1})", low, high))
    literal = f"{_width(-abs(rounding), abs(rounding))}'sd{abs(rounding)}"
    nodes.append(("term_rounding", literal if rounding >= 0 else f"-{literal}", -abs(rounding), abs(rounding)))

    level = 0
    declarations = []
    body = []
    for wire, expression, low, high in nodes:
        width = _width(low, high)
        declarations.append(f"  logic signed [{width - 1}:0] {wire};")
        body.append(f"  assign {wire} = {expression};")
    current = nodes
    while len(current) > 1:
        level += 1
        following = []
        registers = []
        for pair in range(0, len(current) - 1, 2):
            a, b = current[pair], current[pair + 1]
            low, high = a[2] + b[2], a[3] + b[3]
            wire = f"sum_{level}_{pair // 2}"
            width = _width(low, high)
            declarations.append(f"  logic signed [{width - 1}:0] {wire};")
            registers.append(f"      {wire} <= {width}'({a[0]}) + {width}'({b[0]});")
            following.append((wire, None, low, high))
        if len(current) % 2:
            a = current[-1]
            wire = f"sum_{level}_{len(current) // 2}"
            width = _width(a[2], a[3])
            declarations.append(f"  logic signed [{width - 1}:0] {wire};")
            registers.append(f"      {wire} <= {a[0]};")
            following.append((wire, None, a[2], a[3]))
        body.append("")
        body.append("  always_ff @(posedge clk) begin")
        body.extend(registers)
        body.append("  end")
        current = following
    total = current[0]
    out_width = _width(-out_bound, out_bound)
    ports = [f"  input  logic signed [{pair_width - 1}:0] pair_{tap}," for tap in range(max(t for t, _, _ in terms) + 1)]
    if centre_bound is not None:
        centre_width = _width(-centre_bound, centre_bound)
        ports.append(f"  input  logic signed [{centre_width - 1}:0] centre,")
    text = [f"module {name} (", "  input  logic clk,"] + ports
    text.append(f"  output logic signed [{out_width - 1}:0] total")
    text.append(");")
    text.append("")
    text.extend(declarations)
    text.append("")
    text.extend(body)
    text.append("")
    text.append(f"  assign total = {out_width}'({total[0]} >>> {GUARD_BITS});")
    text.append("")
    text.append("endmodule")
    return "\n".join(text) + "\n", level, out_width


def halfband_sums_rtl():
    first, first_levels, first_width = _sum_module("rx_first_sum", FIRST_TERMS, FIRST_ROUNDING,
                                                   MIX_BOUND * 2, FIRST_BOUND)
    second, second_levels, second_width = _sum_module("rx_second_sum", SECOND_TERMS, SECOND_ROUNDING,
                                                      FIRST_BOUND * 2, SECOND_BOUND, FIRST_BOUND)
    return GENERATED + "\n" + first + "\n" + second, (first_levels, first_width), (second_levels, second_width)


def nco_table_rtl():
    lines = [GENERATED, "module rx_nco_table (",
             "  input  logic        clk,",
             f"  input  logic [{NCO_TABLE_BITS - 1}:0] sin_address,",
             f"  input  logic [{NCO_TABLE_BITS - 1}:0] cos_address,",
             "  output logic [16:0] sin_value,",
             "  output logic [16:0] cos_value",
             ");", "",
             f"  logic [16:0] table_rom [{1 << NCO_TABLE_BITS}];", "",
             "  initial begin"]
    for index, value in enumerate(NCO_TABLE):
        lines.append(f"    table_rom[{index}] = 17'd{value};")
    lines += ["  end", "",
              "  always_ff @(posedge clk) begin",
              "    sin_value <= table_rom[sin_address];",
              "    cos_value <= table_rom[cos_address];",
              "  end", "", "endmodule"]
    return "\n".join(lines) + "\n"


def write_rtl(folder):
    folder = Path(folder)
    sums, first, second = halfband_sums_rtl()
    (folder / "rx_halfband_sums.sv").write_text(sums)
    (folder / "rx_nco_table.sv").write_text(nco_table_rtl())
    return first, second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write-rtl", action="store_true", help="rewrite the generated files in rtl/rx_front_end")
    args = parser.parse_args()
    if args.write_rtl:
        folder = Path(__file__).resolve().parents[2] / "rtl" / "rx_front_end"
        first, second = write_rtl(folder)
        print(f"rx_first_sum: {first[0]} register levels, {first[1]}-bit output")
        print(f"rx_second_sum: {second[0]} register levels, {second[1]}-bit output")


if __name__ == "__main__":
    main()
