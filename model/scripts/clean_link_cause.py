#!/usr/bin/env python3
import argparse
import importlib
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
STAGES = ("continual", "pass1", "pass2", "pass3")
SOFT_MER_DB = 40.0
STUDY_SEED = 7
ORDERS = (10, 10)

# a step departs when its difference first exceeds this, in processing order
LIMITS = {
    "timing": ("samples", 0.01),
    "state": ("quarter turns", 0),
    "difference": ("degrees", 2.0),
    "transmit": ("degrees", 2.0),
    "y": ("relative", 0.01),
    "channel": ("relative", 0.02),
    "noise": ("ratio", 2.0),
    "weights": ("relative", 0.05),
    "llr": ("median ratio", 2.0),
}


def load(model):
    sys.path.insert(0, os.path.abspath(model))
    names = ("waveform", "decision_pass", "if_channel", "receive_chain", "estimator_integer", "channel_estimator",
             "channel", "link")
    return {name: importlib.import_module(f"xpic.{name}") for name in names}


def wrap_degrees(radians):
    return abs(np.degrees(np.angle(np.exp(1j * radians))))


def relative(a, b, axis):
    """Largest difference of a from b against b's own largest magnitude, after the common phase
    along axis is taken out."""
    phase = np.angle(np.sum(a * np.conj(b), axis=axis, keepdims=True))
    scale = np.max(np.abs(b), axis=axis, keepdims=True)
    return np.abs(a * np.exp(-1j * phase) - b) / np.maximum(scale, 1e-30)


def farthest_from_one(ratios):
    return max(ratios, key=lambda value: abs(np.log(value)), default=1.0)


class Steps:
    """Both estimators on the same fd records, one symbol pair at a time."""

    def __init__(self, m, channel, runs):
        self.m = m
        self.channel = channel
        self.by_symbol, self.symbols = m["receive_chain"].consecutive_pairs(channel, runs)
        self.scale = m["receive_chain"].fd_scale(channel)
        self.floating = m["channel_estimator"].ChannelEstimator()
        self.integer = m["estimator_integer"].IntegerEstimator()

    def __iter__(self):
        wf, dp = self.m["waveform"], self.m["decision_pass"]
        orders = self.channel.config.orders
        for index, n in enumerate(self.symbols):
            position = (self.channel.config.first_position + n) % wf.PILOT_CYCLE
            fd_re = np.array([self.by_symbol[r][n].fd_i for r in range(2)], dtype=np.int64)
            fd_im = np.array([self.by_symbol[r][n].fd_q for r in range(2)], dtype=np.int64)
            slips = np.array([self.by_symbol[r][n].slip for r in range(2)])
            record = self.integer.process((fd_re, fd_im), slips, position, symbol=index, orders=orders)
            out = self.floating.process((fd_re + 1j * fd_im) / self.scale, slips, position)
            reference = dp.quantize_record(out, orders, symbol=index)
            yield index, n, position, record, reference, out

    def differences(self, record, out):
        """Difference of every step of the integer estimator from the float one, after this symbol."""
        m = self.m
        wf, dp, ei = m["waveform"], m["decision_pass"], m["estimator_integer"]
        integer, last = self.integer, self.integer.last
        continual = np.sort(np.concatenate([wf.continual_bins(t) for t in range(2)]))
        capable = np.setdiff1d(np.arange(wf.USED_BINS), continual)
        turn = 2 * np.pi / 2**ei.ANGLE_BITS

        timing = max(abs(last["timing"][r] / ei.SAMPLE - self.floating.timing[r]) for r in range(2))
        state = int(np.any(np.array(record["phase_state"]) != out["phase_state"]))
        difference = wrap_degrees(last["difference"] * turn - out["rx_difference"])
        transmit = max(wrap_degrees(last["transmit"][t] * turn - out["tx_phase"][t]) for t in range(2))

        y_int = (record["y"][0] + 1j * record["y"][1]) / (dp.FD_GAIN * 2**dp.Y_FRAC)
        y = float(np.max(relative(y_int, out["y"], axis=1)))

        # channel per path, on the bins each path has had a sample on
        h_int = (integer.channel[0] + 1j * integer.channel[1]) / (dp.FD_GAIN * 2**ei.CHANNEL_FRAC)
        h_float = out["channel"]
        channel = {}
        for name, bins in (("capable", capable), ("continual", continual)):
            worst = 0.0
            for t in range(2):
                seen = bins[integer.count[t, bins] > 0]
                if seen.size:
                    worst = max(worst, float(np.max(relative(h_int[:, t, seen], h_float[:, t, seen], axis=(0, 1)))))
            channel[name] = worst
        noise = integer.noise / (dp.FD_GAIN**2 * 2**ei.NOISE_FRAC) / out["noise"]

        # weights and llr gains from the stores after this symbol's refresh
        words = integer.weights.reshape(wf.USED_BINS, 2, 2, 2)
        w_int = (words[..., 0] + 1j * words[..., 1]) * dp.FD_GAIN / 2**dp.W_FRAC
        w_float = out["weights"]
        weights = {}
        llr = {}
        power = np.sum(np.abs(w_float) ** 2, axis=2)
        llr_float = 4 * dp.LLR_GAIN / np.maximum(out["noise"] * power, 1e-12) * 2**dp.LLR_GAIN_FRAC
        limit = (1 << ei.LLR_BITS) - 1
        for name, bins in (("capable", capable), ("continual", continual)):
            errors, ratios = [0.0], []
            for t in range(2):
                own = bins[integer.count[t, bins] > 0]
                if own.size:
                    errors.append(float(np.max(relative(w_int[own, t], w_float[own, t], axis=(0, 1)))))
                    live = own[llr_float[own, t] < limit]
                    if live.size:
                        ratios.append(float(np.median(integer.llr[live, t] / llr_float[live, t])))
            weights[name] = max(errors)
            llr[name] = farthest_from_one(ratios)
        return {"timing": timing, "state": state, "difference": difference, "transmit": transmit, "y": y,
                "channel": channel, "noise": noise, "weights": weights, "llr": llr}


