#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "common"))
import sim

sim.sys_path_model()
from xpic import symbol_sync as model
from xpic import waveform

# Outputs are logged just after each edge, so an output that the chapter says is sampled
# at the Nth edge after a sample is logged N - 1 cycles after it (594th edge for fd_first,
# three cycles for nco_step).
FD_LATENCY = 593
NCO_LATENCY = 2
BIN_HZ = waveform.BIN_SPACING


def case_stream(name):
    """bb samples, their bb_ok flags and the sample at which a reset is applied (or None)."""
    if name == "lock_with_slips":
        bb_i, bb_q, _ = model.make_stream(45, level=0.2, freq_offset=0.1 * BIN_HZ, ppm=150.0, snr_db=30.0, seed=4)
        ok = np.ones(len(bb_i), dtype=bool)
        ok[[9000, 9001, 12345]] = False
        return bb_i, bb_q, ok, None
    if name == "no_lock_offset":
        bb_i, bb_q, _ = model.make_stream(14, level=0.2, freq_offset=2.3 * BIN_HZ, snr_db=25.0, seed=5)
        return bb_i, bb_q, np.ones(len(bb_i), dtype=bool), None
    if name == "saturating_input":
        # the integer search is unreliable this far into clipping, and LOCK comes only at symbol 18
        bb_i, bb_q, _ = model.make_stream(22, level=0.9, freq_offset=0.05 * BIN_HZ, snr_db=30.0, seed=6)
        return bb_i, bb_q, np.ones(len(bb_i), dtype=bool), None
    if name == "reset_in_traffic":
        bb_i, bb_q, _ = model.make_stream(30, level=0.2, freq_offset=-0.2 * BIN_HZ, ppm=-100.0, snr_db=30.0, seed=7)
        return bb_i, bb_q, np.ones(len(bb_i), dtype=bool), 9500
    raise ValueError(name)


def schedule(bb_i, bb_q, ok, reset_at, rng):
    """One row a cycle (rst, valid, i, q, ok). Samples come every two or three cycles, and a
    reset of 40 cycles, with bb_valid held high, is placed before sample reset_at."""
    rows = []
    for n in range(len(bb_i)):
        if n == reset_at:
            rows += [(1, 1, int(bb_i[n]), int(bb_q[n]), 1)] * 40
        rows.append((0, 1, int(bb_i[n]), int(bb_q[n]), int(ok[n])))
        rows += [(0, 0, 0, 0, 0)] * int(rng.integers(1, 3))
    return rows + [(0, 0, 0, 0, 0)] * 3000


def expected(rows):
    """Model results per reset segment, with the cycle of every accepted sample."""
    segments = []
    sync, cycles = None, []
    for cycle, (reset_level, valid, i, q, ok) in enumerate(rows):
        if reset_level:
            sync = None
            continue
        if sync is None:
            sync, cycles = model.SymbolSync(), []
            segments.append(dict(sync=sync, cycles=cycles, records=[]))
        if valid:
            cycles.append(cycle)
            segments[-1]["records"] += sync.push(i, q, bool(ok))
    return segments


def read_log(path):
    fd, nco, state, overrun, end = [], [], [], [], None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        values = [int(value) for value in fields[1:]]
        if fields[0] == "fd":
            fd.append(values)
        elif fields[0] == "nco":
            nco.append(values)
        elif fields[0] == "state":
            state.append(values)
        elif fields[0] == "overrun":
            overrun.append(values)
        elif fields[0] == "end":
            end = values
    return fd, nco, state, overrun, end


