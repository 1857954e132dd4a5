#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from pathlib import Path

# the channel model's products would otherwise take every core
for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
sys.path.insert(0, str(HERE))
import sim  # noqa: E402

import scenario as sc  # noqa: E402
from xpic import waveform as wf  # noqa: E402

RTL = sim.ROOT / "rtl" / "channel_estimator"
SHORTEST_RECORD = 1437
BIN_SPACING = 3
SETTLE = 3

FIELDS = {"hdr": 19, "bin": 16, "frame": 3, "far": 8, "freq": 3, "single": 1, "event": 9, "locked": 3, "mode": 2,
          "sat": 2}


class Mismatch(Exception):
    pass


class Unknown:
    """An output value with x or z bits, which equals no number."""

    def __repr__(self):
        return "x"

    __str__ = __repr__


UNKNOWN = Unknown()


def rtl_sources(folder):
    listing = folder / "files.f"
    if listing.is_file():
        names = [line.split("//")[0].strip() for line in listing.read_text().splitlines()]
        files = [(folder / name).resolve() for name in names if name]
    else:
        files = sorted(folder.glob("*.sv"))
    if not any(path.name == "channel_estimator.sv" for path in files):
        raise sim.SimError(f"no channel_estimator.sv in {folder}")
    return [sim.ROOT / "rtl" / "common" / "xpic_pkg.sv"] + files


def build(simulator, folder, rtl):
    sources = rtl_sources(rtl) + [HERE / "channel_estimator_tb.sv"]
    if simulator == "verilator":
        return sim.build_verilator("channel_estimator_tb", sources, folder / "verilator")
    return sim.build_icarus("channel_estimator_tb", sources, folder / "icarus")


def parse(path, partial=False):
    """Lines of the testbench's output file by kind, each a tuple of integers. A partial file, from a run
    that stopped, may end in a cut line, which is left out."""
    if not path.is_file():
        raise Mismatch(f"no output file {path.name}")
    parsed = {kind: [] for kind in FIELDS}
    text = path.read_text().splitlines()
    if partial and text:
        text = text[:-1]
    for number, line in enumerate(text, start=1):
        words = line.split()
        if not words or words[0] not in FIELDS or len(words) - 1 != FIELDS[words[0]]:
            raise Mismatch(f"unparsed output line {number}: {line[:80]}")
        values = []
        for word in words[1:]:
            if word.lower().strip("xz") == "":
                values.append(UNKNOWN)
                continue
            try:
                values.append(int(word))
            except ValueError:
                raise Mismatch(f"unparsed output line {number}: {line[:80]}")
        parsed[words[0]].append(tuple(values))
    return parsed


def records(parsed):
    """Records as (cycle, header, pair, mode, bins), with bins as (cycle, fields)."""
    out = []
    headers = iter(parsed["hdr"])
    for cycle, first, *fields in parsed["bin"]:
        if first:
            header = next(headers, None)
            if header is None or header[0] != cycle:
                raise Mismatch(f"bin with rec_first at cycle {cycle} has no header line")
            out.append((cycle, header[1:16], header[16:18], header[18], []))
        elif not out:
            raise Mismatch(f"record bin at cycle {cycle} before any rec_first")
        out[-1][4].append((cycle, tuple(fields)))
    if next(headers, None) is not None:
        raise Mismatch("header line without its first bin")
    return out


def expected_header(record):
    return (record["symbol"], record["position"], *record["orders"], *record["phase_state"],
            *(int(v) for v in record["blanked"]), *(int(v) for v in record["erased"]), int(record["filler"]),
            int(record["gain"][0][0]), int(record["gain"][1][0]), int(record["gain"][0][1]),
            int(record["gain"][1][1]))


def expected_bins(record):
    y_re, y_im = record["y"]
    w_re, w_im = record["w"]
    llr = record["llr_gain"]
    columns = [y_re[0], y_im[0], y_re[1], y_im[1]]
    for t in range(2):
        for r in range(2):
            columns += [w_re[t, r], w_im[t, r]]
    columns += [llr[0], llr[1]]
    return list(zip(*(column.tolist() for column in columns)))


