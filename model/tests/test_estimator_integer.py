import os

# one BLAS thread, so that the suite stays on one core
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import sys  # noqa: E402
from pathlib import Path  # noqa: E402

import numpy as np  # noqa: E402
import pytest  # noqa: E402

from xpic import channel as ch  # noqa: E402
from xpic import decision_pass as dp  # noqa: E402
from xpic import estimator_integer as ei  # noqa: E402
from xpic import link  # noqa: E402
from xpic import waveform as wf  # noqa: E402
from xpic.channel_estimator import ChannelEstimator  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import mer_study  # noqa: E402
import weight_range  # noqa: E402

ORDERS = (10, 10)
WARMUP = wf.PILOT_CYCLE


def study_config(sources, seed=7):
    return ch.ChannelConfig(snr_db=38.0, xpd_db=20.0, phase_noise=mer_study.SOURCES[sources],
                            tx_offset_hz=mer_study.TX_OFFSET_HZ, rx_offset_hz=mer_study.RX_OFFSET_HZ,
                            nco_error_hz=mer_study.NCO_ERROR_HZ, adc_ppm=mer_study.ADC_PPM, seed=seed)


def received_symbols(config, n_sym):
    rng = np.random.default_rng(config.seed + 1000)
    tx, data, _, _ = link.transmit(n_sym, ORDERS, rng)
    received, slips, _, _ = ch.propagate(tx, config, rng)
    return received, slips, data


def three_passes(record):
    current = record
    for number in (1, 2, 3):
        current, equalized, _ = dp.integer_pass(current, dp.THREE_TAP, number == 3)
    return (equalized[0] + 1j * equalized[1]) / 2**dp.S_FRAC


def data_mask(n_sym, first, last=None, lost=()):
    mask = np.zeros((2, n_sym, wf.USED_BINS), dtype=bool)
    for n in range(first, n_sym if last is None else last):
        for t in range(2):
            if t not in lost:
                mask[t, n, wf.data_bins(t, n % wf.PILOT_CYCLE)] = True
    return mask


def record_in_range(record):
    def fits(words, bits, signed=True):
        words = np.asarray(words)
        low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
        return bool(np.all((words >= low) & (words <= high)))

    return (all(fits(part, 16) for part in record["y"]) and all(fits(part, 17) for part in record["w"])
            and all(fits(part, 17) for part in record["gain"]) and fits(record["llr_gain"], 16, False)
            and 0 <= record["position"] < wf.PILOT_CYCLE and all(0 <= s < 4 for s in record["phase_state"]))


def mer_run(sources, n_sym=WARMUP + 30):
    received, slips, data = received_symbols(study_config(sources), n_sym)
    float_estimator = ChannelEstimator()
    estimator = ei.IntegerEstimator()
    outputs = {name: np.zeros((2, n_sym, wf.USED_BINS), dtype=complex) for name in ("float", "quantized", "integer")}
    in_range = True
    for n in range(n_sym):
        position = n % wf.PILOT_CYCLE
        record = float_estimator.process(received[:, n], slips[:, n], position)
        outputs["float"][:, n] = dp.float_passes(record, ORDERS)[2]
        outputs["quantized"][:, n] = dp.integer_passes(record, ORDERS)[2]
        words = ei.fd_words(received[:, n])
        record = estimator.process(words, slips[:, n], position, symbol=n, orders=ORDERS)
        in_range &= record_in_range(record)
        outputs["integer"][:, n] = three_passes(record)
    mask = data_mask(n_sym, WARMUP)
    mer = {name: link.mer_db(value, data, mask) for name, value in outputs.items()}
    return mer, estimator, in_range


@pytest.fixture(scope="module", params=["none", "all"])
def study(request):
    return request.param, mer_run(request.param)


def test_integer_estimator_mer_follows_float(study):
    sources, (mer, estimator, in_range) = study
    print(sources, {name: round(value, 3) for name, value in mer.items()})
    assert abs(mer["integer"] - mer["float"]) < 0.2
    assert abs(mer["integer"] - mer["quantized"]) < 0.2
    assert mer["integer"] > (33.0 if sources == "none" else 30.0)
    assert in_range
    assert not estimator.saturations


