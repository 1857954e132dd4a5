#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
import sim

sim.sys_path_model()
from xpic import symbol_sync as ss

import closed_loop

RTL = sim.ROOT / "rtl" / "symbol_sync"
BIN_HZ = 28e6 / 512
LATENCY = 594

ZERO_SYMBOLS = 12

# name, stream options, testbench options, samples with bb_ok low
CASES = [
    ("drift", dict(symbols=60, ppm=150, snr_db=30, freq_offset=0.1 * BIN_HZ, seed=2),
     dict(cadence=0), range(20000, 20003)),
    ("integer_jump", dict(symbols=60, ppm=40, snr_db=30, seed=12, level=0.55, jump_at=30 * 576, jump=2 * BIN_HZ),
     dict(cadence=1, seed=3), ()),
    ("integer_offset", dict(symbols=36, ppm=-80, snr_db=28, freq_offset=2.3 * BIN_HZ, seed=3),
     dict(cadence=1, seed=5), range(14000, 14003)),
    ("reset", dict(symbols=48, ppm=-200, snr_db=25, freq_offset=-0.3 * BIN_HZ, seed=4),
     dict(cadence=1, seed=9, reset_at=12345), ()),
    ("zeros", dict(symbols=30, snr_db=30, freq_offset=0.2 * BIN_HZ, seed=6),
     dict(cadence=1, seed=11), ()),
    ("odd_offset", dict(symbols=30, ppm=20, snr_db=30, freq_offset=3.0 * BIN_HZ, seed=7),
     dict(cadence=1, seed=13), ()),
    ("fast", dict(symbols=40, ppm=150, snr_db=30, freq_offset=0.1 * BIN_HZ, seed=2),
     dict(cadence=2), ()),
]

# the zeros case wraps its traffic in ZERO_SYMBOLS symbols of zeros with bb_ok high,
# and the fast case runs two samples in three cycles, where only the late flag is checked
ZERO_CASES = ("zeros",)
FAST_CASES = ("fast",)


def sources():
    names = [line.split("#")[0].strip() for line in (RTL / "files.f").read_text().splitlines()]
    common = [sim.ROOT / "rtl" / "common" / name for name in ("xpic_pkg.sv", "dsp_product.sv")]
    return common + [RTL / name for name in names if name]


def fft_frames():
    """Four traffic windows, a tone, full-scale noise and a full-scale constant."""
    rng = np.random.default_rng(5)
    bb_i, bb_q, starts = ss.make_stream(6, level=0.2)
    frames = []
    for start in starts[:4]:
        first = int(round(start)) + ss.WINDOW_START
        frames.append((bb_i[first:first + 512], bb_q[first:first + 512]))
    tone = 0.05 * 32768 * np.exp(2j * np.pi * 37.3 * np.arange(512) / 512)
    frames.append(ss.quantize(tone))
    frames.append((rng.integers(-32768, 32768, 512), rng.integers(-32768, 32768, 512)))
    frames.append((np.full(512, -32768), np.full(512, -32768)))
    return frames


def run_fft(report, simulator, folder):
    testbench = HERE / "fft_tb.sv"
    fft_sources = sim.ecp5_models() + [source for source in sources() if source.name == "dsp_product.sv"
                                       or (source.name.startswith("symbol_sync_")
                                           and source.name not in ("symbol_sync.sv", "symbol_sync_correlator.sv",
                                                                   "symbol_sync_cordic.sv", "symbol_sync_search.sv"))]
    if simulator == "verilator":
        image = sim.build_verilator("fft_tb", fft_sources + [testbench], folder / "fft")
    else:
        image = sim.build_icarus("fft_tb", fft_sources + [testbench], folder / "fft")
    frames = fft_frames()
    source = folder / "fft_in.hex"
    output = folder / "fft_out.txt"
    with open(source, "w") as handle:
        for frame_i, frame_q in frames:
            for i, q in zip(frame_i, frame_q):
                handle.write(f"{((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF):08x}\n")
    sim.simulate(image, folder / "fft", [f"input={source}", f"output={output}", f"frames={len(frames)}"],
                 timeout=600, log_name="fft.log")
    got = {}
    saturations = None
    for line in output.read_text().splitlines():
        word = line.split()
        if word[0] == "saturations":
            saturations = int(word[1])
        else:
            got[(int(word[0]), int(word[1]))] = (int(word[2]), int(word[3]))
    wrong = 0
    total = 0
    for number, (frame_i, frame_q) in enumerate(frames):
        want_i, want_q, _ = ss.fft512(frame_i, frame_q)
        for position in range(512):
            total += 1
            wrong += got.get((number, position)) != (int(want_i[position]), int(want_q[position]))
    report.result(f"{simulator}/fft/bins", wrong == 0 and len(got) == total,
                  f"{len(got)} outputs for {total} expected, {wrong} differ from the model")
    want = sum(ss.fft512(i, q)[2] for i, q in frames)
    report.result(f"{simulator}/fft/saturations", saturations == want, f"{saturations} against {want}")


