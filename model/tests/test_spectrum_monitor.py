import sys

import numpy as np
import pytest

from xpic import spectrum_monitor as sm

# limits of the unit chapter
LINEARITY_DB = 1.0
POLARIZATION_MATCH_DB = 1.0
SPAN_DB = 50.0
TOP_LEVEL_DB = -1.0
SIDELOBE_LIMIT_DB = -79.5
FIRST_BIN = 3
LAST_BIN = 509

ENABLE = 1
HOLD = 2
WAITING = 2
FULL_A = 4
FULL_B = 8


def monitor(average_log2=0, first=0, last=512):
    unit = sm.SpectrumMonitor()
    unit.write(sm.MONITOR_RANGE, first | (last << 16))
    unit.write(sm.MONITOR_CONTROL, ENABLE | (average_log2 << 8))
    return unit


def run_block(unit, words_a, words_b=None):
    words_b = words_a if words_b is None else words_b
    for _ in range(1 << unit.average_log2):
        unit.offer(words_a, words_b)


def test_window_tables_are_the_committed_ones():
    # typed in from the generator's output, so a change of numpy's FFT or rounding shows here
    assert sm.WINDOW.sum() == 55579760
    assert tuple(sm.WINDOW[:4]) == (2915, 279, 293, 307)
    assert sm.WINDOW[511] == sm.WINDOW[512] == sm.WINDOW_MAX
    assert np.array_equal(sm.WINDOW, sm.WINDOW[::-1])
    assert tuple(sm.COSINE[[0, 128, 256]]) == (131071, 92681, 0)


def test_window_sidelobes_meet_the_design_level():
    taps = sm.WINDOW / sm.WINDOW_MAX
    response = np.abs(np.fft.rfft(taps, 16 * sm.POINTS))
    response_db = 20 * np.log10(response / response.max() + 1e-30)
    # the main lobe of an 80 dB window ends 3.2 bins out
    assert response_db[4 * 16:].max() <= SIDELOBE_LIMIT_DB


def test_fft_follows_the_floating_point_transform():
    rng = np.random.default_rng(11)
    words = rng.integers(-32768, 32768, (8, sm.POINTS))
    samples = sm.windowed(words)
    bin_real, bin_imag, saturated = sm.real_fft(samples)
    error = np.abs(bin_real + 1j * bin_imag - np.fft.rfft(samples) / sm.POINTS)
    assert not saturated.any()
    assert error.max() < 4
    assert np.sqrt(np.mean(error**2)) < 1


def test_full_scale_words_never_saturate():
    extremes = np.full((2, sm.POINTS), -32768)
    extremes[1] = 32767
    alternating = np.where(np.arange(sm.POINTS) % 2, 32767, -32768)[None, :]
    _, _, saturated = sm.real_fft(sm.windowed(np.concatenate((extremes, alternating))))
    assert not saturated.any()
    assert sm.spectrum(extremes).max() <= sm.POWER_MAX


@pytest.mark.parametrize("position", [FIRST_BIN - 0.45, 17.3, 150.0, 255.55, 256.0, 340.45, 431.8,
                                      LAST_BIN + 0.45])
def test_tone_lands_in_its_bin_at_every_range(position):
    frequency = position * sm.BIN_SPACING
    expected = int(sm.tone_bin(frequency))
    words = sm.tone(frequency, -6.0, phase=0.7)
    ranges = [(0, 512), (0, expected), (expected, 512), (expected, expected),
              (max(expected - 8, 0), min(expected + 8, 512)), (expected - 1, expected + 1)]
    for average_log2 in (0, 2):
        for first, last in ranges:
            unit = monitor(average_log2, first, last)
            run_block(unit, words)
            for polarization in (0, 1):
                for peak in (False, True):
                    bins, readings = unit.read_range(polarization, peak)
                    assert bins[0] == first and bins[-1] == last
                    assert bins[np.argmax(readings)] == expected
                    base = sm.DATA_BASE + sm.POLARIZATION_STRIDE * polarization
                    base += sm.PEAK_OFFSET if peak else 0
                    outside = [k for k in (first - 1, last + 1, 513, 1023) if 0 <= k < 1024 and
                               not first <= k <= last]
                    assert all(unit.read(base + k) == 0 for k in outside)

    unit = monitor(0, expected + 20, 512 if expected + 20 <= 512 else expected + 20)
    run_block(unit, words)
    assert unit.read(sm.DATA_BASE + expected) == 0


