import argparse
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from xpic import waveform as wf

N = wf.FFT_SIZE
STAGES = 9
SYMBOL = wf.SYMBOL_SAMPLES
HALF_USED = wf.HALF_USED

# fft word sizes
SAMPLE_WIDTH = 16
STAGE_WIDTH = 17
TWIDDLE_FRAC = 16
STAGE_SHIFT = (1, 0, 1, 0, 1, 0, 1, 0, 1)
TWIDDLE_STAGES = (2, 4, 6, 8)

# output order: bin k sits at position k + 256 of the transform output
FIRST_POSITION = 256 - HALF_USED
LAST_POSITION = 256 + HALF_USED

# symbol grid, in phases of the 576-sample symbol
PEAK_PHASE = SYMBOL - 1
BACKOFF = 8
WINDOW_START = wf.PREFIX - BACKOFF
UPDATE_PHASE = 32
PERIOD_END = 287
RETIME_PHASE = 303

# A new nco_step is taken after the sample 16 samples after the update sample,
# which is phase 48 and ahead of the window.
NCO_LEAD = 16

# correlator and acquisition
CORR_LENGTH = wf.PREFIX
QUIET_LEVEL = 64
ACQ_THRESHOLD = 36
ACQ_TOLERANCE = 2
ACQ_COUNT = 3
TRACK_THRESHOLD = 24
LOSS_COUNT = 8
TIMING_FRAC = 10
TIMING_GAIN_SHIFT = 3
RATE_GAIN_SHIFT = 7
RATE_LIMIT = 1 << (TIMING_FRAC - 2)
SLIP_LIMIT = 3 << (TIMING_FRAC - 2)

# frequency loops
ANGLE_BITS = 12
CORDIC_STEPS = 10
CORDIC_SHIFT = 8
FREQ_GAIN_SHIFT = 1
LOCK_GAIN_SHIFT = 4
BIN_STEPS = (1 << 24) // N
NCO_PER_ANGLE = BIN_STEPS >> ANGLE_BITS
INT_RANGE = 15
INT_THRESHOLD = 4
INT_COUNT = 3
NCO_LIMIT = (INT_RANGE + 1) * BIN_STEPS

STATE_SEARCH = 0
STATE_FREQ = 1
STATE_LOCK = 2

_BITREV = np.array([int(f"{m:09b}"[::-1], 2) for m in range(N)])
_POSITION = np.arange(N)


def bit(m, s):
    return (m >> s) & 1


def twiddle_table():
    """W512**e as (cos, -sin) in s18.16, for e = 0 to 511."""
    e = np.arange(N)
    c = np.round(np.cos(2 * np.pi * e / N) * (1 << TWIDDLE_FRAC)).astype(np.int64)
    d = np.round(-np.sin(2 * np.pi * e / N) * (1 << TWIDDLE_FRAC)).astype(np.int64)
    return c, d


TWIDDLE_COS, TWIDDLE_SIN = twiddle_table()