@pytest.mark.parametrize("depth_db", [-20.0, -30.0])
def test_weights_in_a_notch_follow_float(depth_db):
    # a two-ray notch on every path puts the weights of many bins far beyond the old s17.12 range of 16
    warmup = 4 * wf.PILOT_CYCLE
    n_sym = warmup + wf.PILOT_CYCLE
    rng = np.random.default_rng(31)
    response = weight_range.two_ray(depth_db, rng)
    tx, data, _, _ = link.transmit(n_sym, ORDERS, rng)
    received, slips, _, _ = ch.propagate(tx, study_config("all", seed=31), rng, response=response)

    float_estimator = ChannelEstimator()
    estimator = ei.IntegerEstimator()
    outputs = {name: np.zeros((2, n_sym, wf.USED_BINS), dtype=complex) for name in ("float", "integer")}
    for n in range(n_sym):
        position = n % wf.PILOT_CYCLE
        record = float_estimator.process(received[:, n], slips[:, n], position)
        outputs["float"][:, n] = dp.float_passes(record, ORDERS)[2]
        record = estimator.process(ei.fd_words(received[:, n]), slips[:, n], position, symbol=n, orders=ORDERS)
        outputs["integer"][:, n] = three_passes(record)

    mer = {name: link.mer_db(value, data, data_mask(n_sym, warmup)) for name, value in outputs.items()}
    scaled = float_estimator.weights / dp.FD_GAIN
    parts = np.max(np.maximum(np.abs(scaled.real), np.abs(scaled.imag)), axis=(1, 2))
    beyond = int(np.count_nonzero(parts >= 16))
    print(f"notch {depth_db:.0f} dB: {beyond} bins beyond 16, largest {np.max(parts):.1f}, "
          + ", ".join(f"{name} {value:.2f} dB" for name, value in mer.items()))
    assert beyond >= 40
    assert abs(mer["integer"] - mer["float"]) < 0.1
    assert not estimator.saturations