def test_bin_formula():
    assert sm.BIN_SPACING == 109375.0
    assert sm.tone_bin(28e6) == 256
    assert sm.tone_bin(28e6 + 0.49 * sm.BIN_SPACING) == 256
    assert sm.tone_bin(28e6 + 0.51 * sm.BIN_SPACING) == 257
    assert sm.tone_bin(112e6 - 10e6) == sm.tone_bin(10e6)


def sweep(frequency, phases, levels):
    k = int(sm.tone_bin(frequency))
    readings = []
    for level, phase in zip(levels, phases):
        unit = monitor(1)
        run_block(unit, sm.tone(frequency, level, phase))
        readings.append(unit.read(sm.DATA_BASE + k))
    return sm.to_db(readings)


@pytest.mark.parametrize("frequency", [5.0e6, 28.0e6 + 0.3 * sm.BIN_SPACING, 41.7e6, 52.2e6])
def test_power_is_linear_over_50_db(frequency):
    rng = np.random.default_rng(int(frequency) % 1000)
    levels = np.arange(TOP_LEVEL_DB, TOP_LEVEL_DB - SPAN_DB - 0.5, -1.0)
    error = sweep(frequency, rng.uniform(0, 2 * np.pi, levels.size), levels) - levels
    assert np.abs(error - error[0]).max() <= LINEARITY_DB


def test_weak_tone_beside_a_full_scale_tone():
    # the window's sidelobes are what this checks
    rng = np.random.default_rng(5)
    frequency = 30.0e6
    k = int(sm.tone_bin(frequency))
    strong_level = TOP_LEVEL_DB
    weak_level = TOP_LEVEL_DB - SPAN_DB
    reference = sm.to_db(sm.spectrum(sm.tone(frequency, strong_level))[k]) - strong_level
    for _ in range(20):
        offset = 20 + rng.uniform(-0.5, 0.5)
        words = (sm.tone(frequency, weak_level, rng.uniform(0, 2 * np.pi)) +
                 sm.tone(frequency + offset * sm.BIN_SPACING, strong_level, rng.uniform(0, 2 * np.pi)))
        words = np.clip(words, -32768, 32767)
        reading = sm.to_db(sm.spectrum(words)[k]) - weak_level
        assert abs(reading - reference) <= LINEARITY_DB


def test_polarizations_read_alike():
    rng = np.random.default_rng(9)
    levels = np.arange(TOP_LEVEL_DB, TOP_LEVEL_DB - SPAN_DB - 0.5, -5.0)
    frequency = 23.4e6
    k = int(sm.tone_bin(frequency))
    for level in levels:
        # the same words on both inputs, then the same tone sampled at another phase
        same = sm.tone(frequency, level, rng.uniform(0, 2 * np.pi))
        unit = monitor(0)
        run_block(unit, same, same)
        a = unit.read(sm.DATA_BASE + k)
        b = unit.read(sm.DATA_BASE + sm.POLARIZATION_STRIDE + k)
        assert a == b

        unit = monitor(0)
        run_block(unit, same, sm.tone(frequency, level, rng.uniform(0, 2 * np.pi)))
        a = unit.read(sm.DATA_BASE + k)
        b = unit.read(sm.DATA_BASE + sm.POLARIZATION_STRIDE + k)
        assert abs(sm.to_db(a) - sm.to_db(b)) <= POLARIZATION_MATCH_DB


def test_average_and_peak_hold():
    unit = monitor(2)
    frequency = 12.0e6
    k = int(sm.tone_bin(frequency))
    levels = (-10.0, -20.0, -3.0, -30.0)
    powers = [sm.spectrum(sm.tone(frequency, level)) for level in levels]
    for level in levels:
        words = sm.tone(frequency, level)
        unit.offer(words, words)
    total = sum(int(p[k]) for p in powers)
    assert unit.read(sm.DATA_BASE + k) == (total + 2) >> 2
    assert unit.read(sm.DATA_BASE + sm.PEAK_OFFSET + k) == max(int(p[k]) for p in powers)
    assert unit.read(sm.DATA_BASE + sm.PEAK_OFFSET + k) == int(powers[2][k])

    # the next block starts afresh, so a quieter block lowers the peak
    quiet = sm.tone(frequency, -40.0)
    run_block(unit, quiet)
    assert unit.read(sm.DATA_BASE + sm.PEAK_OFFSET + k) == int(sm.spectrum(quiet)[k])