def first_departure(rows):
    order = list(LIMITS)
    found = {}
    for index, row in rows:
        for step in order:
            value = row[step]
            parts = value.items() if isinstance(value, dict) else [("", value)]
            for part, number in parts:
                ratio = LIMITS[step][0].endswith("ratio")
                beyond = max(number, 1 / number) > LIMITS[step][1] if ratio else number > LIMITS[step][1]
                if beyond and (step, part) not in found:
                    found[(step, part)] = (index, number)
    return sorted(found.items(), key=lambda item: (item[1][0], order.index(item[0][0])))


def record_swaps(m, steps, warmup):
    """MER of every stage with fields of the integer record replaced by the float record's."""
    wf, rc = m["waveform"], m["receive_chain"]
    variants = {
        "integer": (),
        "float": None,
        "integer, float gain": ("gain",),
        "integer, float phase_state": ("phase_state",),
        "integer, float llr_gain": ("llr_gain",),
        "integer, float y": ("y",),
        "integer, float w": ("w",),
    }
    error = {name: np.zeros(len(STAGES)) for name in variants}
    energy = 0.0
    for index, n, position, record, reference, _ in steps:
        if index < warmup:
            continue
        for name, fields in variants.items():
            chosen = reference if fields is None else {**record, **{key: reference[key] for key in fields}}
            outputs, _, _ = rc.passes_and_words(chosen)
            for t in range(2):
                bins = wf.data_bins(t, position)
                sent = steps.channel.data[t, n, bins]
                if name == "integer":
                    energy += np.sum(np.abs(sent) ** 2)
                for stage, output in enumerate(outputs):
                    error[name][stage] += np.sum(np.abs(output[t, bins] - sent) ** 2)
    return {name: 10 * np.log10(energy / value) for name, value in error.items()}


def engine_sweep(m, words):
    """Stream weights of one bin by the weight engine against the exact MMSE solution, as the noise
    word falls relative to the bin's channel."""
    ei = m["estimator_integer"]
    h = np.array([[complex(words[0], words[1]), complex(words[2], words[3])],
                  [complex(words[4], words[5]), complex(words[6], words[7])]]) / 2**ei.H_FRAC
    power = float(np.sum(np.abs(h) ** 2))
    rows = []
    for ratio_db in (-20, -30, -35, -40, -45, -50):
        noise = int(round(power * 10 ** (ratio_db / 10) * 2**ei.NOISE_FRAC))
        result, _ = ei.bin_weights(words, noise, ei.MODE_2X2)
        w = np.array([[complex(result[0], result[1]), complex(result[2], result[3])],
                      [complex(result[4], result[5]), complex(result[6], result[7])]]) / 2**ei.W_FRAC
        exact = np.linalg.solve(h.conj().T @ h + noise / 2**ei.NOISE_FRAC * np.eye(2), h.conj().T)
        live = np.argmax(np.sum(np.abs(exact), axis=1))
        rows.append((ratio_db, float(np.max(np.abs(w[live] - exact[live])) / np.max(np.abs(exact[live])))))
    return rows


