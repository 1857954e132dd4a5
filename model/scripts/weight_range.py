#!/usr/bin/env python3
import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import numpy as np  # noqa: E402

from xpic import channel as ch  # noqa: E402
from xpic import decision_pass as dp  # noqa: E402
from xpic import estimator_integer as ei  # noqa: E402
from xpic import link  # noqa: E402
from xpic import waveform as wf  # noqa: E402
from xpic.channel_estimator import ChannelEstimator  # noqa: E402

import mer_study  # noqa: E402

ORDERS = (10, 10)
XPD_DB = 20.0
NOTCH_DELAY = 6.0

VARIANTS = ("s17.12", "clamp", "exponent", "s17.10", "s17.9", "s17.8", "s17.7")
EXPONENT_LIMIT = 4


def two_ray(depth_db, rng):
    """Channel of two rays NOTCH_DELAY samples apart on every path, whose notch power against the mean
    power of the rays is depth_db, with the study's discrimination on the cross paths."""
    target = 10 ** (depth_db / 10)
    ratio = (1 - np.sqrt(1 - (1 - target) ** 2)) / (1 - target)
    k = wf.k_of_u(np.arange(wf.USED_BINS))
    turn = np.exp(2j * np.pi * rng.random())
    shape = (1 + ratio * turn * np.exp(-2j * np.pi * k * NOTCH_DELAY / wf.FFT_SIZE)) / np.sqrt(1 + ratio**2)
    response = np.empty((2, 2, wf.USED_BINS), dtype=complex)
    for r in range(2):
        for t in range(2):
            coupling = 1.0 if r == t else 10 ** (-XPD_DB / 20)
            response[r, t] = coupling * np.exp(2j * np.pi * rng.random()) * shape
    return response


def fixed(words, noise, frac):
    values, saturated = ei.bin_weights(words, noise, ei.MODE_2X2, frac=frac, bits=17)
    return [v << (12 - frac) for v in values], saturated