def compare_records(got, want, segment, cut):
    """Every header field, pair symbol and bin of each record, the first mismatch reported."""
    for index, (mine, theirs) in enumerate(zip(got, want)):
        cycle, header, pair, mode, bins = mine
        label = f"record {index} (segment {segment}, cycle {cycle})"
        for name, value, expected in zip(sc.HEADER, header, expected_header(theirs)):
            if value != expected:
                raise Mismatch(f"{label} header field {name}: expected {expected}, got {value}")
        for r, name in enumerate(("pair_symbol_a", "pair_symbol_b")):
            if theirs["pair"][r] is not None and pair[r] != theirs["pair"][r]:
                raise Mismatch(f"{label} {name}: expected {theirs['pair'][r]}, got {pair[r]}")
        if mode != int(theirs["joined"]):
            raise Mismatch(f"{label} mode_2x2: expected {int(theirs['joined'])}, got {mode}")
        reference = expected_bins(theirs)
        last = cut and index == len(got) - 1
        if len(bins) != len(reference) and not (last and len(bins) < len(reference)):
            raise Mismatch(f"{label}: {len(bins)} bins, {len(reference)} expected")
        for u, ((_, values), expected) in enumerate(zip(bins, reference)):
            for name, value, want_value in zip(sc.BIN, values, expected):
                if value != want_value:
                    raise Mismatch(f"{label} bin {u} field {name}: expected {want_value}, got {value}")
    if cut:
        if not len(want) - 2 <= len(got) <= len(want):
            raise Mismatch(f"segment {segment}: {len(got)} records before the reset, {len(want)} expected")
    elif len(got) != len(want):
        raise Mismatch(f"segment {segment}: {len(got)} records, {len(want)} expected")


def check_spacing(got):
    """Bin 0 to bin 0 at least 1,437 cycles, and never two record bins closer than three cycles."""
    starts = [record[0] for record in got]
    gaps = [b - a for a, b in zip(starts, starts[1:])]
    if gaps and min(gaps) < SHORTEST_RECORD:
        index = gaps.index(min(gaps))
        raise Mismatch(f"record {index + 1} starts {min(gaps)} cycles after record {index}, "
                       f"below {SHORTEST_RECORD}")
    cycles = [cycle for record in got for cycle, _ in record[4]]
    close = [(a, b) for a, b in zip(cycles, cycles[1:]) if b - a < BIN_SPACING]
    if close:
        raise Mismatch(f"record bins at cycles {close[0][0]} and {close[0][1]}, closer than {BIN_SPACING}")
    return gaps


def in_segment(cycle, segment, reset):
    if reset is None:
        return True
    return cycle < reset[0] if segment == 0 else cycle >= reset[1] + SETTLE


def compare_services(parsed, expected, reset):
    """Frames, far-end fields, frequency fields, single-polarization events, pairing events, lock and
    saturations, each against the model or the pairing reference."""
    for segment, want in enumerate(expected):
        def inside(cycle):
            return in_segment(cycle, segment, reset)

        for t in range(2):
            got = [good for cycle, pol, good in parsed["frame"] if pol == t and inside(cycle)]
            reference = [frame[1] for frame in want.frames if frame[0] == t]
            if got != reference:
                raise Mismatch(f"segment {segment} frames of {'ab'[t]}: expected good flags {reference}, got {got}")
            got = [tuple(fields) for cycle, pol, *fields in parsed["far"] if pol == t and inside(cycle)]
            got = [fields for index, fields in enumerate(got) if index == 0 or fields != got[index - 1]]
            if got != want.far[t]:
                raise Mismatch(f"segment {segment} far_* of {'ab'[t]}: expected {want.far[t]}, got {got}")
        got = [(field, difference) for cycle, field, difference in parsed["freq"] if inside(cycle)]
        if got != [entry[:2] for entry in want.frequency]:
            raise Mismatch(f"segment {segment} freq_field, tx_freq_difference: expected "
                           f"{[entry[:2] for entry in want.frequency]}, got {got}")
        got = sum(1 for (cycle,) in parsed["single"] if inside(cycle))
        if got != want.single:
            raise Mismatch(f"segment {segment} single_event: expected {want.single}, got {got}")
        names = ("late_a", "late_b", "overrun_a", "overrun_b", "broken_a", "broken_b", "skipped", "crowded")
        counts = dict.fromkeys(want.events, 0)
        for cycle, *flags in parsed["event"]:
            if inside(cycle):
                for name, flag in zip(names, flags):
                    counts[name.split("_")[0]] += flag
        if counts != want.events:
            raise Mismatch(f"segment {segment} pairing events: expected {want.events}, got {counts}")

    for r in range(2):
        got = sc.collapse(values[1 + r] for values in parsed["locked"])
        reference = sc.collapse(v for want in expected for v in want.locked[r])
        if got != reference:
            raise Mismatch(f"locked_{'ab'[r]}: expected the values {reference}, got {got}")
    total = sum(want.saturations for want in expected)
    top = max((value for _, value in parsed["sat"]), default=0)
    if (top == 0) != (total == 0):
        raise Mismatch(f"saturations: the model saturates {total} times, the count reaches {top}")