def check_case(report, name, segments, log, flip):
    fd, nco, state, overrun, end = log

    # windows
    windows = []
    for line in fd:
        if line[1]:
            windows.append([])
        if windows:
            windows[-1].append(line)
    records = [(segment, record) for segment in segments for record in segment["records"]]
    errors = []
    latencies = set()
    for index, ((segment, record), window) in enumerate(zip(records, windows)):
        fd_i = record.fd_i.copy()
        if flip and index == 0:
            fd_i[7] ^= 1
        got_bins = [line[2] for line in window]
        got_i = [line[3] for line in window]
        got_q = [line[4] for line in window]
        cycles = [line[0] for line in window]
        if got_bins != list(range(432)):
            errors.append(f"window {index} bins out of order ({len(window)} lines)")
            continue
        if got_i != list(fd_i) or got_q != list(record.fd_q):
            bad = next(n for n in range(432) if got_i[n] != fd_i[n] or got_q[n] != record.fd_q[n])
            errors.append(f"window {index} bin {bad}: rtl ({got_i[bad]}, {got_q[bad]}) "
                          f"model ({fd_i[bad]}, {record.fd_q[bad]})")
        fields = {(line[5], line[6], line[7]) for line in window}
        if fields != {(record.symbol, int(record.ok), record.slip)}:
            errors.append(f"window {index} symbol, ok, slip {sorted(fields)} against "
                          f"{(record.symbol, int(record.ok), record.slip)}")
        if cycles[215] - cycles[0] != 215 or cycles[216] - cycles[215] != 2 or cycles[431] - cycles[216] != 215:
            errors.append(f"window {index} fd_valid pattern is not 216, a gap of one, 216")
        latencies.add(cycles[0] - segment["cycles"][record.start + 511])
    if len(windows) != len(records):
        errors.append(f"{len(windows)} windows delivered, model {len(records)}")
    slips = sum(record.slip != 0 for _, record in records)
    if name == "no_lock_offset":
        report.result(f"{name}/no_delivery", not errors and not records and not windows,
                      f"{len(windows)} windows delivered, model {len(records)}, the offset never locks")
    else:
        report.result(f"{name}/fd_bins", not errors and len(records) > 0,
                      "; ".join(errors[:3]) if errors else f"{len(records)} windows bit exact, {slips} with a slip")
    if records:
        report.result(f"{name}/fd_latency", latencies == {FD_LATENCY},
                      f"fd_first {sorted(latencies)} cycles after the edge of the last window sample, "
                      f"{FD_LATENCY + 1}th edge expected")

    # nco_step and state changes, by the cycle of the sample that caused them
    expected_nco = [(segment["cycles"][n] + NCO_LATENCY, value) for segment in segments
                    for n, value in segment["sync"].nco_changes]
    got_nco = [tuple(values) for values in nco]
    resets = [segment["cycles"][0] for segment in segments[1:]]
    got_nco = [item for item in got_nco if not any(0 <= r - item[0] <= 45 and item[1] == 0 for r in resets)]
    report.result(f"{name}/nco_step", got_nco == expected_nco,
                  f"{len(expected_nco)} changes at the model's values, sampled 3 edges after the update sample"
                  if got_nco == expected_nco else
                  f"rtl {got_nco[:3]} model {expected_nco[:3]} ({len(got_nco)} against {len(expected_nco)})")
    expected_states = [value for segment in segments for _, value in segment["sync"].state_changes if value != 0]
    got_states = [value for _, value in state if value != 0]
    report.result(f"{name}/sync_state", got_states == expected_states,
                  f"state sequence {got_states[:8]} against the model's {expected_states[:8]}")

    if end is None:
        report.fail(f"{name}/sat_count", "log has no end line")
        return
    saturations = min(segments[-1]["sync"].saturations, 65535)
    report.result(f"{name}/sat_count", end[0] == saturations, f"sat_count {end[0]}, model {saturations}")
    report.result(f"{name}/no_overrun_or_unknown", not overrun and end[1] == 0,
                  f"{len(overrun)} overrun pulses, {end[1]} cycles with an unknown output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--flip", action="store_true", help="flip bit 0 of one expected bin, to show a miss")
    args = parser.parse_args()

    report = sim.Report()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    here = Path(__file__).resolve().parent
    cases = ["lock_with_slips", "no_lock_offset", "saturating_input", "reset_in_traffic"]

    try:
        sources = (sim.ecp5_models() + sim.rtl_files("symbol_sync") +
                   [sim.COMMON / "tb_clock.sv", here / "symbol_sync_tb.sv"])
        image = sim.build_verilator("symbol_sync_tb", sources, build / "verilator",
                                    includes=[sim.ROOT / "rtl" / "common"])
    except sim.SimError as error:
        for case in cases:
            report.fail(case, error)
        report.exit()

    rng = np.random.default_rng(17)
    for case in cases:
        bb_i, bb_q, ok, reset_at = case_stream(case)
        rows = schedule(bb_i, bb_q, ok, reset_at, rng)
        folder = build / case
        folder.mkdir(exist_ok=True)
        with open(folder / "vectors.txt", "w") as handle:
            for row in rows:
                handle.write(" ".join(str(value) for value in row) + "\n")
        segments = expected(rows)
        try:
            sim.simulate(image, folder, [f"vectors={folder / 'vectors.txt'}", f"log={folder / 'log.txt'}"], timeout=900)
            log = read_log(folder / "log.txt")
        except (sim.SimError, OSError) as error:
            report.fail(case, error)
            continue
        check_case(report, case, segments, log, args.flip)
    report.exit()


if __name__ == "__main__":
    main()