def test_window_of_b_moved_six_samples():
    # receiver B's window moves one sample every four symbols, six in all, and each move is reported as a slip
    n_sym = WARMUP + 30
    received, slips, data = received_symbols(study_config("none"), n_sym)
    shift = np.clip((np.arange(n_sym) - 20) // 4, 0, 6)
    k = wf.k_of_u(np.arange(wf.USED_BINS))
    received = received.copy()
    received[1] *= np.exp(2j * np.pi * np.outer(shift, k) / wf.FFT_SIZE)
    slips = slips.copy()
    slips[1, 1:] += np.diff(shift)
    estimator = ei.IntegerEstimator()
    equalized = np.zeros((2, n_sym, wf.USED_BINS), dtype=complex)
    for n in range(n_sym):
        record = estimator.process(ei.fd_words(received[:, n]), slips[:, n], n % wf.PILOT_CYCLE, symbol=n,
                                   orders=ORDERS)
        equalized[:, n] = three_passes(record)
    mer = link.mer_db(equalized, data, data_mask(n_sym, WARMUP))
    print(f"integer {mer:.2f} dB, timing of B {estimator.timing[1] / (ei.SAMPLE << ei.TIMING_EXTRA):.2f} samples")
    assert mer > 33.0
    assert not estimator.saturations


def test_llr_gain_is_four_g_over_n0():
    rng = np.random.default_rng(5)
    worst = 0.0
    for _ in range(200):
        w = [int(v) for v in rng.normal(0, 2**ei.W_FRAC, 4)]
        sigma = 10 ** rng.uniform(-4.5, -2)
        noise = int(round(sigma * dp.FD_GAIN**2 * 2**ei.NOISE_FRAC))
        power = sum((x * dp.FD_GAIN / 2**ei.W_FRAC) ** 2 for x in w)
        exact = 4 * dp.LLR_GAIN / (noise / (dp.FD_GAIN**2 * 2**ei.NOISE_FRAC) * power) * 2**dp.LLR_GAIN_FRAC
        if exact < 60000:
            worst = max(worst, abs(ei.llr_gain(w, noise) / exact - 1))
    assert worst < 0.005


def test_rotation_by_a_quarter_turn():
    re, im, over = ei.rotate(np.array([20000, -32768]), np.array([-7, 1000]), 0, 1 << 22, [0, 431])
    assert list(re) == [7, -1000] and list(im) == [20000, -32767] and over == 0


def test_weights_with_one_column_never_sampled():
    # at a continual pilot of one polarization the other column of h stays zero while the noise falls
    rng = np.random.default_rng(21)
    worst = 0.0
    for n in range(40):
        live = (rng.normal(size=2) + 1j * rng.normal(size=2)) * 0.2
        column = n % 2
        c = np.zeros((2, 2), dtype=complex)
        c[:, column] = live
        h = [int(round(part * 2**ei.H_FRAC)) for value in c.reshape(-1) for part in (value.real, value.imag)]
        noise = int(rng.integers(1, 1 << 12))
        words, saturated = ei.bin_weights(h, noise, ei.MODE_2X2)
        quantized = (np.array(h[0::2]) + 1j * np.array(h[1::2])).reshape(2, 2) / 2**ei.H_FRAC
        gram = quantized.conj().T @ quantized + noise / 2**ei.NOISE_FRAC * np.eye(2)
        exact = np.linalg.solve(gram, quantized.conj().T).reshape(-1) * 2**ei.W_FRAC
        assert not saturated
        worst = max(worst, np.max(np.abs(np.array(words[0::2]) + 1j * np.array(words[1::2]) - exact)))
    assert worst < 2


def test_vector_angle_against_float():
    rng = np.random.default_rng(3)
    worst = 0.0
    for _ in range(300):
        x, y = (int(v) for v in rng.integers(-(1 << 40), 1 << 40, 2) >> int(rng.integers(0, 38)))
        if x == 0 and y == 0:
            continue
        angle = ei.vector_angle(x, y) / 2**ei.ANGLE_BITS * 2 * np.pi
        error = np.angle(np.exp(1j * (angle - np.arctan2(y, x))))
        worst = max(worst, abs(error))
    assert worst < 2e-5


def test_reset_restarts_from_the_same_state():
    received, slips, _ = received_symbols(study_config("none", seed=9), 6)
    estimator = ei.IntegerEstimator()
    first = [estimator.process(ei.fd_words(received[:, n]), slips[:, n], n, symbol=n) for n in range(6)]
    estimator.reset()
    again = [estimator.process(ei.fd_words(received[:, n]), slips[:, n], n, symbol=n) for n in range(6)]
    for a, b in zip(first, again):
        assert all(np.array_equal(x, y) for x, y in zip(a["y"] + a["w"], b["y"] + b["w"]))
        assert a["phase_state"] == b["phase_state"] and np.array_equal(a["gain"][0], b["gain"][0])


def test_one_polarization_lost_and_rejoining():
    # the single-polarization weights of a bin are refreshed with its 2x2 weights, once a pilot cycle
    n_sym = WARMUP + wf.PILOT_CYCLE + 30
    lost_from, lost_to = n_sym - 24, n_sym - 12
    received, slips, data = received_symbols(study_config("none", seed=11), n_sym)
    estimator = ei.IntegerEstimator()
    equalized = np.zeros((2, n_sym, wf.USED_BINS), dtype=complex)
    for n in range(n_sym):
        has = (True, not lost_from <= n < lost_to)
        if n == lost_from:
            held = (estimator.channel[0].copy(), estimator.noise, estimator.timing[1], estimator.rate[1])
        record = estimator.process(ei.fd_words(received[:, n]), slips[:, n], n % wf.PILOT_CYCLE, has=has, symbol=n)
        assert record["erased"] == (False, not has[1])
        if not has[1]:
            assert not np.any(record["y"][0][1]) and not np.any(record["llr_gain"][1])
            for t, r in ((0, 1), (1, 0), (1, 1)):
                assert not np.any(record["w"][0][t, r]) and not np.any(record["w"][1][t, r])
            assert np.all(record["llr_gain"][0] > 0)
        if n == lost_to - 1:
            assert np.array_equal(held[0], estimator.channel[0]) and held[1] == estimator.noise
            assert estimator.rate[1] == held[3]
            assert estimator.timing[1] == held[2] + (lost_to - lost_from) * held[3]
        equalized[:, n] = three_passes(record)

    # stream A alone is limited by the data of B that leaks in at the cross-polar discrimination
    single = link.mer_db(equalized, data, data_mask(n_sym, lost_from, lost_to, lost=(1,)))
    after = link.mer_db(equalized, data, data_mask(n_sym, lost_to + 2))
    before = link.mer_db(equalized, data, data_mask(n_sym, lost_from - 12, lost_from))
    print(f"before {before:.2f} dB, A alone {single:.2f} dB, after {after:.2f} dB")
    assert single > 14.0
    assert after > before - 0.5 > 33.0


def survivor_link(xpd_db, seed):
    """4-QAM link without noise, with the same filler bit on both polarizations, as the transmitter sends it."""
    config = ch.ChannelConfig(snr_db=300.0, xpd_db=xpd_db, seed=seed)
    n_sym = 3 * wf.PILOT_CYCLE
    rng = np.random.default_rng(seed + 1000)
    filler = rng.integers(0, 2, n_sym)
    tx, data, _, _ = link.transmit(n_sym, (2, 2), rng, filler=(filler, filler))
    received, slips, _, _ = ch.propagate(tx, config, rng)
    return received, slips, data, filler


def decisions_right(record, data, n, streams):
    equalized = three_passes(record)
    bins = wf.data_bins(0, record["position"])
    return [bool(np.all((np.sign(equalized[t, bins].real) == np.sign(data[t, n, bins].real))
                        & (np.sign(equalized[t, bins].imag) == np.sign(data[t, n, bins].imag)))) for t in streams]


COUPLING = {"uncoupled": 300.0, "coupled": 20.0}


@pytest.mark.parametrize("lost", ["a", "b"])
@pytest.mark.parametrize("coupling", list(COUPLING))
def test_survivor_right_from_its_first_single_symbol(lost, coupling):
    # receiver lost 20 symbols after every decision of both streams became right
    received, slips, data, filler = survivor_link(COUPLING[coupling], seed=31)
    survivor = "ab".index(lost) ^ 1
    estimator = ei.IntegerEstimator()
    converged = lost_from = None
    wrong, flagged = [], []
    for n in range(received.shape[1]):
        single = lost_from is not None and n >= lost_from
        has = (survivor == 0, survivor == 1) if single else (True, True)
        record = estimator.process(ei.fd_words(received[:, n]), slips[:, n], n % wf.PILOT_CYCLE, has=has, symbol=n,
                                   orders=(2, 2))
        if not single:
            right = all(decisions_right(record, data, n, (0, 1)))
            if converged is None and right:
                converged = n
                lost_from = n + 21
            assert right or converged is None, f"symbol {n} wrong after every decision was right at {converged}"
            continue
        if not decisions_right(record, data, n, (survivor,))[0]:
            wrong.append(n)
        if record["filler"] != bool(filler[n]):
            flagged.append(n)
        if n == lost_from + 11:
            break
    assert lost_from is not None and n == lost_from + 11, "the link did not converge"
    print(f"converged at {converged}, receiver {lost.upper()} lost from {lost_from}, wrong decisions {wrong}, "
          f"wrong filler flags {flagged}")
    assert not wrong and not flagged


@pytest.mark.parametrize("lost", ["a", "b"])
@pytest.mark.parametrize("coupling", list(COUPLING))
def test_survivor_filler_flag_is_its_own(lost, coupling):
    received, slips, _, filler = survivor_link(COUPLING[coupling], seed=32)
    survivor = "ab".index(lost) ^ 1
    lost_from = 6
    estimator = ei.IntegerEstimator()
    flags = []
    for n in range(lost_from + 2 * wf.PILOT_CYCLE // 3):
        has = (True, True) if n < lost_from else (survivor == 0, survivor == 1)
        record = estimator.process(ei.fd_words(received[:, n]), slips[:, n], n % wf.PILOT_CYCLE, has=has, symbol=n,
                                   orders=(2, 2))
        if n >= lost_from:
            flags.append((n, int(record["filler"]), int(filler[n])))
    wrong = [n for n, got, sent in flags if got != sent]
    print(f"{len(flags)} survivor symbols, {sum(sent for _, _, sent in flags)} sent as filler, wrong flags {wrong}")
    assert not wrong


def test_transmit_frequency_difference():
    # 1 kHz between the far-end transmitters, half of it returned to each, in 26.70 Hz units
    config = study_config("all", seed=5)
    received, slips, _ = received_symbols(config, 3 * wf.PILOT_CYCLE)
    estimator = ei.IntegerEstimator()
    fields = []
    for n in range(3 * wf.PILOT_CYCLE):
        estimator.process(ei.fd_words(received[:, n]), slips[:, n], n % wf.PILOT_CYCLE, symbol=n)
        if n % wf.PILOT_CYCLE == wf.PILOT_CYCLE - 1:
            fields.append(estimator.frequency)
    half = (config.tx_offset_hz[1] - config.tx_offset_hz[0]) / 2 / wf.FREQ_LSB_HZ
    print("fields", fields, "expected", round(half, 2))
    assert all(abs(a - half) < 1.0 and b == -a for a, b in fields)
