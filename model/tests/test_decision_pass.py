import os

# one BLAS thread, so that the suite stays on one core
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import sys

import numpy as np
import pytest

from xpic import channel as ch
from xpic import decision_pass as dp
from xpic import link
from xpic import waveform as wf

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import mer_study  # noqa: E402


def test_rounding_is_half_up():
    assert list(dp.rnd(np.array([5, 6, 7, -5, -6, -7]), 2)) == [1, 2, 2, -1, -1, -2]


def test_gain_of_the_centre_tap():
    saturate = dp.Saturation()
    one = 1 << dp.GAIN_FRAC
    re, im = dp.integer_gain((np.array([one, 0]), np.array([0, one])), saturate)
    assert list(re) == [one, 0] and list(im) == [0, -one]
    assert not saturate.counts

    re, im = dp.integer_gain((np.array([one // 2]), np.array([0])), saturate)
    assert re[0] == (1 << (dp.GAIN_BITS - 1)) - 1
    assert saturate.counts["gain"] == 1


@pytest.mark.parametrize("order", wf.ORDERS)
def test_slicer_levels_and_boundaries(order):
    side = 1 << (order // 2)
    levels = np.arange(-(side - 1), side, 2)
    q = wf.qam_scale(order)
    table = dp.level_value(order)
    exact = np.round(levels * q * 2**dp.S_FRAC).astype(np.int64)
    re, _ = dp.integer_slice((exact, exact), order)
    assert np.array_equal(re, table)

    # just inside each boundary between neighbours
    boundaries = (levels[:-1] + 1) * q * 2**dp.S_FRAC
    below, _ = dp.integer_slice((np.floor(boundaries).astype(np.int64) - 1,) * 2, order)
    above, _ = dp.integer_slice((np.ceil(boundaries).astype(np.int64) + 1,) * 2, order)
    assert np.array_equal(below, table[:-1]) and np.array_equal(above, table[1:])

    far, _ = dp.integer_slice((np.array([-32768, 32767]),) * 2, order)
    assert list(far) == [table[0], table[-1]]


def synthetic_symbol(rng, kernels, noise=1e-3, order=10):
    position = 7
    state = (1, 2)
    reference = dp.slice_symbols(np.zeros((2, wf.USED_BINS)), position, state, (order, order))
    for t in range(2):
        labels = rng.integers(0, 1 << order, wf.DATA_BINS)
        reference[t, wf.data_bins(t, position)] = wf.qam_map(labels, order)
    x_grid = dp.to_grid(reference)
    s_grid = np.zeros_like(x_grid)
    for (t, v, m), tap in kernels.items():
        s_grid[t] += tap * dp.shifted(x_grid[v], m)
    separated = dp.from_grid(s_grid)
    separated += noise * (rng.standard_normal(separated.shape) + 1j * rng.standard_normal(separated.shape))
    return separated, reference, position, state


def to_words(values, frac):
    return np.round(values.real * 2**frac).astype(np.int64), np.round(values.imag * 2**frac).astype(np.int64)


def test_integer_kernels_recover_known_taps():
    rng = np.random.default_rng(3)
    kernels = {(0, 0, 0): np.exp(0.3j), (1, 1, 0): 0.98 * np.exp(-1.1j)}
    for t, v, m in dp.kernel_offsets(dp.FIVE_TAP):
        if (t, v, m) not in kernels:
            kernels[(t, v, m)] = 0.015 * rng.standard_normal() * np.exp(2j * np.pi * rng.random())
    separated, reference, _, _ = synthetic_symbol(rng, kernels)
    gain = np.array([kernels[(0, 0, 0)], kernels[(1, 1, 0)]]) * np.exp(0.01j)
    saturate = dp.Saturation()
    recip = [(dp.RECIP[10], dp.RECIP_FRAC)] * 2
    _, taps, centre = dp.integer_kernels(to_words(separated, dp.S_FRAC), to_words(reference, dp.X_FRAC),
                                         np.ones(wf.USED_BINS, dtype=bool),
                                         to_words(gain, dp.GAIN_FRAC), dp.FIVE_TAP, recip, saturate)
    for key, (re, im) in taps.items():
        assert abs((re + 1j * im) / 2**dp.TAP_FRAC - kernels[key]) < 0.004, key
    for t in range(2):
        value = (centre[0][t] + 1j * centre[1][t]) / 2**dp.GAIN_FRAC
        assert abs(value - kernels[(t, t, 0)]) < 0.004
    assert not saturate.counts


def link_records(config, n_sym, seed, orders=(10, 10)):
    rng = np.random.default_rng(seed)
    tx, data, _, _ = link.transmit(n_sym, orders, rng)
    received, slips, _, _ = ch.propagate(tx, config, rng)
    estimator = link.ChannelEstimator()
    return [estimator.process(received[:, n], slips[:, n], n % wf.PILOT_CYCLE) for n in range(n_sym)], data


def test_integer_pass_follows_float_pass():
    config = ch.ChannelConfig(xpd_db=20.0, phase_noise=ch.OSCILLATORS, seed=9)
    records, data = link_records(config, 90, 10)
    for record in records[-2:]:
        floats = dp.float_passes(record, (10, 10), dp.THREE_TAP)
        saturate = dp.Saturation()
        integers = dp.integer_passes(record, (10, 10), dp.THREE_TAP, saturate)
        bins = wf.data_bins(0, record["position"])
        # a decision that differs at a slicer boundary moves one neighbour's
        # correction by a tap times a level step, about 2e-3, and the s17.8
        # weights add about 4e-4 rms (-68 dB) to every pass
        for f, i in zip(floats, integers):
            difference = np.abs(f[:, bins] - i[:, bins])
            assert np.sqrt(np.mean(difference ** 2)) < 1.2e-3
            assert np.max(difference) < 5e-3
        assert not saturate.counts


def test_integer_pass_is_repeatable_and_in_range():
    config = ch.ChannelConfig(xpd_db=15.0, phase_noise=ch.OSCILLATORS, seed=11)
    records, _ = link_records(config, 50, 12)
    words = dp.quantize_record(records[-1], (10, 10))
    first = dp.integer_pass(words)
    again = dp.integer_pass(words)
    for a, b in zip(first[1], again[1]):
        assert np.array_equal(a, b)
    record, equalized, solve = first
    for value in (*record["s"], *equalized):
        assert np.all(np.abs(value) < 1 << 15)
    for value in record["x"]:
        assert np.all(np.abs(value) < 1 << 9)
    words = dp.eq_outputs(record, equalized)
    assert [w["stream"] for w in words] == [0, 1]
    assert all(len(w["i"]) == wf.DATA_BINS and np.all(w["scale"] > 0) for w in words)
    record["filler"] = True
    assert dp.eq_outputs(record, equalized) == []


def short_run(sources, taps):
    config = ch.ChannelConfig(snr_db=38.0, xpd_db=20.0, phase_noise=mer_study.SOURCES[sources],
                              tx_offset_hz=mer_study.TX_OFFSET_HZ, rx_offset_hz=mer_study.RX_OFFSET_HZ,
                              nco_error_hz=mer_study.NCO_ERROR_HZ, adc_ppm=mer_study.ADC_PPM, seed=7)
    return link.run(config, 126 + 42, 126, tap_counts=taps, integer_taps=taps)


@pytest.fixture(scope="module")
def short_mer():
    return {"none": short_run("none", (3,)), "all": short_run("all", (3, 5))}


# Bounds are this short run's own figures (3 pilot cycles of warm-up, 1 of
# measurement) less 0.5 dB, or half the margin for differences. The full study
# gives 1 to 1.5 dB more at every stage after its longer warm-up, with the same
# ordering between stages.
def test_short_mer_regression(short_mer):
    quiet, noisy = short_mer["none"], short_mer["all"]
    assert quiet["pass3_3tap_int"] > 35.2
    assert noisy["pass3_3tap_int"] > 33.0
    assert noisy["pass3_5tap_int"] > 33.3
    assert noisy["pass3_5tap_int"] - noisy["pass3_3tap_int"] > 0.15
    assert noisy["pass3_3tap_int"] - noisy["pass1_3tap_int"] > 0.9
    assert quiet["pass3_3tap_int"] - noisy["pass3_3tap_int"] < 2.7
    for run in short_mer.values():
        assert run["saturations"] == 0
        for name in [k for k in run if k.endswith("_int")]:
            float_name = "pass1" if name.startswith("pass1") else name[:-4]
            assert abs(run[name] - run[float_name]) < 0.05, name


@pytest.fixture(scope="module")
def qpsk_record():
    config = ch.ChannelConfig(snr_db=38.0, xpd_db=20.0, phase_noise=ch.OSCILLATORS, seed=9)
    records, _ = link_records(config, 50, 10, orders=(2, 2))
    return records[-1]


def three_passes(words):
    saturate = dp.Saturation()
    current = words
    for number in (1, 2, 3):
        current, equalized, _ = dp.integer_pass(current, dp.THREE_TAP, number == 3, saturate)
    return dp.eq_outputs(current, equalized, saturate), saturate


def test_eq_scale_clamp_is_not_a_saturation(qpsk_record):
    words, saturate = three_passes(dp.quantize_record(qpsk_record, (2, 2)))
    assert not saturate.counts
    clamped = sum(int(np.count_nonzero(w["scale"] == 0xFFFF)) for w in words)
    assert clamped > 700
    assert saturate.clamps.get("eq_scale", 0) == clamped


def test_erased_stream_has_zero_scale(qpsk_record):
    words = dp.quantize_record(qpsk_record, (2, 2), blanked=(False, True), erased=(False, True))
    assert np.all(words["llr_gain"][1] == 0) and np.all(words["llr_gain"][0] > 0)

    # an estimator that took N0 as zero would send the largest gain
    words["llr_gain"][1] = 0xFFFF
    w_re, w_im = words["w"]
    w_re[1] = 0
    w_im[1] = 0
    out, saturate = three_passes(words)
    assert out[1]["erase"] and np.all(out[1]["scale"] == 0)
    assert not out[0]["erase"] and np.all(out[0]["scale"] > 0)
    assert not saturate.counts
