import os

# one BLAS thread, so that the suite stays on one core
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

from xpic import channel as ch
from xpic import decision_pass as dp
from xpic import link
from xpic import waveform as wf
from xpic.channel_estimator import ChannelEstimator, mmse_weights

WARMUP = 3 * wf.PILOT_CYCLE


def run_estimator(config, n_sym, seed, messages=None, filler=None, orders=(8, 8)):
    rng = np.random.default_rng(seed)
    tx, data, _, states = link.transmit(n_sym, orders, rng, messages=messages, filler=filler)
    received, slips, _, response = ch.propagate(tx, config, rng)
    estimator = ChannelEstimator()
    records = [estimator.process(received[:, n], slips[:, n], n % wf.PILOT_CYCLE) for n in range(n_sym)]
    return records, data, states, response


def separated_mer(records, data, first):
    error = 0.0
    power = 0.0
    for n in range(first, len(records)):
        record = records[n]
        s = dp.separate(record["weights"], record["y"]) * np.exp(-1j * record["tx_phase"])[:, None]
        bins = wf.data_bins(0, n % wf.PILOT_CYCLE)
        error += np.sum(np.abs(s[:, bins] - data[:, n, bins]) ** 2)
        power += np.sum(np.abs(data[:, n, bins]) ** 2)
    return 10 * np.log10(power / error)


def test_mmse_weights_invert_a_clean_channel():
    rng = np.random.default_rng(1)
    channel = ch.channel_response(rng, 15.0)
    weights = mmse_weights(channel, 1e-9)
    product = np.einsum("utr,rvu->utv", weights, channel)
    assert np.allclose(product, np.eye(2)[None], atol=1e-6)


@pytest.mark.parametrize("ppm", [0.0, 20.0])
def test_separation_without_phase_noise(ppm):
    # the bound is the 38 dB noise floor less the MMSE and estimation losses
    # seen in the study (about 1.5 dB at 20 dB discrimination) and 1 dB for
    # the short warm-up
    config = ch.ChannelConfig(snr_db=38.0, xpd_db=20.0, adc_ppm=(ppm, -ppm), seed=3)
    records, data, _, _ = run_estimator(config, WARMUP + 42, 4)
    assert separated_mer(records, data, WARMUP) > 35.0


def test_service_frame_through_the_link():
    message = wf.ServiceMessage(order=8, next_order=10, countdown=3, freq=-321, request=5)
    bits = wf.service_frame(message)
    n_sym = 2 * wf.PILOT_CYCLE
    messages = np.zeros((2, n_sym), dtype=int)
    filler = np.zeros((2, n_sym), dtype=int)
    messages[0, wf.PILOT_CYCLE:] = bits
    messages[1, wf.PILOT_CYCLE:] = 1 - bits
    filler[:, wf.PILOT_CYCLE + 5] = 1
    config = ch.ChannelConfig(snr_db=38.0, xpd_db=20.0, phase_noise=ch.OSCILLATORS, seed=5)
    records, _, _, _ = run_estimator(config, n_sym, 6, messages, filler)

    received = [[], []]
    fillers = [[], []]
    estimator_steps = np.array([r["steps"] for r in records])
    for t in range(2):
        for step in estimator_steps[wf.PILOT_CYCLE:, t]:
            message_bit, filler_bit = wf.dqpsk_dibit(step)
            received[t].append(message_bit)
            fillers[t].append(filler_bit)
    assert wf.parse_service_frame(received[0]) == message
    assert wf.parse_service_frame(received[1]) is None
    assert np.array_equal(fillers[0], filler[0, wf.PILOT_CYCLE:])


def test_transmit_phase_tracks_a_frequency_difference():
    # 1 kHz between the far-end transmitters turns the receive-phase
    # difference by 2 pi 1 kHz per symbol period, against the sign of the
    # difference
    config = ch.ChannelConfig(snr_db=38.0, xpd_db=20.0, tx_offset_hz=(0.0, 1000.0), seed=7)
    records, _, _, _ = run_estimator(config, 84, 8)
    differences = np.array([r["rx_difference"] for r in records[42:]])
    step = np.mean(np.angle(np.exp(1j * np.diff(differences))))
    measured = -step / (2 * np.pi * wf.SYMBOL_PERIOD)
    assert abs(measured - 1000.0) < 50.0