def split(got, reset):
    if reset is None:
        return [got]
    return [[r for r in got if r[0] < reset[0]], [r for r in got if r[0] >= reset[1]]]


def first_record_mismatch(outputs, expected, reset):
    """The first record mismatch in what a failed simulation wrote, for the report."""
    try:
        got = records(parse(outputs, partial=True))
        segments = split(got, reset)
        for segment, (mine, want) in enumerate(zip(segments, expected)):
            compare_records(mine, want.records[:len(mine)], segment, cut=True)
    except Mismatch as error:
        return f"; in the records written, {error}"
    return f"; the {sum(len(s) for s in segments)} records written match the model"


def run_case(case, image, simulator, folder, timeout, quick):
    began = time.time()
    lines, expected, reset, symbols = sc.make(case)
    covered(case, expected, symbols, quick)
    work = folder / case.name
    work.mkdir(parents=True, exist_ok=True)
    stimulus = work / "stimulus.txt"
    outputs = work / "outputs.txt"
    sc.write_stimulus(stimulus, lines)
    if outputs.exists():
        outputs.unlink()
    plusargs = [f"stimulus={stimulus}", f"outputs={outputs}"]
    if simulator == "verilator":
        # run on past the unit's own checks, so that the records still get compared
        plusargs.append("verilator+error+limit+100000")
    try:
        _, log = sim.simulate(image, work, plusargs, timeout=timeout, log_name="sim.log")
    except sim.SimError as error:
        raise Mismatch(f"{error}{first_record_mismatch(outputs, expected, reset)}")
    # verilator puts the time ahead of %Error once the error limit lets the run go on
    errors = [line for line in log.splitlines()
              if re.match(r"(\[\d+\] )?(%Error|%Fatal|ERROR|FATAL)", line.strip())]
    if errors:
        raise Mismatch(f"simulation error: {errors[0][:200]} ({len(errors)} error lines)"
                       f"{first_record_mismatch(outputs, expected, reset)}")
    finish = [line for line in log.splitlines() if line.startswith("channel_estimator_tb:")]
    if not finish:
        raise Mismatch("the testbench did not finish")
    words = finish[0].replace(",", "").split()
    cycles, unknown, changes = int(words[1]), int(words[3]), int(words[5])
    if cycles != len(lines):
        raise Mismatch(f"{cycles} of {len(lines)} stimulus lines driven")
    if unknown:
        raise Mismatch(f"{unknown} cycles with an unknown control output")
    if changes:
        raise Mismatch(f"the header changed {changes} times between rec_first and the next rec_first")

    parsed = parse(outputs)
    got = records(parsed)
    segments = split(got, reset)
    for segment, (mine, want) in enumerate(zip(segments, expected)):
        compare_records(mine, want.records, segment, cut=reset is not None and segment == 0)
    gaps = [gap for s in segments for gap in check_spacing(s)]
    short = sum(1 for gap in gaps if gap < wf.CYCLES_PER_SYMBOL)
    compare_services(parsed, expected, reset)

    latency = [mine[0] - theirs["close"] for segment, want in zip(segments, expected)
               for mine, theirs in zip(segment, want.records)]
    return summary(case, expected, symbols, segments, gaps, latency, len(lines), time.time() - began)


