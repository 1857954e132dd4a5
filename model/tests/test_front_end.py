from pathlib import Path

import numpy as np
import pytest

from xpic import front_end as fe
from xpic import transmit_chain as tc

ROOT = Path(__file__).resolve().parents[2]

# limits of the unit chapter
FIRST_STOPBAND_DB = 75.0
SECOND_STOPBAND_DB = 55.0
RIPPLE_DB = 0.016
FRONT_END_ERROR_DB = -50.0
NCO_ERROR_DB = -65.0


def test_first_halfband_rejects_the_mix_image():
    # the image of the wanted band sits at 56 MHz +/- 11.84 MHz after the mix
    stop = np.linspace(44.16 / 112, 0.5, 20001)
    gain = np.abs(fe.halfband_response(fe.FIRST_COEFFS, fe.FIRST_SCALE_BITS, stop))
    assert -20 * np.log10(gain.max()) >= FIRST_STOPBAND_DB


def test_second_halfband_meets_its_mask():
    stop = np.linspace(16.16 / 56, 0.5, 20001)
    passband = np.linspace(0, 11.84 / 56, 20001)
    stop_gain = np.abs(fe.halfband_response(fe.SECOND_COEFFS, fe.SECOND_SCALE_BITS, stop))
    pass_gain = fe.halfband_response(fe.SECOND_COEFFS, fe.SECOND_SCALE_BITS, passband)
    assert -20 * np.log10(stop_gain.max()) >= SECOND_STOPBAND_DB
    assert np.max(np.abs(20 * np.log10(pass_gain))) <= RIPPLE_DB


def test_digit_terms_rebuild_the_coefficients():
    for coeffs in (fe.FIRST_COEFFS, fe.SECOND_COEFFS):
        for coeff in coeffs:
            assert sum(sign << power for power, sign in fe.csd_digits(coeff)) == coeff
    assert len(fe.FIRST_TERMS) == 14
    assert len(fe.SECOND_TERMS) == 34