def study_link(m, sources, n_sym):
    """Data, received bins and slips of the MER study's link."""
    link, ch = m["link"], m["channel"]
    sys.path.insert(0, HERE)
    import mer_study

    config = ch.ChannelConfig(snr_db=38.0, xpd_db=20.0, phase_noise=mer_study.SOURCES[sources],
                              tx_offset_hz=mer_study.TX_OFFSET_HZ, rx_offset_hz=mer_study.RX_OFFSET_HZ,
                              nco_error_hz=mer_study.NCO_ERROR_HZ, adc_ppm=mer_study.ADC_PPM, seed=STUDY_SEED)
    rng = np.random.default_rng(config.seed + 1000)
    tx, data, _, _ = link.transmit(n_sym, ORDERS, rng)
    received, slips, _, _ = ch.propagate(tx, config, rng)
    return data, received, slips


def both_estimators(m, data, received, slips, warmup):
    """Float and integer estimators on the same bins, three integer passes of three taps. Returns the MER
    after each pass, the share of each LLR magnitude in the soft-symbol words and the integer estimator."""
    wf, dp, ei, link, rc = (m[name] for name in ("waveform", "decision_pass", "estimator_integer", "link",
                                                 "receive_chain"))
    n_sym = received.shape[1]
    floating = m["channel_estimator"].ChannelEstimator()
    integer = ei.IntegerEstimator()
    names = ("float", "integer")
    outputs = {name: np.zeros((3, 2, n_sym, wf.USED_BINS), dtype=complex) for name in names}
    magnitudes = {name: np.zeros(4) for name in names}
    for n in range(n_sym):
        position = n % wf.PILOT_CYCLE
        records = {"float": dp.quantize_record(floating.process(received[:, n], slips[:, n], position), ORDERS),
                   "integer": integer.process(ei.fd_words(received[:, n]), slips[:, n], position, symbol=n,
                                              orders=ORDERS)}
        for name, record in records.items():
            stages, words, _ = rc.passes_and_words(record)
            for number in range(3):
                outputs[name][number, :, n] = stages[number + 1]
            if n >= warmup and words:
                fields = (np.array(words, dtype=np.int64)[:, None] >> (3 * np.arange(ORDERS[0]))) & 7
                fields = np.where(fields > 3, fields - 8, fields)
                magnitudes[name] += np.bincount(np.minimum(np.abs(fields).ravel(), 3), minlength=4)
    mask = np.zeros((2, n_sym, wf.USED_BINS), dtype=bool)
    for n in range(warmup, n_sym):
        for t in range(2):
            mask[t, n, wf.data_bins(t, n % wf.PILOT_CYCLE)] = True
    mer = {name: [link.mer_db(value[stage], data, mask) for stage in range(3)] for name, value in outputs.items()}
    shares = {name: value / max(value.sum(), 1) for name, value in magnitudes.items()}
    return mer, shares, integer