def clamp(words, noise):
    # each stream's row is scaled down together, so its phase and the ratio of its two weights are kept
    values, _ = ei.bin_weights(words, noise, ei.MODE_2X2, frac=12, bits=48)
    limit = (1 << 16) - 1
    out, clamped = [], False
    for row in (values[0:4], values[4:8]):
        largest = max(abs(v) for v in row)
        if largest > limit:
            clamped = True
            row = [int(v * limit // largest) for v in row]
        out += row
    return out, clamped


def exponent(words, noise):
    for shift in range(EXPONENT_LIMIT + 1):
        values, saturated = ei.bin_weights(words, noise, ei.MODE_2X2, frac=12 - shift, bits=17)
        if not saturated:
            break
    return [v << shift for v in values], saturated


class VariantEstimator(ei.IntegerEstimator):
    """IntegerEstimator whose 2x2 weights take another format. Single-polarization jobs are left out,
    because both receivers are present throughout."""

    def __init__(self, variant):
        self.variant = variant
        self.clipped = 0
        super().__init__()

    def _weights(self, words):
        if self.variant == "clamp":
            return clamp(words, self.noise)
        if self.variant == "exponent":
            return exponent(words, self.noise)
        return fixed(words, self.noise, int(self.variant.split(".")[1]))

    def _refresh(self, changed):
        for u in changed:
            values, saturated = self._weights(self._channel_words(u))
            self.clipped += int(saturated)
            self.weights[u] = values


def three_passes(record):
    current = record
    for number in (1, 2, 3):
        current, equalized, _ = dp.integer_pass(current, dp.THREE_TAP, number == 3)
    return (equalized[0] + 1j * equalized[1]) / 2**dp.S_FRAC


def one_case(job):
    channel, seed, sources, snr_db, symbols, warmup = job

    # Every variant hands the passes its weights as s.12 words of any width, which holds each of them
    # exactly, so the passes of this process read the record at 12 fractional bits.
    dp.W_FRAC = 12
    rng = np.random.default_rng(seed)
    config = ch.ChannelConfig(snr_db=snr_db, xpd_db=XPD_DB, phase_noise=mer_study.SOURCES[sources],
                              tx_offset_hz=mer_study.TX_OFFSET_HZ, rx_offset_hz=mer_study.RX_OFFSET_HZ,
                              nco_error_hz=mer_study.NCO_ERROR_HZ, adc_ppm=mer_study.ADC_PPM, seed=seed)
    response = ch.channel_response(rng, XPD_DB) if channel == "study" else two_ray(float(channel), rng)
    total = warmup + symbols
    tx, data, _, _ = link.transmit(total, ORDERS, rng)
    received, slips, _, _ = ch.propagate(tx, config, rng, response=response)

    float_estimator = ChannelEstimator()
    estimators = {name: VariantEstimator(name) for name in VARIANTS}
    outputs = {name: np.zeros((2, total, wf.USED_BINS), dtype=complex) for name in ("float",) + VARIANTS}
    for n in range(total):
        position = n % wf.PILOT_CYCLE
        record = float_estimator.process(received[:, n], slips[:, n], position)
        outputs["float"][:, n] = dp.float_passes(record, ORDERS)[2]
        words = ei.fd_words(received[:, n])
        for name, estimator in estimators.items():
            if n == warmup:
                estimator.clipped = 0
            record = estimator.process(words, slips[:, n], position, symbol=n, orders=ORDERS)
            outputs[name][:, n] = three_passes(record)

    mask = np.zeros((2, total, wf.USED_BINS), dtype=bool)
    for n in range(warmup, total):
        for t in range(2):
            mask[t, n, wf.data_bins(t, n % wf.PILOT_CYCLE)] = True

    # bins whose float weights leave the range of s17.12, 16 in the scale of the fd words
    scaled = float_estimator.weights / dp.FD_GAIN
    parts = np.max(np.maximum(np.abs(scaled.real), np.abs(scaled.imag)), axis=(1, 2))
    beyond = int(np.count_nonzero(parts >= 16))
    largest = float(np.max(parts))
    row = {"channel": channel, "seed": seed, "sources": sources, "snr_db": snr_db, "beyond": beyond,
           "largest": largest}
    for name, value in outputs.items():
        row[name] = link.mer_db(value, data, mask)
    for name, estimator in estimators.items():
        row[name + " jobs"] = estimator.clipped
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", nargs="+", default=["study", "-20", "-30", "-40"],
                        help="study for the MER study's multipath, or the notch depth of a two-ray channel in dB")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--sources", nargs="+", default=["none", "all"])
    parser.add_argument("--snr", type=float, nargs="+", default=[38.0])
    parser.add_argument("--symbols", type=int, default=2 * wf.PILOT_CYCLE)
    parser.add_argument("--warmup", type=int, default=6 * wf.PILOT_CYCLE)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    jobs = [(channel, seed, sources, snr, args.symbols, args.warmup)
            for snr in args.snr for channel in args.channels for sources in args.sources for seed in args.seeds]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(one_case, jobs))

    print(f"two-ray delay {NOTCH_DELAY} samples, XPD {XPD_DB:.0f} dB, {args.warmup} symbols of warm-up, "
          f"{args.symbols} measured, MER after pass 3 in dB, three taps")
    print("channel  snr  sources  seed  beyond  largest  float  " + "  ".join(f"{v:>8s}" for v in VARIANTS))
    for row in rows:
        print(f"{row['channel']:>7s}  {row['snr_db']:3.0f}  {row['sources']:>7s}  {row['seed']:4d}  "
              f"{row['beyond']:6d}  {row['largest']:7.1f}  {row['float']:5.2f}  "
              + "  ".join(f"{row[v]:8.2f}" for v in VARIANTS))
    print("weight jobs clipped over the measured symbols")
    for row in rows:
        print(f"{row['channel']:>7s}  {row['snr_db']:3.0f}  {row['sources']:>7s}  {row['seed']:4d}  "
              + "  ".join(f"{row[v + ' jobs']:8d}" for v in VARIANTS))
    print("largest shortfall against float")
    for variant in VARIANTS:
        worst = max(row["float"] - row[variant] for row in rows)
        print(f"{variant:>8s}  {worst:6.2f} dB")


if __name__ == "__main__":
    main()