def band_limited_signal(count, seed):
    """Complex noise at 28 Msps confined to +/-11.84 MHz, and its real IF at
    112 Msps around 28 MHz, sample n of the IF on sample n/4 of the baseband."""
    rng = np.random.default_rng(seed)
    spectrum = np.zeros(count, dtype=complex)
    edge = int(11.5 / 28 * count)
    used = np.r_[1:edge, count - edge:count]
    spectrum[used] = rng.normal(size=len(used)) + 1j * rng.normal(size=len(used))
    baseband = np.fft.ifft(spectrum)
    wide = np.zeros(4 * count, dtype=complex)
    wide[:count // 2] = spectrum[:count // 2]
    wide[-count // 2:] = spectrum[-count // 2:]
    upsampled = np.fft.ifft(wide) * 4
    n = np.arange(4 * count)
    return baseband, np.real(upsampled * np.exp(1j * np.pi * n / 2))


def test_front_end_error_within_budget():
    count = 4096
    baseband, intermediate = band_limited_signal(count, seed=3)
    # 15 dB below full scale, so that the peaks of this signal stay inside the word
    scale = 0.18 * 32768 / np.sqrt(np.mean(intermediate**2))
    words = np.clip(np.round(intermediate * scale), -32768, 32767).astype(np.int64)
    i, q, ok, saturated = fe.decimate(words & 0xFFFF, np.ones(len(words), dtype=bool))
    assert not saturated.any()
    got = (i + 1j * q)[100:-100]
    want = baseband[100:len(i) - 100] * scale
    gain = np.vdot(want, got) / np.vdot(want, want)
    error = got - gain * want
    error_db = 10 * np.log10(np.mean(np.abs(error)**2) / np.mean(np.abs(gain * want)**2))
    assert error_db <= FRONT_END_ERROR_DB
    assert abs(abs(gain) - 1) < 0.01


def relative_error_db(got, want):
    gain = np.vdot(want, got) / np.vdot(want, want)
    error = got - gain * want
    return 10 * np.log10(np.mean(np.abs(error)**2) / np.mean(np.abs(gain * want)**2)), gain


def test_inverted_spectrum_is_received():
    # the IF words of a transmitter that inverts its spectrum, sample m of the baseband on word 4m
    baseband, _ = band_limited_signal(4096, seed=5)
    x = baseband * 0.25 * 32768 / np.sqrt(np.mean(np.abs(baseband)**2))
    words, saturated = tc.dac_words(np.round(x.real).astype(np.int64), np.round(x.imag).astype(np.int64),
                                    spectral_invert=True)
    assert saturated == 0
    valid = np.ones(len(words), dtype=bool)

    for spectral_invert, sent in ((True, x), (False, np.conj(x))):
        i, q, _, clipped = fe.decimate(words & 0xFFFF, valid, spectral_invert)
        assert not clipped.any()
        error_db, gain = relative_error_db((i + 1j * q)[100:-100], sent[100:len(i) - 100])
        assert error_db <= FRONT_END_ERROR_DB, spectral_invert
        assert abs(gain - 1) < 0.01


def test_ok_covers_the_filter_span():
    words = np.zeros(2000, dtype=np.int64)
    valid = np.ones(2000, dtype=bool)
    valid[1000] = False
    _, _, ok, _ = fe.decimate(words, valid)
    bad = np.flatnonzero(~ok)
    # samples centred within SECOND_REACH words of word 1000, and the start
    assert fe.OK_SPAN == 91
    late = bad[bad > 100]
    assert late.min() == int(np.ceil((1000 - fe.SECOND_REACH) / 4))
    assert late.max() == (1000 + fe.SECOND_REACH) // 4
    assert bad[bad < 100].max() == int(np.ceil(fe.SECOND_REACH / 4)) - 1


def test_nco_accuracy_and_direction():
    phases = np.arange(0, 1 << 24, 997)
    cos, sin = fe.nco_cos_sin(phases)
    exact = np.exp(1j * 2 * np.pi * phases / 2**24) * fe.NCO_AMPLITUDE
    error = (cos + 1j * sin) - exact
    assert 10 * np.log10(np.mean(np.abs(error)**2) / fe.NCO_AMPLITUDE**2) <= NCO_ERROR_DB

    # a positive step removes a positive frequency
    step = 200000
    n = np.arange(2000)
    tone = 20000 * np.exp(1j * 2 * np.pi * step * n / 2**24)
    out_i, out_q, _ = fe.rotate(np.round(tone.real), np.round(tone.imag), fe.nco_phases(step, len(n)))
    assert np.std(out_i) < 20 and np.std(out_q) < 20
    assert abs(np.mean(out_i) - 20000) < 20


@pytest.mark.parametrize("slip", [0, 1, 2, 3])
def test_lanes_round_trip(slip):
    rng = np.random.default_rng(slip)
    words = rng.integers(0, 1 << 16, 300)
    frame, lanes = fe.words_to_lanes(words, slip=slip)
    groups = [fe.bits_to_groups(lane) for lane in lanes]
    aligned, valid = fe.align_groups(fe.bits_to_groups(frame), np.array(groups))
    assert valid.sum() >= 290
    start = np.flatnonzero(valid)[0]
    first = int(np.flatnonzero(words == aligned[start])[0])
    run = aligned[valid]
    assert np.array_equal(run, words[first:first + len(run)])


def test_two_inverted_frames_give_no_false_word():
    words = np.arange(200) * 251 & 0xFFFF
    errors = np.zeros(200, dtype=bool)
    errors[100:102] = True
    frame, lanes = fe.words_to_lanes(words, slip=0, frame_errors=errors)
    aligned, valid = fe.align_groups(fe.bits_to_groups(frame), np.array([fe.bits_to_groups(l) for l in lanes]))
    shift = int(np.flatnonzero(valid)[0]) - int(np.flatnonzero(words == aligned[np.flatnonzero(valid)[0]])[0])
    for index in np.flatnonzero(valid):
        assert aligned[index] == words[index - shift]


def test_generated_rtl_is_current(tmp_path):
    fe.write_rtl(tmp_path)
    for name in ("rx_halfband_sums.sv", "rx_nco_table.sv"):
        assert (tmp_path / name).read_text() == (ROOT / "rtl" / "rx_front_end" / name).read_text(), name


def test_nco_load_applies_at_its_sample():
    nco = fe.Nco()
    nco.load(1000, 5)
    phases = [nco.advance() for _ in range(8)]
    assert phases == [0, 0, 0, 0, 0, 0, 1000, 2000]
    assert not nco.late

    # an adc reset restarts the phase and keeps the step and a held load
    nco.load(-10, 12)
    nco.restart()
    phases = [nco.advance() for _ in range(6)]
    assert phases == [0, 1000, 2000, 3000, 4000, 3990]

    # numbers wrap at 256, and a load behind the count applies at once and is late
    nco = fe.Nco()
    for _ in range(300):
        nco.advance()
    nco.load(7, 300 + 256)
    assert nco.advance() == 0 and not nco.late
    nco.load(3, 290)
    start = nco.advance()
    assert nco.late and nco.advance() == (start + 3) & fe.NCO_MASK