def write_stream(path, bb_i, bb_q, bb_ok):
    with open(path, "w") as handle:
        for i, q, ok in zip(bb_i, bb_q, bb_ok):
            handle.write(f"{(int(ok) << 32) | ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF):09x}\n")


def expected(bb_i, bb_q, bb_ok, resets, restarts):
    """Model output over the segments between resets, with stream indices."""
    segments = list(zip([0] + list(restarts), list(resets) + [len(bb_i)]))
    fd, nco, loads, states = [], [], [], [0]
    saturations = 0
    for begin, end in segments:
        result = ss.symbol_sync(bb_i[begin:end], bb_q[begin:end], bb_ok[begin:end])
        for record in result.records:
            for u in range(len(record.fd_i)):
                fd.append((record.symbol, u, int(record.fd_i[u]), int(record.fd_q[u]), int(record.ok),
                           record.slip, int(u == 0)))
        nco += [(begin + n, value) for n, value in result.nco]
        loads += [(begin + n, (n + ss.NCO_LEAD) % 256, value) for n, value in result.loads]
        states += [state for _, state in result.states[1:]]
        saturations = result.saturations
    return fd, nco, loads, states, saturations


def parse(path):
    fd, nco, loads, states, resets, restarts, end = [], [], [], [0], [], [], None
    state_index = [0]
    latency = set()
    for line in Path(path).read_text().splitlines():
        word = line.split()
        if word[0] == "fd":
            fd.append(tuple(int(x) for x in word[1:]))
        elif word[0] == "nco":
            nco.append((int(word[1]), int(word[2])))
        elif word[0] == "load":
            loads.append(tuple(int(x) for x in word[1:]))
        elif word[0] == "state":
            states.append(int(word[2]))
            state_index.append(int(word[1]))
        elif word[0] == "reset":
            resets.append(int(word[1]))
        elif word[0] == "restart":
            restarts.append(int(word[1]))
        elif word[0] == "latency":
            latency.add(int(word[1]))
        elif word[0] == "end":
            end = [int(x) for x in word[1:]]
    return fd, nco, loads, states, resets, restarts, end, latency, state_index


def compare(report, name, got, want):
    fd, nco, loads, states, _, _, end, latency, _ = got
    fd_want, nco_want, loads_want, states_want, saturations = want
    symbols = len({row[0] for row in fd_want})
    if end is None:
        report.fail(f"{name}/end", "simulation ended without its summary line")
        return
    bad = next((n for n, (a, b) in enumerate(zip(fd, fd_want)) if a != b), None)
    if bad is None and len(fd) == len(fd_want):
        report.passed(f"{name}/fd", f"{len(fd)} bins of {symbols} symbols equal to the model")
    else:
        where = bad if bad is not None else min(len(fd), len(fd_want))
        report.fail(f"{name}/fd", f"{len(fd)} bins against {len(fd_want)}, first difference at bin {where}: "
                                  f"{fd[where] if where < len(fd) else None} against "
                                  f"{fd_want[where] if where < len(fd_want) else None}")
    report.result(f"{name}/nco_step", nco == nco_want,
                  f"{len(nco)} changes against {len(nco_want)}, last {nco[-1:]} against {nco_want[-1:]}")
    report.result(f"{name}/nco_load", loads == loads_want and len(loads) > 0,
                  f"{len(loads)} loads against {len(loads_want)}, each with update sample, sample number and step")
    report.result(f"{name}/state", states == states_want, f"{states} against {states_want}")
    report.result(f"{name}/saturations", end[0] == min(saturations, 0xFFFF), f"{end[0]} against {saturations}")
    report.result(f"{name}/overrun", end[1] == 0, f"{end[1]} overruns")
    if fd_want:
        report.result(f"{name}/latency", latency == {LATENCY}, f"{sorted(latency)} cycles against {LATENCY}")
    report.result(f"{name}/unknown", end[2] == 0, f"{end[2]} cycles with an unknown output")
    report.result(f"{name}/late", end[3] == 0, f"late flag {end[3]}")
    report.result(f"{name}/memory_collisions", end[4] == 0, f"{end[4]} writes to the word of a used read")