def pull_in(m, slips_total, n_sym, warmup):
    """The MER study's link without phase noise, with receiver B's windows starting slips_total samples
    early and moved one sample later every six symbols from symbol 48, as symbol_sync does after an early
    acquisition."""
    wf, ei = m["waveform"], m["estimator_integer"]
    data, received, slips = study_link(m, "none", n_sym)
    k = wf.k_of_u(np.arange(wf.USED_BINS))
    moves = np.zeros(n_sym, dtype=int)
    moves[48 + 6 * np.arange(slips_total)] = 1
    shift = np.cumsum(moves) - slips_total
    received[1] *= np.exp(2j * np.pi * np.outer(shift, k) / wf.FFT_SIZE)
    slips[1] += moves
    mer, _, integer = both_estimators(m, data, received, slips, warmup)
    return mer, dict(integer.saturations), integer.timing[1] / (ei.SAMPLE << ei.TIMING_EXTRA)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(HERE, ".."), help="folder that holds the xpic package")
    parser.add_argument("--symbols", type=int, default=100)
    parser.add_argument("--every", type=int, default=6, help="print every this many symbols")
    parser.add_argument("--study", action="store_true", help="also run the MER study's link")
    parser.add_argument("--study-warmup", type=int, default=126)
    parser.add_argument("--study-symbols", type=int, default=42)
    parser.add_argument("--pull-in", type=int, nargs="*", default=[],
                        help="slips of receiver B after an early acquisition, one run for each")
    args = parser.parse_args()
    m = load(args.model)
    wf, ic, rc = m["waveform"], m["if_channel"], m["receive_chain"]
    print(f"model {os.path.abspath(args.model)}")

    # the clean link of test_soft_symbols_on_a_clean_link
    config = ic.IfChannelConfig(symbols=args.symbols, snr_db=None, phase_noise=())
    channel = ic.if_words(config)
    runs = rc.run_chain(channel)
    warmup = wf.PILOT_CYCLE + 8

    # step by step
    steps = Steps(m, channel, runs)
    rows = []
    print("symbol position timing state d_deg tau_deg y h_capable h_continual noise w_capable w_continual "
          "llr_capable llr_continual")
    for index, n, position, record, reference, out in steps:
        row = steps.differences(record, out)
        rows.append((index, row))
        if index % args.every == 0 or index == len(steps.symbols) - 1:
            print(f"{index} {position} {row['timing']:.4f} {row['state']} {row['difference']:.2f} "
                  f"{row['transmit']:.2f} {row['y']:.4f} {row['channel']['capable']:.4f} "
                  f"{row['channel']['continual']:.4f} {row['noise']:.2f} {row['weights']['capable']:.4f} "
                  f"{row['weights']['continual']:.4f} {row['llr']['capable']:.2f} {row['llr']['continual']:.2f}")
    saturations = dict(steps.integer.saturations)
    print(f"integer estimator saturations {saturations}")
    departures = first_departure(rows)
    if departures:
        for (step, part), (index, value) in departures:
            unit, limit = LIMITS[step]
            print(f"departs {step} {part or '-'} at symbol {index}: {value:.4g} {unit} against {limit}")
    else:
        print("departs none")

    # the weight engine on the last continual bin of stream B
    bin_b = int(wf.continual_bins(1)[-1])
    words = steps.integer._channel_words(bin_b)
    print(f"weight engine on bin u={bin_b}, channel words {words}")
    for ratio_db, error in engine_sweep(m, words):
        print(f"noise {ratio_db} dB of the bin's channel power: weight error {error:.4f}")

    # record fields swapped in from the float estimator
    steps = Steps(m, channel, runs)
    swaps = record_swaps(m, steps, warmup)
    print("record " + " ".join(STAGES))
    for name, mer in swaps.items():
        print(f"{name}: " + " ".join(f"{value:.2f}" for value in mer))

    if args.study:
        for sources in ("none", "all"):
            data, received, slips = study_link(m, sources, args.study_warmup + args.study_symbols)
            mer, shares, _ = both_estimators(m, data, received, slips, args.study_warmup)
            for name, values in mer.items():
                print(f"study {sources} {name} pass1 {values[0]:.2f} pass2 {values[1]:.2f} pass3 {values[2]:.2f}, "
                      "llr magnitude 0 to 3 " + " ".join(f"{share:.3f}" for share in shares[name]))

    for slips_total in args.pull_in:
        mer, counts, timing = pull_in(m, slips_total, args.study_warmup + args.study_symbols, args.study_warmup)
        print(f"pull-in of {slips_total} samples: pass3 float {mer['float'][2]:.2f} "
              f"integer {mer['integer'][2]:.2f} dB, timing of B {timing:.4f} samples, saturations {counts}")

    final = swaps["integer"][STAGES.index("pass3")]
    met = final >= SOFT_MER_DB and not saturations
    print(f"integer pass3 {final:.2f} dB against {SOFT_MER_DB:.1f} dB and {len(saturations)} kinds of saturation, "
          f"{'met' if met else 'missed'}")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
