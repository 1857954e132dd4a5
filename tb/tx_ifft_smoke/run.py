#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
import sim  # noqa: E402

sim.sys_path_model()
from xpic import transmit_chain as tc  # noqa: E402
from xpic import waveform as wf  # noqa: E402

NAME = "tx_ifft_smoke"
N = tc.N
TOP = (1 << 17) - 1
LATENCY_LIMIT = 24
ORDER = 10


def bit_reverse(value):
    return int(f"{value:09b}"[::-1], 2)


def corner_label():
    """The 1024-QAM label with the largest level on both axes, same sign."""
    labels = np.arange(1 << ORDER)
    i_level, q_level = wf.qam_levels(labels, ORDER)
    return int(labels[np.argmax(i_level + q_level)])


def symbol_words(rng, kind, pol):
    """I and Q inputs of one polarization in the mapper's order."""
    if kind in ("qam", "corner"):
        position = int(rng.integers(0, wf.PILOT_CYCLE))
        if kind == "qam":
            labels = rng.integers(0, 1 << ORDER, wf.DATA_BINS)
        else:
            labels = np.full(wf.DATA_BINS, corner_label())
        return tc.map_symbol(pol, position, labels, ORDER, int(rng.integers(0, 4)))
    if kind == "random":
        return tuple(rng.integers(-TOP - 1, TOP + 1, N) for _ in range(2))
    if kind == "rails":
        # words at the two limits drive every stage into its clipping and rounding corners
        return tuple(rng.choice([-TOP - 1, TOP], N) for _ in range(2))
    raise ValueError(kind)


class Symbol:
    def __init__(self, rng, kind, gap, length=N):
        self.kind = kind
        self.gap = gap
        self.length = length
        self.words = [symbol_words(rng, kind, pol) for pol in range(2)]
        self.expected = []
        self.saturations = []
        for pol in range(2):
            time_i, time_q, count = tc.ifft512(*self.words[pol])
            self.expected.append((time_i, time_q))
            self.saturations.append(count)


def plan(rng, quick):
    """Two runs split by a reset in the middle of a symbol. Gaps between symbols are back to back (0),
    odd, short and about the 1,440-cycle pacing."""
    gaps = (0, 1, 7, 0, 416, 3, 0, 2)
    kinds_first = ["qam", "qam", "corner", "qam", "random", "qam", "rails", "qam", "corner", "rails"]
    kinds_second = ["corner", "qam", "random", "random", "qam", "rails", "qam", "qam"]
    if not quick:
        kinds_first[-1:-1] = ["qam", "random", "qam", "corner"] * 4
        kinds_second += ["qam", "rails", "corner", "qam", "random"] * 4
    first = [Symbol(rng, kind, gaps[index % len(gaps)]) for index, kind in enumerate(kinds_first)]
    # the lines hold words at the limits when the reset comes, and a stage that counted them would flag
    first.append(Symbol(rng, "rails", 0, length=200))
    second = [Symbol(rng, kind, gaps[(index + 3) % len(gaps)]) for index, kind in enumerate(kinds_second)]
    return [first, second]


def write_stimulus(path, runs):
    with open(path, "w") as handle:
        for index, symbols in enumerate(runs):
            if index:
                handle.write("1 3 4\n")
            for symbol in symbols:
                handle.write(f"0 {symbol.gap} {symbol.length}\n")
                (a_i, a_q), (b_i, b_q) = symbol.words
                for n in range(symbol.length):
                    handle.write(f"{a_i[n]} {a_q[n]} {b_i[n]} {b_q[n]}\n")


def parse(path):
    beats, pulses, maps, resets = [], [], [], []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        values = [int(x) for x in fields[1:]]
        {"V": beats, "S": pulses, "M": maps, "R": resets}[fields[0]].append(values)
    return beats, pulses, maps, resets


