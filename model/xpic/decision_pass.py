import numpy as np

from . import waveform as wf

# Bins are handled on a k grid from -216 to +216 with the dc bin held at zero,
# so that tap neighbours are neighbours in frequency across dc.
GRID = wf.USED_BINS + 1
GRID_OF_U = wf.k_of_u(np.arange(wf.USED_BINS)) + wf.HALF_USED

# tap spans: co-polar and cross-polar kernel half widths of each build
THREE_TAP = (1, 1)
FIVE_TAP = (2, 1)

# expected reference energy of one stream and symbol
ENERGY_DATA = wf.DATA_BINS + wf.PILOTS_PER_POL * wf.PILOT_BOOST ** 2
ENERGY_PILOTS = wf.PILOTS_PER_POL * wf.PILOT_BOOST ** 2


def sign_energy(order, blanked=False):
    """Expected sum over one symbol of |Re x| + |Im x| of a stream, the
    normalization of a correlation against the signs of the reference."""
    pilots = wf.PILOTS_PER_POL * wf.PILOT_BOOST
    if blanked:
        return pilots
    side = 1 << (order // 2)
    return 2 * wf.DATA_BINS * wf.qam_scale(order) * side / 2 + pilots


def csign(x):
    return np.sign(x.real) + 1j * np.sign(x.imag)


def to_grid(values):
    values = np.asarray(values)
    grid = np.zeros(values.shape[:-1] + (GRID,), dtype=values.dtype)
    grid[..., GRID_OF_U] = values
    return grid


def from_grid(grid):
    return np.asarray(grid)[..., GRID_OF_U]


def shifted(grid, m):
    """Value at k - m, zero outside the grid."""
    out = np.zeros_like(grid)
    if m > 0:
        out[..., m:] = grid[..., :-m]
    elif m < 0:
        out[..., :m] = grid[..., -m:]
    else:
        out[...] = grid
    return out


def pilot_reference(position, phase_state):
    """Known values x[t, u] on the pilot and null bins, and the mask of those bins."""
    reference = np.zeros((2, wf.USED_BINS), dtype=complex)
    known = np.zeros(wf.USED_BINS, dtype=bool)
    for t in range(2):
        bins = wf.pilot_bins(t, position)
        reference[t, bins] = wf.pilot_values(t, bins, phase_state[t])
        known[bins] = True
    return reference, known


def slice_symbols(equalized, position, phase_state, orders, blanked=(False, False)):
    """Reference of the next pass: decisions on data bins, pilots, nulls."""
    reference, _ = pilot_reference(position, phase_state)
    data = wf.data_bins(0, position)
    equalized = np.where(np.isfinite(equalized), equalized, 0)
    for t in range(2):
        if not blanked[t]:
            reference[t, data] = wf.qam_slice(equalized[t, data], orders[t])
    return reference


def separate(weights, received):
    """s[t, u] = sum over r of w[u, t, r] y[r, u]."""
    return np.einsum("utr,ru->tu", weights, received)


def kernel_offsets(span):
    co_half, cross_half = span
    pairs = []
    for t in range(2):
        for v in range(2):
            half = co_half if t == v else cross_half
            for m in range(-half, half + 1):
                pairs.append((t, v, m))
    return pairs


def float_pass(separated, reference, previous_gain, span=None, blanked=(False, False), stride=1,
               orders=(10, 10), correlation="sign"):
    """One decision pass in floating point.

    span None is pass 1: pilots only, co-polar common phase only. Otherwise
    the reference holds the previous pass's decisions on every bin and the
    kernels of span are estimated from the bins selected by stride.
    Returns the equalized symbols, the co-polar centre taps (the gains) and
    the kernels as a dict keyed (t, v, m)."""
    x_grid = to_grid(reference)
    s_grid = to_grid(separated)
    if span is None:
        pilots_only = np.zeros(wf.USED_BINS, dtype=bool)
        pilots_only[np.abs(reference).max(axis=0) > 0] = True
        select = to_grid(pilots_only)
        energy = np.full(2, ENERGY_PILOTS)
        if correlation == "sign":
            energy = np.array([sign_energy(o, True) for o in orders])
        pairs = [(0, 0, 0), (1, 1, 0)]
    else:
        select = np.zeros(GRID, dtype=bool)
        select[GRID_OF_U[::stride]] = True
        energy = np.array([ENERGY_PILOTS if b else ENERGY_DATA for b in blanked]) / stride
        if correlation == "sign":
            energy = np.array([sign_energy(o, b) for o, b in zip(orders, blanked)]) / stride
        pairs = kernel_offsets(span)

    error = (s_grid - previous_gain[:, None] * x_grid) * select
    regressor = csign(x_grid) if correlation == "sign" else x_grid
    kernel = {}
    for t, v, m in pairs:
        kernel[(t, v, m)] = np.sum(error[t] * np.conj(shifted(regressor[v], m))) / energy[v]
    gain = previous_gain + np.array([kernel[(0, 0, 0)], kernel[(1, 1, 0)]])

    corrected = s_grid.copy()
    for (t, v, m), tap in kernel.items():
        if t == v and m == 0:
            continue
        corrected[t] -= tap * shifted(x_grid[v], m)
    # a stream with nothing separated (receiver lost) keeps a unit gain
    divisor = np.where(np.abs(gain) > 0, gain, 1)
    corrected /= divisor[:, None]
    return from_grid(corrected), gain, kernel


def float_passes(record, orders, span=THREE_TAP, blanked=(False, False), stride=1, correlation="sign"):
    """The three passes of one symbol in floating point."""
    position = record["position"]
    state = record["phase_state"]
    separated = separate(record["weights"], record["y"])
    reference, _ = pilot_reference(position, state)
    gain = np.exp(1j * record["tx_phase"])
    outputs = []
    equalized, gain, _ = float_pass(separated, reference, gain, None, blanked, 1, orders, correlation)
    outputs.append(equalized)
    for _ in range(2):
        reference = slice_symbols(equalized, position, state, orders, blanked)
        equalized, gain, _ = float_pass(separated, reference, gain, span, blanked, stride, orders, correlation)
        outputs.append(equalized)
    return outputs


# Integer model. Words are held as int64 pairs (re, im). Every rounding is
# round half up, (x + 2**(s-1)) >> s, and every saturation is counted.

FD_GAIN = 0.25 * np.sqrt(wf.FFT_SIZE) / 32
Y_FRAC = 15
W_FRAC = 8
S_FRAC = 12
X_FRAC = 8
E_FRAC = 10
E_BITS = 12
GAIN_FRAC = 15
GAIN_BITS = 17
TAP_FRAC = 13
TAP_BITS = 12
CORRELATION_DROP = 4
CORRELATION_BITS = 18
RECIP_FRAC = 24
RECIP_PILOTS_FRAC = 20
RECIP = {order: int(round(2**RECIP_FRAC / sign_energy(order))) for order in wf.ORDERS}
RECIP_PILOTS = int(round(2**RECIP_PILOTS_FRAC / sign_energy(2, True)))
QUOTIENT_FRAC = 15
QUOTIENT_LIMIT = 2**17 - 1
SLICE_FRAC = 13
LLR_GAIN = 1 / 8
LLR_GAIN_FRAC = 2
SPACING_FRAC = 16
SCALE_FRAC = 8
PILOT_VALUE = int(round(wf.PILOT_BOOST * 2**X_FRAC))


def rnd(x, s):
    return (np.asarray(x, dtype=np.int64) + (1 << (s - 1))) >> s


class Saturation:
    """Saturates to a signed width and counts what it clips, by name. A clamp
    that is part of normal operation is tallied in clamps and not counted."""

    def __init__(self):
        self.counts = {}
        self.clamps = {}

    def __call__(self, name, x, bits, signed=True, counted=True):
        x = np.asarray(x, dtype=np.int64)
        if signed:
            low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
        else:
            low, high = 0, (1 << bits) - 1
        over = int(np.count_nonzero((x < low) | (x > high)))
        if over:
            tally = self.counts if counted else self.clamps
            tally[name] = tally.get(name, 0) + over
        return np.clip(x, low, high)


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def side_of(order):
    return 1 << (order // 2)


def slice_gain(order):
    return int(round(2**SLICE_FRAC / (2 * wf.qam_scale(order))))


def spacing(order):
    return int(round(wf.qam_scale(order) * 2**SPACING_FRAC))


def level_value(order):
    """s10.8 value of every odd level, indexed by (level + side - 1) / 2."""
    side = side_of(order)
    levels = np.arange(-(side - 1), side, 2)
    return np.round(levels * wf.qam_scale(order) * 2**X_FRAC).astype(np.int64)


def integer_pilots(position, phase_state):
    """s10.8 reference of the pilot and null bins, zero elsewhere, and their mask."""
    re = np.zeros((2, wf.USED_BINS), dtype=np.int64)
    im = np.zeros((2, wf.USED_BINS), dtype=np.int64)
    known = np.zeros(wf.USED_BINS, dtype=bool)
    for t in range(2):
        bins = wf.pilot_bins(t, position)
        sign = wf.PILOT_SIGN[t, bins]
        quarter = np.where(np.isin(bins, wf.continual_bins(t)), phase_state[t] % 4, 0)
        re[t, bins] = np.choose(quarter, [1, 0, -1, 0]) * sign * PILOT_VALUE
        im[t, bins] = np.choose(quarter, [0, 1, 0, -1]) * sign * PILOT_VALUE
        known[bins] = True
    return (re, im), known


def integer_slice(equalized, order):
    """Nearest level of each axis of s16.12 words, returned as s10.8 values."""
    side = side_of(order)
    table = level_value(order)
    out = []
    for axis in equalized:
        index = (axis * slice_gain(order)) >> (S_FRAC + SLICE_FRAC)
        level = np.clip(2 * index + 1, -(side - 1), side - 1)
        out.append(table[(level + side - 1) // 2])
    return out[0], out[1]


def integer_gain(centre, saturate):
    """s17.15 gain conj(c) / |c|^2 from the s17.15 centre tap c."""
    power = centre[0] * centre[0] + centre[1] * centre[1]
    quotient = (np.int64(1) << (2 * GAIN_FRAC + QUOTIENT_FRAC)) // np.maximum(power, 1)
    quotient = np.minimum(quotient, QUOTIENT_LIMIT)
    shift = GAIN_FRAC + QUOTIENT_FRAC - GAIN_FRAC
    return (saturate("gain", rnd(centre[0] * quotient, shift), GAIN_BITS),
            saturate("gain", rnd(-centre[1] * quotient, shift), GAIN_BITS))


def eq_scale(llr_gain, order, erased, saturate):
    """u16.8 eq_scale = llr_gain (u16.2) times the level spacing of the order,
    zero for an erased stream."""
    shift = LLR_GAIN_FRAC + SPACING_FRAC - SCALE_FRAC

    # at high SINR the scale clamps on most bins while the LLRs clip at +/-3
    # anyway, so the clamp is not counted as a saturation
    scale = saturate("eq_scale", rnd(llr_gain * spacing(order), shift), 16, signed=False, counted=False)
    return np.zeros_like(scale) if erased else scale


def _grid(x):
    return to_grid(x[0]), to_grid(x[1])


def _shifted(x, m):
    return shifted(x[0], m), shifted(x[1], m)


def integer_separate(record, saturate):
    """s16.12 separated bins s[t] = sum over r of w[t][r] y[r]."""
    w_re, w_im = record["w"]
    y_re, y_im = record["y"]
    re = np.zeros((2, wf.USED_BINS), dtype=np.int64)
    im = np.zeros((2, wf.USED_BINS), dtype=np.int64)
    shift = W_FRAC + Y_FRAC - S_FRAC
    for t in range(2):
        total_re = np.zeros(wf.USED_BINS, dtype=np.int64)
        total_im = np.zeros(wf.USED_BINS, dtype=np.int64)
        for r in range(2):
            p_re, p_im = cmul((w_re[t, r], w_im[t, r]), (y_re[r], y_im[r]))
            total_re += p_re
            total_im += p_im
        re[t] = saturate("separated", rnd(total_re, shift), 16)
        im[t] = saturate("separated", rnd(total_im, shift), 16)
    return re, im


def integer_kernels(separated, reference, known, previous_gain, span, recip, saturate):
    """Sweep 1 and the solve: error, sign correlations, taps, centre taps."""
    s = _grid(separated)
    x = _grid(reference)
    select = to_grid(known)

    # error against the reference, in s12.10
    shift = GAIN_FRAC + X_FRAC - S_FRAC
    error = []
    for t in range(2):
        p_re, p_im = cmul((previous_gain[0][t], previous_gain[1][t]), (x[0][t], x[1][t]))
        e_re = (s[0][t] - rnd(p_re, shift)) * select
        e_im = (s[1][t] - rnd(p_im, shift)) * select
        error.append((saturate("error", rnd(e_re, S_FRAC - E_FRAC), E_BITS),
                      saturate("error", rnd(e_im, S_FRAC - E_FRAC), E_BITS)))

    # correlations against the signs of the reference
    pairs = [(0, 0, 0), (1, 1, 0)] if span is None else kernel_offsets(span)
    correlations = {}
    for t, v, m in pairs:
        sign_re, sign_im = _shifted((np.sign(x[0][v]), np.sign(x[1][v])), m)
        e_re, e_im = error[t]
        correlations[(t, v, m)] = (int(np.sum(e_re * sign_re + e_im * sign_im)),
                                   int(np.sum(e_im * sign_re - e_re * sign_im)))

    # correlations to s18.6, taps to s12.13, centre taps to s17.15
    taps = {}
    centre_re = np.array(previous_gain[0], dtype=np.int64)
    centre_im = np.array(previous_gain[1], dtype=np.int64)
    for (t, v, m), (r_re, r_im) in correlations.items():
        value, frac = recip[v]

        # a pilots-only sum has 16 terms and keeps every bit
        drop = CORRELATION_DROP - (RECIP_FRAC - frac)
        if drop:
            r_re = rnd(r_re, drop)
            r_im = rnd(r_im, drop)
        r_re = int(saturate("correlation", r_re, CORRELATION_BITS))
        r_im = int(saturate("correlation", r_im, CORRELATION_BITS))
        if t == v and m == 0:
            shift = E_FRAC - CORRELATION_DROP + RECIP_FRAC - GAIN_FRAC
            centre_re[t] += rnd(r_re * value, shift)
            centre_im[t] += rnd(r_im * value, shift)
        else:
            shift = E_FRAC - CORRELATION_DROP + RECIP_FRAC - TAP_FRAC
            taps[(t, v, m)] = (int(saturate("tap", rnd(r_re * value, shift), TAP_BITS)),
                               int(saturate("tap", rnd(r_im * value, shift), TAP_BITS)))
    centre = (saturate("centre", centre_re, GAIN_BITS), saturate("centre", centre_im, GAIN_BITS))
    return correlations, taps, centre


def integer_correct(separated, reference, taps, gain, saturate):
    """Sweep 2: interference removal, then the common gain and phase."""
    s = _grid(separated)
    x = _grid(reference)
    re = np.zeros((2, wf.USED_BINS), dtype=np.int64)
    im = np.zeros((2, wf.USED_BINS), dtype=np.int64)
    for t in range(2):
        total_re = np.zeros(GRID, dtype=np.int64)
        total_im = np.zeros(GRID, dtype=np.int64)
        for (tt, v, m), tap in taps.items():
            if tt == t:
                p_re, p_im = cmul(tap, _shifted((x[0][v], x[1][v]), m))
                total_re += p_re
                total_im += p_im
        shift = TAP_FRAC + X_FRAC - S_FRAC
        c_re = saturate("corrected", s[0][t] - rnd(total_re, shift), 16)
        c_im = saturate("corrected", s[1][t] - rnd(total_im, shift), 16)
        p_re, p_im = cmul((gain[0][t], gain[1][t]), (c_re, c_im))
        re[t] = saturate("equalized", rnd(from_grid(p_re), GAIN_FRAC), 16)
        im[t] = saturate("equalized", rnd(from_grid(p_im), GAIN_FRAC), 16)
    return re, im


def integer_pass(record, span=None, last=False, saturate=None):
    """One pass on integer words.

    A record without "s" is the estimator's and gives pass 1 (separation,
    pilots only, common phase only). Otherwise span sets the kernels. Returns
    the record for the next pass, the equalized s16.12 words and the
    quantities of the solve. The last pass leaves the reference unchanged."""
    saturate = Saturation() if saturate is None else saturate
    position = record["position"]
    state = record["phase_state"]
    orders = record["orders"]
    blanked = record["blanked"]
    first = "s" not in record

    if first:
        separated = integer_separate(record, saturate)
        reference, known = integer_pilots(position, state)
        recip = [(RECIP_PILOTS, RECIP_PILOTS_FRAC)] * 2
        span = None
    else:
        separated = record["s"]
        reference = record["x"]
        known = np.ones(wf.USED_BINS, dtype=bool)
        recip = [(RECIP_PILOTS, RECIP_PILOTS_FRAC) if b else (RECIP[o], RECIP_FRAC)
                 for o, b in zip(orders, blanked)]

    correlations, taps, centre = integer_kernels(separated, reference, known, record["gain"], span, recip,
                                                 saturate)
    gain = integer_gain(centre, saturate)
    equalized = integer_correct(separated, reference, taps, gain, saturate)

    out = {key: record[key] for key in ("symbol", "position", "orders", "phase_state", "blanked", "erased",
                                         "filler", "llr_gain")}
    out["s"] = separated
    out["gain"] = centre
    if last:
        out["x"] = reference
    else:
        (re, im), _ = integer_pilots(position, state)
        data = wf.data_bins(0, position)
        for t in range(2):
            if not blanked[t]:
                d_re, d_im = integer_slice((equalized[0][t, data], equalized[1][t, data]), orders[t])
                re[t, data] = d_re
                im[t, data] = d_im
        out["x"] = (re, im)
    solve = {"correlations": correlations, "taps": taps, "centre": centre, "gain": gain}
    return out, equalized, solve


def eq_outputs(record, equalized, saturate=None):
    """Words to soft_demapper: per stream the data bins' s16.12 values and
    u16.8 eq_scale, or nothing for a filler symbol."""
    saturate = Saturation() if saturate is None else saturate
    if record["filler"]:
        return []
    data = wf.data_bins(0, record["position"])
    words = []
    for t in range(2):
        scale = eq_scale(record["llr_gain"][t, data], record["orders"][t], record["erased"][t], saturate)
        words.append({"stream": t, "i": equalized[0][t, data], "q": equalized[1][t, data], "scale": scale,
                      "order": record["orders"][t], "erase": record["erased"][t]})
    return words


def quantize_record(record, orders, symbol=0, blanked=(False, False), erased=(False, False), filler=False):
    """Integer estimator record from the float estimator's output."""
    y = record["y"] * FD_GAIN * 2**Y_FRAC
    w = np.moveaxis(record["weights"], 0, 2) / FD_GAIN * 2**W_FRAC
    phase = record["tx_phase"]
    noise = record["noise"] * np.sum(np.abs(record["weights"]) ** 2, axis=2).T
    llr_gain = 4 * LLR_GAIN / np.maximum(noise, 1e-12) * 2**LLR_GAIN_FRAC
    llr_gain[np.array(erased, dtype=bool)] = 0
    saturate = Saturation()
    return {
        "symbol": symbol,
        "position": record["position"],
        "orders": tuple(orders),
        "phase_state": tuple(int(v) for v in record["phase_state"]),
        "blanked": tuple(blanked),
        "erased": tuple(erased),
        "filler": filler,
        "gain": (np.round(np.cos(phase) * 2**GAIN_FRAC).astype(np.int64),
                 np.round(np.sin(phase) * 2**GAIN_FRAC).astype(np.int64)),
        "y": (saturate("y", np.round(y.real), 16), saturate("y", np.round(y.imag), 16)),
        "w": (saturate("w", np.round(w.real), 17), saturate("w", np.round(w.imag), 17)),
        "llr_gain": saturate("llr_gain", np.round(llr_gain), 16, signed=False),
    }


def integer_passes(record, orders, span=THREE_TAP, saturate=None):
    """The three passes of one symbol from the float estimator's record.
    Returns each pass's equalized symbols as complex values."""
    saturate = Saturation() if saturate is None else saturate
    current = quantize_record(record, orders)
    outputs = []
    for number in (1, 2, 3):
        current, equalized, _ = integer_pass(current, span, number == 3, saturate)
        outputs.append((equalized[0] + 1j * equalized[1]) / 2**S_FRAC)
    return outputs
