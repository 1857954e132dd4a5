#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from xpic import front_end as fe  # noqa: E402

HERE = Path(__file__).resolve().parent
RTL = ["rtl/common/xpic_pkg.sv", "rtl/common/sync_bits.sv", "rtl/common/reset_sync.sv", "rtl/common/async_fifo.sv",
       "rtl/common/dsp_product.sv", "rtl/rx_front_end/rx_lane_align.sv", "rtl/rx_front_end/rx_halfband_sums.sv",
       "rtl/rx_front_end/rx_decimator.sv", "rtl/rx_front_end/rx_nco_table.sv", "rtl/rx_front_end/rx_rotator.sv",
       "rtl/rx_front_end/rx_front_end_core.sv", "rtl/rx_front_end/rx_front_end.sv"]
MODELS = ["sim/ecp5/iddrx2f.v", "sim/ecp5/clkdivf.v", "sim/ecp5/mult18x18d.v"]

# samples still in the pipeline and the fifo when a segment ends
SLACK = 40
SLIP = 2


def result(ok, name, reason=""):
    print(f"{'PASS' if ok else 'FAIL'} {name}" + (f" {reason}" if reason else ""), flush=True)
    return ok


def stimulus(count, seed):
    rng = np.random.default_rng(seed)
    n = np.arange(count)
    x = (9000 * np.cos(2 * np.pi * 31.1 / 112 * n)
         + 7000 * np.cos(2 * np.pi * 20.7 / 112 * n + 1.0)
         + 4000 * np.cos(2 * np.pi * 41.5 / 112 * n + 2.0)
         + rng.normal(0, 800, count))
    words = np.clip(np.round(x), -32768, 32767).astype(np.int64)

    # full-scale bursts that saturate the rotator at most phases
    burst = np.tile([32767, -32767, -32767, 32767], 100)
    for start in (count // 4, count * 3 // 4):
        words[start:start + len(burst)] = burst
    errors = np.zeros(count, dtype=bool)
    third = count // 3
    errors[[third, third + 1, third + 2, count * 4 // 5]] = True
    return words & 0xFFFF, errors


def write_lanes(path, words, errors):
    frame, lanes = fe.words_to_lanes(words, slip=SLIP, frame_errors=errors)
    with open(path, "w") as handle:
        for index in range(len(frame)):
            handle.write(f"{frame[index]}{lanes[0, index]}{lanes[1, index]}{lanes[2, index]}{lanes[3, index]}\n")


def simulate(build, simulator, first_words, second_words, step):
    lanes = build / "lanes.txt"
    groups = build / "groups.txt"
    outputs = build / "outputs.txt"
    plusargs = [f"+lanes={lanes}", f"+groups={groups}", f"+outputs={outputs}",
                f"+first_words={first_words}", f"+second_words={second_words}", f"+step={step}"]
    sources = [str(ROOT / f) for f in MODELS + RTL] + [str(HERE / "rx_front_end_smoke_tb.sv")]
    if simulator == "icarus":
        image = build / "smoke.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "rx_front_end_smoke_tb"] + sources,
                       check=True, capture_output=True, text=True)
        run = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True, timeout=1800)
    else:
        subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2",
                        "--top-module", "rx_front_end_smoke_tb", "-Mdir", str(build / "verilator"),
                        "-o", "smoke"] + sources, check=True, capture_output=True, text=True)
        run = subprocess.run([str(build / "verilator" / "smoke")] + plusargs, capture_output=True, text=True,
                             timeout=1800)
    (build / "sim.log").write_text(run.stdout + run.stderr)
    return run, groups, outputs


def fifo_test(build):
    sources = [str(ROOT / f) for f in RTL[1:4]] + [str(HERE / "async_fifo_tb.sv")]
    image = build / "async_fifo_tb.vvp"
    try:
        subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "async_fifo_tb"] + sources,
                       check=True, capture_output=True, text=True)
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired, OSError) as error:
        return result(False, "rx_front_end_smoke/async_fifo", str(error))
    summary = re.search(r"async_fifo_tb: .*", run.stdout)
    ok = run.returncode == 0 and summary is not None and summary.group(0).endswith(" 0 errors")
    return result(ok, "rx_front_end_smoke/async_fifo", summary.group(0) if summary else "no summary line")


def parse_groups(path):
    segments = {}
    for line in path.read_text().split("\n"):
        if not line:
            continue
        segment, frame, lanes = line.split()
        segments.setdefault(int(segment), []).append((int(frame, 16), int(lanes, 16)))
    return segments


def parse_outputs(path):
    bb = {}
    steps = []
    reloads = []
    releases = {}
    values = {}
    for line in path.read_text().split("\n"):
        if not line:
            continue
        fields = line.split()
        if fields[0] == "bb":
            segment, cycle = int(fields[1]), int(fields[2])
            bb.setdefault(segment, []).append((cycle, int(fields[3], 16), int(fields[4], 16), int(fields[5]),
                                               int(fields[6])))
        elif fields[0] == "step":
            steps.append((int(fields[2]), int(fields[3])))
        elif fields[0] == "reload":
            reloads.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "release":
            releases[int(fields[1])] = int(fields[2])
        elif fields[0] in ("saturations", "errors", "late"):
            values[fields[0]] = int(fields[1])
    return bb, steps, reloads, releases, values


def step_at(steps, sample):
    """Step taken after a sample, by the number of samples delivered before it."""
    value = 0
    for first, step in steps:
        if first <= sample:
            value = step
    return value