def twiddle_exponent(s, m):
    """Exponent of W512 applied ahead of butterfly s at stream position m."""
    m = np.asarray(m)
    if s == 8:
        return np.where(bit(m, 8) == 1, (m % 256) + 256, 0)
    span = 1 << s
    return ((m % span) * (2 * bit(m, s) + bit(m, s + 1)) * (N // (4 * span))) % N


def round_shift(x, s):
    return (x + (1 << (s - 1))) >> s if s else x


def saturate(x, width):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    clipped = np.clip(x, low, high)
    return clipped, (x < low) | (x > high)


def fft512(x_i, x_q):
    """Transform of one 512-sample window as the RTL computes it.

    Returns the real and imaginary output words by position (position p holds
    bin p - 256, so the output is the DFT divided by 32 with DC at 256) and
    the number of stage outputs that saturated on either rail."""
    re = np.asarray(x_i, dtype=np.int64)[_BITREV]
    im = np.asarray(x_q, dtype=np.int64)[_BITREV]
    m = _POSITION
    saturations = 0

    for s in range(STAGES):
        span = 1 << s

        # twiddle product
        if s in TWIDDLE_STAGES:
            e = twiddle_exponent(s, m)
            c, d = TWIDDLE_COS[e], TWIDDLE_SIN[e]
            re, im = re * c - im * d, re * d + im * c
            re, sat_re = saturate(round_shift(re, TWIDDLE_FRAC), STAGE_WIDTH)
            im, sat_im = saturate(round_shift(im, TWIDDLE_FRAC), STAGE_WIDTH)
            saturations += int(np.count_nonzero(sat_re | sat_im))

        # -j on the lower leg of the second butterfly of a pair
        if s % 2 == 1:
            turn = (bit(m, s - 1) == 1) & (bit(m, s) == 1)
            re, im = np.where(turn, im, re), np.where(turn, -re, im)

        # butterfly
        top = m[bit(m, s) == 0]
        out_re, out_im = re.copy(), im.copy()
        out_re[top] = re[top] + re[top + span]
        out_im[top] = im[top] + im[top + span]
        out_re[top + span] = re[top] - re[top + span]
        out_im[top + span] = im[top] - im[top + span]

        width = SAMPLE_WIDTH if s == STAGES - 1 else STAGE_WIDTH
        re, sat_re = saturate(round_shift(out_re, STAGE_SHIFT[s]), width)
        im, sat_im = saturate(round_shift(out_im, STAGE_SHIFT[s]), width)
        saturations += int(np.count_nonzero(sat_re | sat_im))

    return re, im, saturations


def used_positions():
    p = np.arange(FIRST_POSITION, LAST_POSITION + 1)
    return p[p != 256]


def continual_positions(pol):
    return np.array(wf.CONTINUAL_K[pol]) + 256


# correlator

def sign_bits(x):
    return (np.asarray(x, dtype=np.int64) < 0).astype(np.int64)


def sign_product(new_i, new_q, old_i, old_q):
    """Half of sgn(new) * conj(sgn(old)) with sign bits, each rail -1, 0 or 1."""
    same_i = new_i == old_i
    same_q = new_q == old_q
    re = np.where(same_i & same_q, 1, np.where(~same_i & ~same_q, -1, 0))
    # imaginary part is (b c - a d) / 2 with a, b the new and c, d the old rails
    cross_1 = new_q == old_i
    cross_2 = new_i == old_q
    im = np.where(cross_1 & ~cross_2, 1, np.where(~cross_1 & cross_2, -1, 0))
    return re, im


def usable(bb_i, bb_q, bb_ok):
    """Samples that take part in the correlation: bb_ok and one rail outside the quiet band."""
    bb_i, bb_q = np.asarray(bb_i, dtype=np.int64), np.asarray(bb_q, dtype=np.int64)
    quiet_i = (bb_i >= -QUIET_LEVEL) & (bb_i < QUIET_LEVEL)
    quiet_q = (bb_q >= -QUIET_LEVEL) & (bb_q < QUIET_LEVEL)
    return np.asarray(bb_ok, dtype=bool) & ~(quiet_i & quiet_q)


def correlator(bb_i, bb_q, bb_ok=None):
    """Prefix correlation P(n) over 64 sign products and its L1 metric."""
    si, sq = sign_bits(bb_i), sign_bits(bb_q)
    count = len(si)
    bb_ok = np.ones(count, dtype=bool) if bb_ok is None else bb_ok
    live = usable(bb_i, bb_q, bb_ok)
    p_re = np.zeros(count, dtype=np.int64)
    p_im = np.zeros(count, dtype=np.int64)
    if count > N:
        p_re[N:], p_im[N:] = sign_product(si[N:], sq[N:], si[:-N], sq[:-N])
        both = live[N:] & live[:-N]
        p_re[N:] *= both
        p_im[N:] *= both
    c_re, c_im = np.cumsum(p_re), np.cumsum(p_im)
    lag_re = np.concatenate([np.zeros(CORR_LENGTH, dtype=np.int64), c_re[:-CORR_LENGTH]])
    lag_im = np.concatenate([np.zeros(CORR_LENGTH, dtype=np.int64), c_im[:-CORR_LENGTH]])
    sum_re, sum_im = c_re - lag_re, c_im - lag_im
    return sum_re, sum_im, np.abs(sum_re) + np.abs(sum_im)


def cordic_steps():
    return [int(np.round(np.arctan(2.0 ** -i) / (2 * np.pi) * (1 << ANGLE_BITS))) for i in range(CORDIC_STEPS)]


CORDIC_ANGLE = cordic_steps()


def cordic_angle(re, im):
    """Angle of re + j im in units of 2**-12 turn, wrapped to 12 bits."""
    x, y = int(re) << CORDIC_SHIFT, int(im) << CORDIC_SHIFT
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLE[i]
    half = 1 << (ANGLE_BITS - 1)
    return ((z + half) % (1 << ANGLE_BITS)) - half


def frequency_step(angle, gain_shift):
    return round_shift(angle * NCO_PER_ANGLE, gain_shift)


def wrap_offset(x):
    return ((x + SYMBOL // 2) % SYMBOL) - SYMBOL // 2


# integer search

def search_order():
    """0, -1, +1, -2, +2 and so on, so that a tie goes to the smaller offset."""
    order = [0]
    for offset in range(1, INT_RANGE + 1):
        order += [-offset, offset]
    return order


def integer_search(previous_re, previous_im, current_re, current_im, pol):
    """Best integer offset from the continual pilots of two adjacent windows."""
    best_metric, best_offset = -1, 0
    pilots = continual_positions(pol)
    for offset in search_order():
        p = pilots + offset
        now_re, now_im = current_re[p].astype(np.int64), current_im[p].astype(np.int64)

        # Windows are 576 samples apart, so an odd offset turns the pilots by
        # an odd multiple of 45 degrees. Turn them back by 45 degrees first.
        if offset % 2:
            now_re, now_im = now_re + now_im, now_im - now_re

        d_re, d_im = sign_product(sign_bits(now_re), sign_bits(now_im),
                                  sign_bits(previous_re[p]), sign_bits(previous_im[p]))
        metric = max(abs(int(d_re.sum())), abs(int(d_im.sum())))
        if metric > best_metric:
            best_metric, best_offset = metric, offset
    return best_offset, best_metric


@dataclass
class FdRecord:
    symbol: int
    ok: bool
    slip: int
    start: int
    fd_i: np.ndarray
    fd_q: np.ndarray


class SymbolSync:
    """Bit-exact reference of one polarization's symbol_sync, fed one sample at a time.

    push() takes one bb sample and returns the fd records of the windows that
    completed with it. nco_step and state hold the outputs after the sample."""

    def __init__(self, pol=wf.POL_A):
        self.pol = pol
        self.sample = 0
        self.state = STATE_SEARCH
        self.nco_step = 0
        self.saturations = 0
        self.nco_changes = []
        self.nco_loads = []
        self.state_changes = []
        self.windows = []

        # correlator
        self.signs = [(0, 0, False)] * N
        self.products = [(0, 0)] * CORR_LENGTH
        self.corr_re = self.corr_im = 0

        # grid
        self.phase, self.hold = 0, False
        self.grid, self.grid_slip = 0, 0

        # search
        self.period_open, self.best_metric, self.best_phase = False, 0, 0
        self.best_width, self.in_best = 0, False
        self.candidate, self.candidate_valid, self.agree, self.retime = 0, False, 0, False

        # tracking
        self.early = self.peak = 0
        self.peak_re = self.peak_im = 0
        self.seen = 0
        self.timing = self.rate = 0
        self.miss = 0
        self.pending_slip, self.pending_step = 0, 0

        # windows and integer search
        self.capture = None
        self.epoch = 0
        self.previous = None
        self.results = {}
        self.int_agree, self.int_last = 0, 0
        self.emitted = 0

    def correlate(self, bb_i, bb_q, bb_ok):
        n = self.sample
        new = (int(bb_i < 0), int(bb_q < 0), bool(usable(bb_i, bb_q, bb_ok)))
        old = self.signs[n % N]
        self.signs[n % N] = new
        if n >= N and new[2] and old[2]:
            re, im = sign_product(np.array(new[0]), np.array(new[1]), np.array(old[0]), np.array(old[1]))
            product = (int(re), int(im))
        else:
            product = (0, 0)
        leaving = self.products[n % CORR_LENGTH]
        self.products[n % CORR_LENGTH] = product
        self.corr_re += product[0] - leaving[0]
        self.corr_im += product[1] - leaving[1]
        return self.corr_re, self.corr_im, abs(self.corr_re) + abs(self.corr_im)

    def enter_search(self):
        self.state = STATE_SEARCH
        self.period_open, self.candidate_valid, self.agree, self.retime = False, False, 0, False
        self.capture = None
        self.int_agree = 0
        self.pending_slip, self.pending_step = 0, 0
        self.results.clear()

    def update(self, n):
        """Update sample of a grid symbol: frequency steps, integer decision, slip."""
        self.grid += 1
        slip = 0
        if self.state != STATE_SEARCH:
            step = self.nco_step + self.pending_step
            slip = self.pending_slip
            found = self.results.pop(self.grid - 2, None)
            if found is not None:
                offset, score = found
                if score < INT_THRESHOLD:
                    self.int_agree = 0
                elif self.int_agree > 0 and offset == self.int_last:
                    self.int_agree += 1
                else:
                    self.int_agree = 1
                self.int_last = offset
                if self.int_agree >= INT_COUNT:
                    self.int_agree = 0
                    if offset == 0:
                        self.state = STATE_LOCK
                    else:
                        step += offset * BIN_STEPS
                        self.epoch += 1
                        self.results.clear()
                        self.state = STATE_FREQ
            step = int(np.clip(step, -NCO_LIMIT, NCO_LIMIT))
            self.nco_loads.append((n, step))
            if step != self.nco_step:
                self.nco_step = step
                self.nco_changes.append((n, step))
            self.pending_slip, self.pending_step = 0, 0
        for old in [key for key in self.results if key < self.grid - 1]:
            del self.results[old]
        self.grid_slip = slip
        return slip

    def search(self, ph, metric):
        # the run of samples that share the largest metric, from its first sample
        if ph == PERIOD_END + 1:
            self.period_open, self.best_metric, self.best_phase = True, metric, ph
            self.best_width, self.in_best = 0, True
        elif self.period_open:
            if metric > self.best_metric:
                self.best_metric, self.best_phase = metric, ph
                self.best_width, self.in_best = 0, True
            elif metric == self.best_metric and self.in_best:
                self.best_width += 1
            else:
                self.in_best = False
        if ph == PERIOD_END and self.period_open:
            if self.best_metric >= ACQ_THRESHOLD:
                centre = (self.best_phase + (self.best_width >> 1)) % SYMBOL
                offset = int(wrap_offset(centre - PEAK_PHASE))
                if self.candidate_valid and abs(int(wrap_offset(offset - self.candidate))) <= ACQ_TOLERANCE:
                    self.agree += 1
                else:
                    self.agree = 1
                self.candidate, self.candidate_valid = offset, True
            else:
                self.agree, self.candidate_valid = 0, False
            if self.agree >= ACQ_COUNT:
                self.retime = True

    def track(self, ph, metric, corr_re, corr_im):
        if ph == PEAK_PHASE - 1:
            self.early, self.seen = metric, 1
            return
        if ph == PEAK_PHASE and self.seen == 1:
            self.peak, self.peak_re, self.peak_im, self.seen = metric, corr_re, corr_im, 2
            return
        if not (ph == 0 and self.seen == 2):
            self.seen = 0
            return
        self.seen = 0
        late = metric
        found_peak = self.peak >= TRACK_THRESHOLD
        self.miss = 0 if found_peak else self.miss + 1
        predicted = self.timing + self.rate
        if found_peak:
            innovation = ((late - self.early) << (TIMING_FRAC - 1)) - predicted
            self.timing = predicted + (innovation >> TIMING_GAIN_SHIFT)
            self.rate = int(np.clip(self.rate + (innovation >> RATE_GAIN_SHIFT), -RATE_LIMIT, RATE_LIMIT))
        else:
            self.timing = predicted
        if self.timing > SLIP_LIMIT:
            self.pending_slip = 1
            self.timing -= 1 << TIMING_FRAC
        elif self.timing < -SLIP_LIMIT:
            self.pending_slip = -1
            self.timing += 1 << TIMING_FRAC
        else:
            self.pending_slip = 0
        if found_peak:
            shift = LOCK_GAIN_SHIFT if self.state == STATE_LOCK else FREQ_GAIN_SHIFT
            self.pending_step = frequency_step(cordic_angle(self.peak_re, self.peak_im), shift)
        else:
            self.pending_step = 0
        if self.miss >= LOSS_COUNT:
            self.enter_search()

    def finish_window(self, done):
        fd_i, fd_q, saturations = fft512(done["i"], done["q"])
        self.saturations += saturations
        self.windows.append(done["start"])
        record = None
        if done["emit"]:
            used = used_positions()
            record = FdRecord(self.emitted & 0xFFFF, done["ok"], done["slip"], done["start"],
                              fd_i[used].copy(), fd_q[used].copy())
            self.emitted += 1
        previous = self.previous
        if (previous is not None and previous["grid"] == done["grid"] - 1
                and previous["epoch"] == done["epoch"] == self.epoch):
            self.results[done["grid"]] = integer_search(previous["fd_i"], previous["fd_q"], fd_i, fd_q, self.pol)
        self.previous = {"grid": done["grid"], "epoch": done["epoch"], "fd_i": fd_i, "fd_q": fd_q}
        return record

    def push(self, bb_i, bb_q, bb_ok=True):
        n = self.sample
        corr_re, corr_im, metric = self.correlate(int(bb_i), int(bb_q), bb_ok)
        ph = self.phase
        next_phase = (ph + 1) % SYMBOL
        held, self.hold = self.hold, False

        if ph == UPDATE_PHASE and not held:
            slip = self.update(n)
            if slip == 1:
                next_phase, self.hold = ph, True
            elif slip == -1:
                next_phase = ph + 2

        if self.state == STATE_SEARCH:
            self.search(ph, metric)
            if ph == RETIME_PHASE and self.retime:
                next_phase = (ph + 1 - self.candidate) % SYMBOL
                self.state = STATE_FREQ
                self.retime = False
                self.timing, self.rate = 0, 0
                self.miss, self.seen = 0, 0
                self.pending_slip, self.pending_step = 0, 0
                self.previous = None
                self.int_agree = 0
                self.results.clear()
        else:
            self.track(ph, metric, corr_re, corr_im)

        records = []
        if self.capture is not None:
            self.capture["i"].append(int(bb_i))
            self.capture["q"].append(int(bb_q))
            self.capture["ok"] = self.capture["ok"] and bool(bb_ok)
            if len(self.capture["i"]) == N:
                done, self.capture = self.capture, None
                record = self.finish_window(done)
                if record is not None:
                    records.append(record)
        elif ph == WINDOW_START and self.state != STATE_SEARCH:
            self.capture = {"i": [int(bb_i)], "q": [int(bb_q)], "ok": bool(bb_ok), "start": n,
                            "grid": self.grid, "epoch": self.epoch, "slip": self.grid_slip,
                            "emit": self.state == STATE_LOCK}

        if not self.state_changes or self.state_changes[-1][1] != self.state:
            self.state_changes.append((n, self.state))
        self.phase = next_phase
        self.sample += 1
        return records


@dataclass
class SyncResult:
    records: list
    nco: list
    states: list
    saturations: int
    windows: list
    loads: list


def symbol_sync(bb_i, bb_q, bb_ok=None, pol=wf.POL_A):
    """fd records of the bb stream, with nco_step changes and states by sample index."""
    sync = SymbolSync(pol)
    bb_ok = np.ones(len(bb_i), dtype=bool) if bb_ok is None else bb_ok
    records = []
    for i, q, ok in zip(bb_i, bb_q, bb_ok):
        records += sync.push(i, q, ok)
    return SyncResult(records, sync.nco_changes, sync.state_changes, sync.saturations, sync.windows, sync.nco_loads)


def closed_loop(i, q, ok, pol=wf.POL_A, restarts=()):
    """rx_front_end's rotator and symbol_sync in a loop, on decimated samples
    before rotation. The phase restarts at zero at every sample index in
    restarts, as it does at the first sample after an adc reset. Returns the
    rotated samples, their rotator saturation flags, the SymbolSync, the fd
    records and the Nco."""
    from xpic import front_end as fe

    nco = fe.Nco()
    sync = SymbolSync(pol)
    count = len(i)
    bb_i = np.zeros(count, dtype=np.int64)
    bb_q = np.zeros(count, dtype=np.int64)
    flags = np.zeros(count, dtype=bool)
    restarts = set(int(n) for n in restarts)
    records = []
    for n in range(count):
        if n in restarts:
            nco.restart()
        phase = nco.advance()
        out_i, out_q, flag = fe.rotate([i[n]], [q[n]], [phase])
        bb_i[n], bb_q[n], flags[n] = out_i[0], out_q[0], flag[0]
        loads = len(sync.nco_loads)
        records += sync.push(bb_i[n], bb_q[n], bool(ok[n]))
        for update, step in sync.nco_loads[loads:]:
            nco.load(step, update + NCO_LEAD)
    return bb_i, bb_q, flags, sync, records, nco


# test streams

def make_signal(symbols, pol=wf.POL_A, level=0.2, freq_offset=0.0, ppm=0.0, snr_db=None,
                lead=300, seed=1, order=4, jump_at=None, jump=0.0):
    """Continuous traffic on one polarization as complex samples in LSB of s16.15.

    level is the rms of the complex sample in full scale, freq_offset is in
    hertz, ppm is the far DAC clock against this ADC, and jump adds a further
    offset in hertz from sample jump_at on. Returns the samples, the sample
    position of every symbol start and the used bins sent."""
    rng = np.random.default_rng(seed)
    scale = level * 32768 * N / np.sqrt(wf.USED_BINS)
    k = wf.k_of_u(np.arange(wf.USED_BINS))
    phase_state = 0
    frames = []
    for number in range(symbols):
        labels = rng.integers(0, 1 << order, wf.DATA_BINS)
        data = wf.qam_map(labels, order)
        phase_state = (phase_state + int(rng.integers(0, 4))) % 4
        frames.append(wf.assemble_symbol(pol, number % wf.PILOT_CYCLE, data, phase_state))
    total = lead + symbols * SYMBOL
    rate = 1.0 + ppm * 1e-6
    t = (np.arange(total) - lead) * rate
    x = np.zeros(total, dtype=complex)
    starts = []
    for number, used in enumerate(frames):
        begin = number * SYMBOL
        inside = (t >= begin) & (t < begin + SYMBOL)
        local = t[inside] - begin - wf.PREFIX
        x[inside] = np.exp(2j * np.pi * np.outer(local, k) / N) @ used / N
        starts.append(lead + begin / rate)
    x *= scale
    n = np.arange(total)
    frequency = np.full(total, freq_offset)
    if jump_at is not None:
        frequency[jump_at:] += jump
    x *= np.exp(2j * np.pi * np.cumsum(frequency) / wf.SAMPLE_RATE)
    if snr_db is not None:
        noise = np.sqrt(np.mean(np.abs(x[lead:]) ** 2) / 10 ** (snr_db / 10) / 2)
        x += noise * (rng.standard_normal(total) + 1j * rng.standard_normal(total))
    return x, np.array(starts), np.array(frames)


def quantize(x):
    bb_i = np.clip(np.round(np.real(x)), -32768, 32767).astype(np.int64)
    bb_q = np.clip(np.round(np.imag(x)), -32768, 32767).astype(np.int64)
    return bb_i, bb_q


def make_stream(symbols, **options):
    """Quantized bb stream of make_signal, with the symbol starts."""
    x, starts, _ = make_signal(symbols, **options)
    bb_i, bb_q = quantize(x)
    return bb_i, bb_q, starts


# twiddle rom source

def twiddle_rom_entries(s):
    positions = np.arange(4 << s) if s < 8 else np.arange(N)
    e = twiddle_exponent(s, positions)
    return TWIDDLE_COS[e], TWIDDLE_SIN[e]


def write_twiddle_source(path):
    width = 2 * (TWIDDLE_FRAC + 2)
    mask = (1 << (TWIDDLE_FRAC + 2)) - 1
    lines = ["// generated by model/xpic/symbol_sync.py --twiddles, do not edit",
             "", "module symbol_sync_twiddle #(", "  parameter int STAGE = 2", ") (",
             "  input  logic                                    clk,",
             "  input  logic [((STAGE == 8) ? 8 : STAGE + 1):0]  position,",
             f"  output logic [{width - 1}:0]                             value", ");", ""]
    lines.append("  generate")
    for number, s in enumerate(TWIDDLE_STAGES):
        c, d = twiddle_rom_entries(s)
        bits = int(np.log2(len(c)))
        keyword = "if" if number == 0 else "end else if"
        lines.append(f"    {keyword} (STAGE == {s}) begin : g_stage{s}")
        lines.append("      always_ff @(posedge clk) begin")
        lines.append("        case (position)")
        for index in range(len(c)):
            word = ((int(c[index]) & mask) << (TWIDDLE_FRAC + 2)) | (int(d[index]) & mask)
            lines.append(f"          {bits}'d{index}: value <= {width}'h{word:09x};")
        lines.append("          default: value <= '0;")
        lines.append("        endcase")
        lines.append("      end")
    lines.append("    end")
    lines.append("  endgenerate")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--twiddles", metavar="PATH", help="write the twiddle ROM source")
    args = parser.parse_args()
    if args.twiddles:
        write_twiddle_source(args.twiddles)


if __name__ == "__main__":
    main()
