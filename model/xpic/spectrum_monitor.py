import argparse
from pathlib import Path

import numpy as np

SAMPLE_RATE = 112e6
POINTS = 1024
HALF = POINTS // 2
BINS = HALF + 1
BIN_SPACING = SAMPLE_RATE / POINTS

# window
SIDELOBE_DB = 80.0
WINDOW_BITS = 17
WINDOW_MAX = (1 << WINDOW_BITS) - 1
WINDOW_SHIFT = 16

# fft datapath
DATA_WIDTH = 18
DATA_MAX = (1 << (DATA_WIDTH - 1)) - 1
DATA_MIN = -(1 << (DATA_WIDTH - 1))
TWIDDLE_BITS = 17
TWIDDLE_MAX = (1 << TWIDDLE_BITS) - 1
STAGES = 9

# power and buffers
POWER_SHIFT = 2
POWER_WIDTH = 30
POWER_MAX = (1 << POWER_WIDTH) - 1
SUM_WIDTH = 40
MAX_AVERAGE_LOG2 = 10

# host map
MONITOR_CONTROL = 0x0200
MONITOR_RANGE = 0x0201
MONITOR_STATUS = 0x0202
DATA_BASE = 0x4000
DATA_END = 0x4FFF
POLARIZATION_STRIDE = 0x800
PEAK_OFFSET = 0x400
RANGE_RESET = 512 << 16