def signed(values):
    values = np.asarray(values, dtype=np.int64)
    return np.where(values >= 0x8000, values - 0x10000, values)


def check_words(name, words, valid, source):
    """Every run of valid words must be a stretch of the words that were sent."""
    ok = True
    index = 0
    runs = 0
    while index < len(words):
        if not valid[index]:
            index += 1
            continue
        end = index
        while end < len(words) and valid[end]:
            end += 1
        run = words[index:end]
        matches = np.flatnonzero(source[:len(source) - len(run) + 1] == run[0])
        found = any(np.array_equal(source[m:m + len(run)], run) for m in matches)
        ok &= found
        runs += 1
        index = end
    return result(ok and runs > 0, name, f"{runs} runs of valid words checked against the lane stream")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "front_end" / "smoke"))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--sim", choices=("icarus", "verilator"), default="icarus")
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    first_words, second_words = (6000, 4000) if not args.quick else (3000, 2000)
    step = 1234567

    words, errors = stimulus(first_words + second_words + 2000, seed=5)
    write_lanes(build / "lanes.txt", words, errors)

    try:
        run, group_path, output_path = simulate(build, args.sim, first_words, second_words, step)
    except (subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
        output = getattr(error, "stderr", "") or ""
        return 0 if result(False, "rx_front_end_smoke/build", " ".join(str(output).split())[:300]) else 1

    failed = not fifo_test(build)
    log = run.stdout + run.stderr
    model_errors = re.findall(r"IDDRX2F model: .*", log)
    summary = re.search(r"rx_front_end_smoke_tb: \d+ errors", log)
    failed |= not result(run.returncode == 0 and summary is not None and summary.group(0).endswith(": 0 errors"),
                         "rx_front_end_smoke/testbench_checks", summary.group(0) if summary else "no summary line")
    failed |= not result(not model_errors, "rx_front_end_smoke/iddr_timing",
                         model_errors[0] if model_errors else "no setup or hold violation in the IDDRX2F model")

    try:
        segments = parse_groups(group_path)
        bb, steps, reloads, releases, values = parse_outputs(output_path)
    except (ValueError, OSError) as error:
        result(False, "rx_front_end_smoke/parse", str(error))
        return 1

    source = words.copy()
    expected_saturations = 0
    delivered = 0
    for segment in sorted(releases):
        name = f"rx_front_end_smoke/segment{segment}"
        groups = segments.get(segment, [])
        frame_groups = np.array([g[0] for g in groups], dtype=np.int64)
        lane_groups = np.array([[(g[1] >> (12 - 4 * lane)) & 0xF for g in groups] for lane in range(4)],
                               dtype=np.int64).reshape(4, -1)
        aligned, aligned_valid = fe.align_groups(frame_groups, lane_groups)
        failed |= not check_words(f"{name}/words", aligned, aligned_valid, source)

        model_words = np.concatenate([[0], aligned])
        model_valid = np.concatenate([[False], aligned_valid])
        got = bb.get(segment, [])
        cycles = np.array([g[0] for g in got], dtype=np.int64)
        modelled = len(fe.decimate(model_words, model_valid)[0])
        step_used = np.array([step_at(steps, delivered + k) for k in range(modelled)], dtype=np.int64)
        delivered += len(cycles)
        bb_i, bb_q, bb_ok, saturated = fe.front_end(model_words, model_valid, step_used)
        count = len(got)
        enough = count >= len(bb_i) - SLACK and count <= len(bb_i)
        failed |= not result(enough and count > 0, f"{name}/count",
                             f"{count} samples delivered, model {len(bb_i)} from {len(model_words)} words")
        count = min(count, len(bb_i))
        rtl_i = signed([g[1] for g in got[:count]])
        rtl_q = signed([g[2] for g in got[:count]])
        rtl_ok = np.array([g[3] for g in got[:count]], dtype=bool)
        rtl_saturated = np.array([g[4] for g in got[:count]], dtype=bool)
        mismatch = np.flatnonzero((rtl_i != bb_i[:count]) | (rtl_q != bb_q[:count]) | (rtl_ok != bb_ok[:count])
                                  | (rtl_saturated != saturated[:count]))
        detail = f"{count} samples bit exact, {int(rtl_ok.sum())} with bb_ok, {int(saturated[:count].sum())} saturated"
        if len(mismatch):
            k = mismatch[0]
            detail = (f"{len(mismatch)} of {count} differ, first at sample {k}: rtl ({rtl_i[k]}, {rtl_q[k]}, "
                      f"{int(rtl_ok[k])}, {int(rtl_saturated[k])}) model ({bb_i[k]}, {bb_q[k]}, {int(bb_ok[k])}, "
                      f"{int(saturated[k])})")
        failed |= not result(len(mismatch) == 0 and rtl_ok.sum() > 0, f"{name}/samples", detail)
        expected_saturations += int(saturated[:count].sum())

        reload_cycles = [cycle for seg, cycle in reloads if seg == segment]
        timely = len(reload_cycles) == 1 and 0 < reload_cycles[0] - releases[segment] <= 8
        failed |= not result(timely, f"{name}/reload",
                             f"reload at dp cycles {reload_cycles}, adc reset released at {releases[segment]}")

    failed |= not result(values.get("saturations") == expected_saturations, "rx_front_end_smoke/saturation_count",
                         f"counter {values.get('saturations')}, model {expected_saturations}")
    failed |= not result(values.get("late") == 0 and len(steps) == 2, "rx_front_end_smoke/step_timing",
                         f"{len(steps)} loads, rotator late flag {values.get('late')}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