def check_zeros(report, name, got, traffic_end):
    """No grid in the leading zeros, and loss of the grid within ten symbols of the trailing zeros."""
    _, _, _, states, _, _, end, _, state_index = got
    leading = ZERO_SYMBOLS * ss.SYMBOL
    early = [(index, state) for index, state in zip(state_index, states) if 0 < index < leading]
    report.result(f"{name}/no_lock_on_zeros", not early and ss.STATE_LOCK in states,
                  f"state changes in the leading zeros {early}, states {states}")
    lost = [index for index, state in zip(state_index, states) if state == ss.STATE_SEARCH and index >= traffic_end]
    report.result(f"{name}/lost_on_zeros", states[-1] == ss.STATE_SEARCH and bool(lost)
                  and lost[0] - traffic_end <= 10 * ss.SYMBOL,
                  f"final state {states[-1]}, back in search at {lost[:1]} after traffic ending at {traffic_end}")


def check_fast(report, name, got):
    end = got[6]
    if end is None:
        report.fail(f"{name}/end", "simulation ended without its summary line")
        return
    report.result(f"{name}/late", end[3] == 1, f"late flag {end[3]}, {end[1]} overrun pulses")
    report.result(f"{name}/memory_collisions", end[4] == 0, f"{end[4]} writes to the word of a used read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(sim.ROOT / "build" / "symbol_sync" / "smoke"))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--simulator", action="append", choices=("verilator", "icarus"))
    parser.add_argument("--case", action="append", choices=[case[0] for case in CASES])
    args = parser.parse_args()

    report = sim.Report()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    simulators = args.simulator or (["verilator"] if args.quick else ["verilator", "icarus"])
    testbench = HERE / "symbol_sync_tb.sv"

    for simulator in simulators:
        folder = build / simulator
        try:
            if simulator == "verilator":
                image = sim.build_verilator("symbol_sync_tb", sim.ecp5_models() + sources() + [testbench], folder)
            else:
                image = sim.build_icarus("symbol_sync_tb", sim.ecp5_models() + sources() + [testbench], folder)
        except sim.SimError as error:
            report.fail(f"{simulator}/build", error)
            continue
        try:
            run_fft(report, simulator, folder)
        except sim.SimError as error:
            report.fail(f"{simulator}/fft", error)

        cases = CASES if simulator == "verilator" else CASES[2:4]
        if args.case:
            cases = [case for case in CASES if case[0] in args.case]
        for name, stream, options, low in cases:
            bb_i, bb_q, _ = ss.make_stream(**stream)
            if name in ZERO_CASES:
                zeros = np.zeros(ZERO_SYMBOLS * ss.SYMBOL, dtype=np.int64)
                traffic_end = len(zeros) + len(bb_i)
                bb_i = np.concatenate([zeros, bb_i, zeros])
                bb_q = np.concatenate([zeros, bb_q, zeros])
            bb_ok = np.ones(len(bb_i), dtype=bool)
            bb_ok[list(low)] = False
            source = folder / f"{name}.hex"
            output = folder / f"{name}.txt"
            write_stream(source, bb_i, bb_q, bb_ok)
            plusargs = [f"input={source}", f"output={output}", f"samples={len(bb_i)}"]
            plusargs += [f"{key}={value}" for key, value in options.items()]
            try:
                sim.simulate(image, folder, plusargs, timeout=1800, log_name=f"{name}.log")
            except sim.SimError as error:
                report.fail(f"{simulator}/{name}", error)
                continue
            got = parse(output)
            if name in FAST_CASES:
                check_fast(report, f"{simulator}/{name}", got)
                continue
            compare(report, f"{simulator}/{name}", got, expected(bb_i, bb_q, bb_ok, got[4], got[5]))
            if name in ZERO_CASES:
                check_zeros(report, f"{simulator}/{name}", got, traffic_end)
    if not args.case and "verilator" in simulators:
        closed_loop.run(report, build, args.quick)
    report.exit()


if __name__ == "__main__":
    main()