def test_swap_rule():
    unit = sm.SpectrumMonitor()
    words = sm.tone(20.0e6, -6.0)
    k = int(sm.tone_bin(20.0e6))
    assert unit.read(sm.MONITOR_RANGE) == 512 << 16
    assert unit.read(sm.MONITOR_STATUS) == 0
    assert not unit.offer(words, words)

    # nothing to read before the first swap
    unit.write(sm.MONITOR_CONTROL, ENABLE | (1 << 8))
    unit.offer(words, words)
    assert unit.read(sm.DATA_BASE + k) == 0
    assert unit.offer(words, words)
    assert unit.read(sm.MONITOR_STATUS) == 1 | FULL_A | FULL_B | (1 << 8) | (1 << 16)
    first_reading = unit.read(sm.DATA_BASE + k)
    assert first_reading > 0

    # a swap that falls due under hold waits and no spectrum is taken meanwhile
    unit.write(sm.MONITOR_CONTROL, ENABLE | HOLD | (1 << 8))
    louder = sm.tone(20.0e6, -1.0)
    run_block(unit, louder)
    assert unit.pending_swap
    assert unit.read(sm.MONITOR_STATUS) == 1 | WAITING | FULL_A | FULL_B | (1 << 8) | (1 << 16)
    assert unit.read(sm.DATA_BASE + k) == first_reading
    assert not unit.offer(words, words)
    unit.write(sm.MONITOR_CONTROL, ENABLE | (1 << 8))
    assert unit.read(sm.MONITOR_STATUS) == FULL_A | FULL_B | (2 << 8) | (1 << 16)
    assert unit.read(sm.DATA_BASE + k) == int(sm.spectrum(louder)[k])

    # the swap count wraps at 256, after the block of two spectra in progress
    unit.write(sm.MONITOR_CONTROL, ENABLE)
    for _ in range(255):
        unit.offer(words, words)
    assert unit.read(sm.MONITOR_STATUS) == FULL_A | FULL_B
    assert unit.irq_count == 256

    # a polarization that skipped turns reads zero for that block
    unit.offer(words, None)
    assert unit.read(sm.DATA_BASE + k) > 0
    assert unit.read(sm.DATA_BASE + sm.POLARIZATION_STRIDE + k) == 0
    assert unit.read(sm.MONITOR_STATUS) & (FULL_A | FULL_B) == FULL_A

    # the average setting is taken when a block starts
    unit.write(sm.MONITOR_CONTROL, ENABLE | (2 << 8))
    assert unit.offer(words, words)
    assert not unit.offer(words, words)

    # clearing enable abandons the block in progress
    unit.write(sm.MONITOR_CONTROL, 0)
    unit.write(sm.MONITOR_CONTROL, ENABLE | (2 << 8))
    for _ in range(3):
        assert not unit.offer(words, words)
    assert unit.offer(words, words)


def test_runs_are_deterministic():
    rng = np.random.default_rng(21)
    captures = rng.integers(-32768, 32768, (8, 2, sm.POINTS))
    results = []
    for _ in range(2):
        unit = monitor(3, 0, 512)
        for words_a, words_b in captures:
            unit.offer(words_a, words_b)
        results.append([unit.read_range(p, peak)[1] for p in (0, 1) for peak in (False, True)])
    for first, second in zip(*results):
        assert np.array_equal(first, second)
    assert results[0][0].sum() > 0


def test_rom_images(tmp_path, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["spectrum_monitor", str(tmp_path)])
    sm.main()
    window = [int(line, 16) for line in (tmp_path / "monitor_window.mem").read_text().split()]
    cosine = [int(line, 16) for line in (tmp_path / "monitor_cosine.mem").read_text().split()]
    assert window == list(sm.WINDOW[:sm.HALF])
    assert cosine == list(sm.COSINE)


def test_average_codes_above_ten():
    unit = sm.SpectrumMonitor()
    unit.write(sm.MONITOR_CONTROL, ENABLE | (15 << 8) | 0xF0F0F0F0)
    assert unit.read(sm.MONITOR_CONTROL) == ENABLE | (15 << 8)
    assert unit.average_log2 == sm.MAX_AVERAGE_LOG2
    words = sm.tone(20.0e6, -6.0)
    for _ in range((1 << sm.MAX_AVERAGE_LOG2) - 1):
        assert not unit.offer(words, words)
    assert unit.offer(words, words)
    assert unit.read(sm.MONITOR_STATUS) == 1 | FULL_A | FULL_B | (1 << 8) | (sm.MAX_AVERAGE_LOG2 << 16)
    assert unit.read(sm.DATA_BASE + int(sm.tone_bin(20.0e6))) == int(sm.spectrum(words)[int(sm.tone_bin(20.0e6))])