def expected_beat(symbol, position):
    """fft_i and fft_q of both polarizations for output position p (time index bit-reversed)."""
    time = bit_reverse(position)
    words = []
    for pol in range(2):
        for rail in range(2):
            value = int(symbol.expected[pol][rail][time])
            # -(-2^17) has no s18 word, and the RTL holds it at 2^17 - 1
            words.append(min(value, TOP))
    return time, words


def run(report, build, quick, simulator, rtl):
    rng = np.random.default_rng(41)
    runs = plan(rng, quick)
    folder = Path(build).resolve() / simulator
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "stimulus.txt"
    outputs = folder / "outputs.txt"
    write_stimulus(stimulus, runs)
    rtl = Path(rtl).resolve()
    sources = sim.ecp5_models() + [sim.ROOT / "rtl" / "common" / name for name in ("xpic_pkg.sv", "dsp_product.sv")]
    sources += sorted(rtl.glob("tx_ifft*.sv")) + [HERE / "tx_ifft_tb.sv"]
    prefix = f"{NAME}/{simulator}"
    try:
        if simulator == "verilator":
            image = sim.build_verilator("tx_ifft_tb", sources, folder)
        else:
            image = sim.build_icarus("tx_ifft_tb", sources, folder)
        _, text = sim.simulate(image, folder, [f"stimulus={stimulus}", f"outputs={outputs}"], timeout=600)
        beats, pulses, maps, resets = parse(outputs)
    except (sim.SimError, OSError, ValueError, KeyError) as error:
        report.fail(f"{prefix}/simulation", str(error))
        return

    summary = [line for line in text.splitlines() if line.startswith("tx_ifft_tb:")]
    report.result(f"{prefix}/known_outputs", len(summary) == 1 and summary[0].endswith(" 0 unknown"),
                  summary[0] if summary else "no summary line")

    # split the records at the reset
    if len(resets) != len(runs) - 1:
        report.fail(f"{prefix}/reset", f"{len(resets)} resets seen, {len(runs) - 1} driven")
        return
    edges = [0] + [r[0] for r in resets] + [1 << 62]

    def within(rows, index):
        return [row for row in rows if edges[index] <= row[0] < edges[index + 1]]

    wrong_words, wrong_marks, short, extra, checked = [], [], [], 0, 0
    latencies, lates = [], []
    stray_pulses, missed, saturating = [], [], 0
    for index, symbols in enumerate(runs):
        run_beats = within(beats, index)
        run_maps = within(maps, index)
        run_pulses = within(pulses, index)
        complete = [s for s in symbols if s.length == N]
        stream = [(s, p) for s in complete for p in range(N)]

        # every valid beat is the next output of a symbol, so none comes from the lines' old contents
        final_partial = symbols[-1].length < N
        allowed = len(stream) if final_partial else len(stream) - N + 1
        need = (len(complete) - 1) * N
        if len(run_beats) > allowed:
            extra += len(run_beats) - allowed
        if len(run_beats) < need:
            short.append(f"run {index}: {len(run_beats)} beats, {need} expected")
        for number, row in enumerate(run_beats[:allowed]):
            symbol, position = stream[number]
            time, words = expected_beat(symbol, position)
            if row[1] != int(position == 0) or row[2] != time:
                wrong_marks.append(f"run {index} beat {number}: first {row[1]} index {row[2]}, "
                                   f"expected {int(position == 0)} {time}")
            if row[3:7] != words:
                wrong_words.append(f"run {index} symbol {number // N} ({symbol.kind}) time {time}: "
                                   f"rtl {row[3:7]} model {words}")
            checked += 1

        # latency: symbol n is complete within LATENCY_LIMIT cycles after the last map beat of symbol n + 1
        starts = [number for number, row in enumerate(run_maps) if row[1] == 1]
        for n in range(len(complete) - 1):
            if (n + 1) * N <= len(run_beats) and n + 1 < len(starts) and starts[n + 1] + N - 1 < len(run_maps):
                last_map = run_maps[starts[n + 1] + N - 1][0]
                last_out = run_beats[(n + 1) * N - 1][0]
                latencies.append(last_out - last_map)
                if last_out - last_map > LATENCY_LIMIT:
                    lates.append(f"run {index} symbol {n}: {last_out - last_map} cycles")

        # saturation: each pulse of a polarization falls between the first input beat and the last output
        # beat of a symbol that saturates in the model, and each such symbol pulses at least once
        windows = []
        for n, symbol in enumerate(symbols):
            if n >= len(starts):
                break
            begin = run_maps[starts[n]][0]
            end_beat = (n + 1) * N - 1
            end = run_beats[end_beat][0] if end_beat < len(run_beats) else edges[index + 1]
            windows.append((begin, end, symbol))
        for pol in range(2):
            times = [row[0] for row in run_pulses if (row[1] >> pol) & 1]
            for time in times:
                if not any(begin <= time <= end and s.saturations[pol] for begin, end, s in windows):
                    stray_pulses.append(f"run {index} pol {pol} cycle {time}")
            for begin, end, symbol in windows:
                if symbol.saturations[pol] and symbol.length == N and end < edges[index + 1]:
                    saturating += 1
                    if not any(begin <= time <= end for time in times):
                        missed.append(f"run {index} pol {pol} {symbol.kind} symbol at cycle {begin}")

    report.result(f"{prefix}/words", checked > 0 and not wrong_words and not short,
                  f"{checked} output beats against ifft512; " + "; ".join((short + wrong_words)[:3]))
    report.result(f"{prefix}/index_and_first", checked > 0 and not wrong_marks,
                  f"{len(wrong_marks)} beats with a wrong fft_index or fft_first; " + "; ".join(wrong_marks[:3]))
    report.result(f"{prefix}/no_symbol_no_valid", extra == 0,
                  f"{extra} valid beats beyond the outputs of the symbols sent, over {len(runs)} runs split by "
                  "a reset in the middle of a symbol")
    report.result(f"{prefix}/latency", latencies and not lates,
                  f"last output of a symbol {max(latencies) if latencies else '-'} cycles at most after the last "
                  f"map beat of the next symbol, limit {LATENCY_LIMIT}; " + "; ".join(lates[:3]))
    report.result(f"{prefix}/saturation", saturating > 0 and not stray_pulses and not missed,
                  f"{saturating} saturating symbol windows, {len(pulses)} pulse cycles, {len(stray_pulses)} outside a "
                  f"saturating symbol, {len(missed)} saturating symbols without a pulse; "
                  + "; ".join((stray_pulses + missed)[:3]))

    # what the run went through
    symbols = [s for symbols in runs for s in symbols if s.length == N]
    kinds = {kind: sum(s.kind == kind for s in symbols) for kind in ("qam", "corner", "random", "rails")}
    legal = [s for s in symbols if s.kind in ("qam", "corner")]
    peak = max(int(np.max(np.abs(np.concatenate([np.concatenate(e) for e in s.expected])))) for s in legal)
    clean = all(not any(s.saturations) for s in legal)
    report.result(f"{prefix}/coverage", clean and all(kinds.values()) and 0 in [s.gap for s in symbols]
                  and any(s.gap % 2 for s in symbols),
                  f"symbols {kinds}, 1024-QAM symbols never saturate in the model ({clean}), largest output "
                  f"word of a 1024-QAM symbol {peak}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(sim.ROOT / "build" / NAME))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--simulator", action="append", choices=("verilator", "icarus"))
    parser.add_argument("--rtl", default=str(sim.ROOT / "rtl" / "transmit_chain"),
                        help="folder that replaces rtl/transmit_chain, to run a changed copy")
    args = parser.parse_args()
    report = sim.Report()
    for simulator in args.simulator or ("verilator", "icarus"):
        run(report, args.build, args.quick, simulator, args.rtl)
    report.exit()


if __name__ == "__main__":
    main()
