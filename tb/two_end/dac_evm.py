#!/usr/bin/env python3
"""Error of the near end's transmitted symbols, from its DAC words alone."""
import argparse
import json
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
sys.path.insert(0, str(HERE))
import link_logs as ll  # noqa: E402
from xpic import waveform as wf  # noqa: E402

LOWPASS_TAPS = 63


def lowpass():
    n = np.arange(LOWPASS_TAPS) - LOWPASS_TAPS // 2
    return np.sinc(n / 2.0) * np.kaiser(LOWPASS_TAPS, 10.0)


def baseband(words, phase):
    """28 Msps complex samples of one polarization, word phase (mod 4) of sample 0 given."""
    n = np.arange(len(words))
    mixed = words * np.exp(-0.5j * np.pi * n)
    full = np.convolve(mixed, lowpass())[LOWPASS_TAPS // 2:LOWPASS_TAPS // 2 + len(words)]
    return full[phase::4] / 32768.0


def symbol_starts(x):
    """Sample indices of the symbol prefixes, from the prefix correlation summed over every symbol."""
    count = (len(x) - wf.SYMBOL_SAMPLES) // wf.SYMBOL_SAMPLES
    metric = np.zeros(wf.SYMBOL_SAMPLES)
    for offset in range(wf.SYMBOL_SAMPLES):
        for j in range(count):
            start = offset + j * wf.SYMBOL_SAMPLES
            head = x[start:start + wf.PREFIX]
            tail = x[start + wf.FFT_SIZE:start + wf.FFT_SIZE + wf.PREFIX]
            metric[offset] += abs(np.vdot(tail, head))
    first = int(np.argmax(metric))
    return [first + j * wf.SYMBOL_SAMPLES for j in range(count)]


def measure(folder):
    folder = Path(folder)
    logs = folder / "logs"
    rows = np.loadtxt(logs / "near_dac.txt", dtype=np.int64)
    sent = ll.Sent(ll.read_tx(logs / "near_tx.txt"), ll.read_bytes(logs / "near_bytes.txt"),
                   ll.read_pairs(logs / "near_pairs.txt"))
    times = rows[:, 0] / 1000.0
    results = {}
    for t in range(2):
        best = None
        for phase in range(4):
            x = baseband(rows[:, 1 + t].astype(float), phase)
            starts = symbol_starts(x)
            shift = None
            symbols = []
            for start in starts:
                # the shift word in force, from the symbol starts logged before these words
                when = times[min(4 * start + phase, len(times) - 1)]
                earlier = [s for s in sent.starts if s["t"] < when]
                shift = (earlier[-1]["shift_a"], earlier[-1]["shift_b"])[t] if earlier else 0
                n = np.arange(start, start + wf.SYMBOL_SAMPLES)
                window = x[start:start + wf.SYMBOL_SAMPLES] * np.exp(-2j * np.pi * shift * n / 2**24)
                spectrum = wf.fft_to_used(np.fft.fft(window[wf.PREFIX:]))
                symbols.append((when, spectrum))
            errors = []
            for when, spectrum in symbols:
                # the symbol whose data fit best among those started up to eight symbols before its words
                candidates = [s for s in sent.starts if when - 8 * ll.SYMBOL_US * 1000 < s["t"] < when]
                fits = []
                for start in candidates:
                    record = sent.by_count.get(start["count"])
                    if record is None or record["labels"][t] is None:
                        continue
                    order = (record["order_a"], record["order_b"])[t]
                    bins = wf.data_bins(t, start["count"] % wf.PILOT_CYCLE)
                    want = ll.points(record["labels"][t], order)
                    got = spectrum[bins]
                    gain = np.vdot(want, got) / np.vdot(want, want)
                    error = got - gain * want
                    fits.append((float(np.sum(abs(error) ** 2) / np.sum(abs(gain * want) ** 2)), start["count"], bins,
                                 want, got))
                if fits:
                    errors.append(min(fits, key=lambda fit: fit[0]))
            if not errors:
                continue
            evm = 10 * np.log10(np.mean([fit[0] for fit in errors]))
            if best is None or evm < best["evm_db"]:
                best = {"evm_db": evm, "phase": phase, "symbols": [fit[1] for fit in errors], "fits": errors}
        if best is None:
            results["AB"[t]] = None
            continue

        # mirror term, X[k] = g D[k] + h conj(D[-k]) on the bins whose mirror is a data bin too
        plain = mirrored = energy = 0.0
        for _, count, bins, want, got in best["fits"]:
            k = wf.k_of_u(bins)
            index = {int(value): position for position, value in enumerate(k)}
            pairs = [(position, index[-int(value)]) for position, value in enumerate(k) if -int(value) in index]
            if not pairs:
                continue
            near, far = zip(*pairs)
            basis = np.stack([want[list(near)], np.conj(want[list(far)])], axis=1)
            target = got[list(near)]
            solution, *_ = np.linalg.lstsq(basis, target, rcond=None)
            single = np.vdot(want[list(near)], target) / np.vdot(want[list(near)], want[list(near)])
            plain += float(np.sum(abs(target - single * want[list(near)]) ** 2))
            mirrored += float(np.sum(abs(target - basis @ solution) ** 2))
            energy += float(np.sum(abs(single * want[list(near)]) ** 2))
        results["AB"[t]] = {"evm_db": round(best["evm_db"], 2), "word_phase": best["phase"],
                            "symbols": best["symbols"],
                            "evm_paired_bins_db": round(10 * np.log10(plain / energy), 2) if energy else None,
                            "evm_with_mirror_db": round(10 * np.log10(mirrored / energy), 2) if energy else None}
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a case folder of a run with near_dac.txt in its logs")
    args = parser.parse_args()
    print(json.dumps(measure(args.folder), indent=1))


if __name__ == "__main__":
    main()