def round_shift(value, shift):
    """Round half up by an arithmetic right shift."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, low, high):
    return np.clip(value, low, high)


def tone_bin(frequency):
    """Bin in which a real tone at this frequency must land."""
    folded = np.mod(frequency, SAMPLE_RATE)
    folded = np.where(folded > SAMPLE_RATE / 2, SAMPLE_RATE - folded, folded)
    return np.floor(folded / BIN_SPACING + 0.5).astype(np.int64)


def chebyshev_window(points=POINTS, sidelobe_db=SIDELOBE_DB):
    """Dolph-Chebyshev window in floating point, peak 1."""
    order = points - 1
    ripple = 10.0 ** (sidelobe_db / 20.0)
    beta = np.cosh(np.arccosh(ripple) / order)
    k = np.arange(points)
    x = beta * np.cos(np.pi * k / points)
    response = np.empty(points)
    inside = np.abs(x) <= 1
    response[inside] = np.cos(order * np.arccos(x[inside]))
    outside = ~inside
    sign = np.where(x[outside] < 0, (-1.0) ** order, 1.0)
    response[outside] = sign * np.cosh(order * np.arccosh(np.abs(x[outside])))

    # an even length needs a half-sample shift to stay symmetric
    if points % 2 == 0:
        spectrum = response * np.exp(1j * np.pi * k / points)
        taps = np.real(np.fft.fft(spectrum))
        half = points // 2
        taps = np.concatenate((taps[half:0:-1], taps[1:half + 1]))
    else:
        taps = np.real(np.fft.fft(response))
        half = (points + 1) // 2
        taps = np.concatenate((taps[half - 1:0:-1], taps[:half]))
    return taps / taps.max()


def window_table():
    """Window ROM, u17, symmetric, so the RTL stores the first 512 entries."""
    table = np.round(chebyshev_window() * WINDOW_MAX).astype(np.int64)
    return np.minimum(table, WINDOW_MAX)


def cosine_table():
    """Quarter-wave cosine ROM, C[i] = round(131071 cos(2 pi i / 1024)), i = 0 to 256."""
    index = np.arange(POINTS // 4 + 1)
    return np.round(TWIDDLE_MAX * np.cos(2 * np.pi * index / POINTS)).astype(np.int64)


WINDOW = window_table()
COSINE = cosine_table()


def twiddle(index):
    """exp(-j 2 pi index / 1024) for index 0 to 512 as (real, imaginary) integers."""
    index = np.asarray(index, dtype=np.int64)
    quadrant = index >> 8
    offset = index & 255
    near = COSINE[offset]
    far = COSINE[256 - offset]
    cos = np.where(quadrant == 0, near, np.where(quadrant == 1, -far, -near))
    sin = np.where(quadrant == 0, far, np.where(quadrant == 1, near, far))
    return cos, -sin


def windowed(words):
    """ADC words s16.15 times the window, rounded to s17.16."""
    words = np.asarray(words, dtype=np.int64)
    return round_shift(words * WINDOW, WINDOW_SHIFT)


def bit_reverse(bits):
    index = np.arange(1 << bits)
    result = np.zeros_like(index)
    for bit in range(bits):
        result |= ((index >> bit) & 1) << (bits - 1 - bit)
    return result


BIT_REVERSE = bit_reverse(STAGES)


def complex_fft(real, imag):
    """512-point radix-2 decimation-in-frequency FFT scaled by 1/2 in every stage.

    The arrays hold one transform per row and are returned in natural order.
    """
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    rows = real.shape[:-1]
    saturated = np.zeros(rows, dtype=bool)

    for stage in range(STAGES):
        span = HALF >> (stage + 1)
        groups = HALF // (2 * span)
        shape = rows + (groups, 2, span)
        real = real.reshape(shape)
        imag = imag.reshape(shape)
        top_real, bottom_real = real[..., 0, :], real[..., 1, :]
        top_imag, bottom_imag = imag[..., 0, :], imag[..., 1, :]

        # butterfly
        sum_real = round_shift(top_real + bottom_real, 1)
        sum_imag = round_shift(top_imag + bottom_imag, 1)
        diff_real = top_real - bottom_real
        diff_imag = top_imag - bottom_imag

        # twiddle product, rounded once with the stage's 1/2
        cos, sin = twiddle(2 * (np.arange(span) << stage))
        product_real = round_shift(diff_real * cos - diff_imag * sin, TWIDDLE_BITS + 1)
        product_imag = round_shift(diff_real * sin + diff_imag * cos, TWIDDLE_BITS + 1)

        outputs = (sum_real, sum_imag, product_real, product_imag)
        for value in outputs:
            saturated |= np.any((value > DATA_MAX) | (value < DATA_MIN),
                                axis=tuple(range(len(rows), value.ndim)))
        real = np.stack((saturate(sum_real, DATA_MIN, DATA_MAX),
                         saturate(product_real, DATA_MIN, DATA_MAX)), axis=-2).reshape(rows + (HALF,))
        imag = np.stack((saturate(sum_imag, DATA_MIN, DATA_MAX),
                         saturate(product_imag, DATA_MIN, DATA_MAX)), axis=-2).reshape(rows + (HALF,))

    return real[..., BIT_REVERSE], imag[..., BIT_REVERSE], saturated


def real_fft(samples):
    """Bins 0 to 512 of the 1,024-point DFT of real s17 samples, divided by 1024.

    Even and odd samples are packed into one 512-point complex transform and
    split afterwards.
    """
    samples = np.asarray(samples, dtype=np.int64)
    packed_real = samples[..., 0::2]
    packed_imag = samples[..., 1::2]
    z_real, z_imag, saturated = complex_fft(packed_real, packed_imag)

    # split
    k = np.arange(BINS)
    mirror = (HALF - k) % HALF
    here = k % HALF
    even_real = round_shift(z_real[..., here] + z_real[..., mirror], 1)
    even_imag = round_shift(z_imag[..., here] - z_imag[..., mirror], 1)
    odd_real = round_shift(z_real[..., here] - z_real[..., mirror], 1)
    odd_imag = round_shift(z_imag[..., here] + z_imag[..., mirror], 1)

    cos, sin = twiddle(k)
    total_real = (even_real << TWIDDLE_BITS) + cos * odd_imag + sin * odd_real
    total_imag = (even_imag << TWIDDLE_BITS) - (cos * odd_real - sin * odd_imag)
    bin_real = round_shift(total_real, TWIDDLE_BITS + 1)
    bin_imag = round_shift(total_imag, TWIDDLE_BITS + 1)
    return bin_real, bin_imag, saturated


def power(bin_real, bin_imag):
    """Bin power u30, a quarter of the squared magnitude, saturated."""
    squared = bin_real * bin_real + bin_imag * bin_imag
    return np.minimum(round_shift(squared, POWER_SHIFT), POWER_MAX)


def spectrum(words):
    """Power of bins 0 to 512 of one capture of 1,024 ADC words."""
    bin_real, bin_imag, _ = real_fft(windowed(words))
    return power(bin_real, bin_imag)


# reading of a full-scale tone at the centre of a bin
FULL_SCALE_POWER = (32767 * WINDOW.sum() / WINDOW_MAX / POINTS) ** 2 / (1 << POWER_SHIFT)


def to_db(reading):
    """Reading in dB relative to a full-scale tone at the centre of a bin."""
    return 10 * np.log10(np.maximum(np.asarray(reading, dtype=float), 1e-3) / FULL_SCALE_POWER)


class Buffer:
    def __init__(self):
        self.sums = np.zeros((2, BINS), dtype=np.int64)
        self.peaks = np.zeros((2, BINS), dtype=np.int64)
        self.counts = [0, 0]
        self.average_log2 = 0


class SpectrumMonitor:
    """Transaction-level model of spectrum_monitor.

    Spectra are offered a pair at a time in the order of the sequencer (A then
    B). A polarization whose ADC domain is in reset, or whose capture held an
    invalid word, is offered as None and skips its turn.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 0
        self.range_register = RANGE_RESET
        self.front = 0
        self.swaps = 0
        self.front_valid = False
        self.buffers = [Buffer(), Buffer()]
        self.pending_swap = False
        self.irq_count = 0
        self._start_block()

    @property
    def enabled(self):
        return bool(self.control & 1)

    @property
    def hold(self):
        return bool(self.control & 2)

    @property
    def average_log2(self):
        return min((self.control >> 8) & 0xF, MAX_AVERAGE_LOG2)

    def _start_block(self):
        back = self.buffers[1 - self.front]
        back.counts = [0, 0]
        back.average_log2 = self.average_log2

    def _swap(self):
        self.front = 1 - self.front
        self.swaps = (self.swaps + 1) & 0xFF
        self.front_valid = True
        self.pending_swap = False
        self.irq_count += 1
        self._start_block()

    def write(self, address, value):
        value = int(value) & 0xFFFFFFFF
        if address == MONITOR_CONTROL:
            was_enabled = self.enabled
            self.control = value & 0xF03
            if not self.enabled:
                self.pending_swap = False
                self._start_block()
            elif not was_enabled:
                self._start_block()
            elif self.pending_swap and not self.hold:
                self._swap()
        elif address == MONITOR_RANGE:
            self.range_register = value & 0x03FF03FF

    def full(self, polarization):
        """The front buffer holds 2^m spectra of this polarization."""
        buffer = self.buffers[self.front]
        return self.front_valid and buffer.counts[polarization] == 1 << buffer.average_log2

    def status(self):
        front_average = self.buffers[self.front].average_log2 if self.front_valid else 0
        return (self.front | (self.pending_swap << 1) | (self.full(0) << 2) | (self.full(1) << 3) |
                (self.swaps << 8) | (front_average << 16))

    def read(self, address):
        if address == MONITOR_CONTROL:
            return self.control
        if address == MONITOR_RANGE:
            return self.range_register
        if address == MONITOR_STATUS:
            return self.status()
        if not DATA_BASE <= address <= DATA_END:
            return 0

        offset = address - DATA_BASE
        polarization = offset // POLARIZATION_STRIDE
        peak = bool(offset & PEAK_OFFSET)
        k = offset & (PEAK_OFFSET - 1)
        first = self.range_register & 0x3FF
        last = (self.range_register >> 16) & 0x3FF
        if k >= BINS or k < first or k > last or not self.full(polarization):
            return 0

        buffer = self.buffers[self.front]
        if peak:
            return int(buffer.peaks[polarization, k])
        return int(round_shift(int(buffer.sums[polarization, k]), buffer.average_log2))

    def read_range(self, polarization, peak=False):
        """The host's read of MONITOR_DATA over the range, as bin numbers and words."""
        first = self.range_register & 0x3FF
        last = min((self.range_register >> 16) & 0x3FF, BINS - 1)
        bins = np.arange(first, last + 1)
        base = DATA_BASE + POLARIZATION_STRIDE * polarization + (PEAK_OFFSET if peak else 0)
        return bins, np.array([self.read(base + k) for k in bins], dtype=np.int64)

    def accepts_spectra(self):
        return self.enabled and not self.pending_swap

    def offer(self, words_a, words_b):
        """One turn of the sequencer over both polarizations. Returns True when a swap
        fell due."""
        if not self.accepts_spectra():
            return False

        back = self.buffers[1 - self.front]
        for polarization, words in enumerate((words_a, words_b)):
            if words is None:
                continue
            powers = spectrum(words)
            if back.counts[polarization] == 0:
                back.sums[polarization] = powers
                back.peaks[polarization] = powers
            else:
                back.sums[polarization] += powers
                back.peaks[polarization] = np.maximum(back.peaks[polarization], powers)
            back.counts[polarization] += 1

        if max(back.counts) < 1 << back.average_log2:
            return False
        if self.hold:
            self.pending_swap = True
        else:
            self._swap()
        return True


def tone(frequency, level_db, phase=0.0, points=POINTS, start=0):
    """ADC words of a real tone, level in dB relative to full scale (peak)."""
    n = np.arange(start, start + points)
    amplitude = 32767 * 10 ** (level_db / 20)
    return np.round(amplitude * np.cos(2 * np.pi * frequency / SAMPLE_RATE * n + phase)).astype(np.int64)


def main():
    parser = argparse.ArgumentParser(description="write the spectrum monitor ROM images")
    parser.add_argument("directory", type=Path)
    args = parser.parse_args()
    args.directory.mkdir(parents=True, exist_ok=True)
    (args.directory / "monitor_window.mem").write_text(
        "".join(f"{value:05x}\n" for value in WINDOW[:HALF]))
    (args.directory / "monitor_cosine.mem").write_text(
        "".join(f"{value:05x}\n" for value in COSINE))


if __name__ == "__main__":
    main()