def covered(case, expected, symbols, quick):
    """What each case must contain for its pass to mean anything."""
    records = [record for want in expected for record in want.records]
    lost = sum(1 for record in records if record["erased"][1])
    orders = {record["orders"] for record in records}
    hurried = sum(1 for side in symbols for s in side if s.slip < 0)
    framed = any(frame[1] and frame[2] + 1 < len(want.records) for want in expected for frame in want.frames)
    largest_b = max(abs(value) for want in expected for value in want.timing_range[1])
    final_b = abs(records[-1]["timing"][1]) if records else 0
    needs = {
        "link": (len(records) >= (40 if quick else 84) and framed,
                 "enough records and a good frame before a cycle boundary"),
        "loss": (lost >= 2 and any(want.single for want in expected), "records with receiver B lost"),
        "reset": (len(expected) == 2 and all(want.records for want in expected), "records on both sides of the reset"),
        "spacing": (hurried >= 3, "three symbols after a -1 slip"),
        "orders": (len(orders) > 1, "a change of the orders in force"),
        "saturation": (any(want.saturations for want in expected), "saturation in the model"),
        "pull_in": (largest_b > 4 * sc.ei.SAMPLE and final_b < 4 * sc.ei.SAMPLE,
                    "a timing word of B beyond 4 samples that comes back within 4"),
    }
    ok, reason = needs[case.name]
    if not ok:
        raise Mismatch(f"the stimulus does not give {reason}")


def spans(indices):
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(f"{first} to {last}" if last > first else f"{first}" for first, last in runs)


def summary(case, expected, symbols, segments, gaps, latency, cycles, seconds):
    total = sum(len(want.records) for want in expected)
    compared = sum(len(s) for s in segments)
    single = sum(want.single for want in expected)
    frames = sum(len(want.frames) for want in expected)
    fields = sum(len(want.frequency) for want in expected)
    short = sum(1 for gap in gaps if gap < wf.CYCLES_PER_SYMBOL)
    slips = sum(1 for side in symbols for s in side if s.slip)
    saturations = sum(want.saturations for want in expected)
    timing = [(min(want.timing_range[r][0] for want in expected) / sc.ei.SAMPLE,
               max(want.timing_range[r][1] for want in expected) / sc.ei.SAMPLE) for r in range(2)]
    beyond = [index for index, record in enumerate(record for want in expected for record in want.records)
              if abs(record["timing"][1]) > 4 * sc.ei.SAMPLE]
    excursion = f"B beyond 4 samples in records {spans(beyond)}" if beyond else "B within 4 samples"
    return (f"{compared} records of {total} expected bit exact ({single} single-polarization), {frames} frames, "
            f"{fields} frequency fields, record spacing {min(gaps, default=None)} cycles at the shortest with "
            f"{short} below 1,440, {min(latency, default=0)} to {max(latency, default=0)} cycles from the pairing's "
            f"close to bin 0, {slips} slips, {saturations} saturated words in the model, timing words from "
            f"{timing[0][0]:.2f} to {timing[0][1]:.2f} samples on A and {timing[1][0]:.2f} to {timing[1][1]:.2f} "
            f"on B, {excursion}, {cycles} cycles, {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(sim.ROOT / "build" / "ce_tb"))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--case", action="append", choices=list(sc.cases(True)))
    parser.add_argument("--rtl", help="folder that replaces rtl/channel_estimator")
    parser.add_argument("--timeout", type=int, default=None)
    args = parser.parse_args()

    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    rtl = Path(args.rtl).resolve() if args.rtl else RTL
    timeout = args.timeout or (300 if args.quick else 1800)
    chosen = args.case or list(sc.cases(True))
    report = sim.Report()
    try:
        image = build(args.simulator, folder, rtl)
    except sim.SimError as error:
        image = None
        reason = str(error)
    for name in chosen:
        case = sc.cases(args.quick)[name]
        if image is None:
            report.fail(name, f"not built: {reason}")
            continue
        try:
            report.passed(name, run_case(case, image, args.simulator, folder, timeout, args.quick))
        except (Mismatch, sim.SimError) as error:
            report.fail(name, str(error))
        except Exception as error:  # a crash of the reference or the comparison is a failure, not a skip
            report.fail(name, f"{type(error).__name__}: {error}")
    print(f"{len(chosen) - report.failed} passed, {report.failed} failed")
    report.exit()


if __name__ == "__main__":
    main()
