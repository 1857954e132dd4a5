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
SETTLED_RECORDS = 20
SURVIVOR_MER_DB = 10.0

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
    common = sim.ROOT / "rtl" / "common"
    return sim.ecp5_models() + [common / "xpic_pkg.sv", common / "dsp_product.sv"] + files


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
        counts = dict.fromkeys(("late", "overrun", "broken", "skipped", "crowded"), 0)
        for cycle, *flags in parsed["event"]:
            if inside(cycle):
                for name, flag in zip(names, flags):
                    counts[name.split("_")[0]] += flag
        if want.events is not None and counts != want.events:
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
    if any(want.records is None for want in expected):
        return ""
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
    if not isinstance(case, sc.EventCase):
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
    if isinstance(case, sc.EventCase):
        expected = event_expected(case, got, expected, symbols)
    segments = split(got, reset)
    for segment, (mine, want) in enumerate(zip(segments, expected)):
        compare_records(mine, want.records, segment, cut=reset is not None and segment == 0)
    gaps = [gap for s in segments for gap in check_spacing(s)]
    short = sum(1 for gap in gaps if gap < wf.CYCLES_PER_SYMBOL)
    compare_services(parsed, expected, reset)
    if isinstance(case, sc.EventCase):
        CHAPTER.extend(check_events(case, parsed, got, expected[0], symbols))
    if case.name == "settled_loss":
        CHAPTER.append(("survivor", *survivor_quality(expected[0], symbols)))

    latency = [mine[0] - theirs["close"] for segment, want in zip(segments, expected)
               for mine, theirs in zip(segment, want.records) if theirs["close"] is not None]
    return summary(case, expected, symbols, segments, gaps, latency, len(lines), time.time() - began)


def stream_quality(want, symbols):
    numbers = [{s.number: s.n for s in symbols[r]} for r in range(2)]
    return [sc.decisions(record, want.sent, numbers) for record in want.records]


def survivor_quality(want, symbols):
    """The survivor's MER after pass 3 in every record with receiver B lost."""
    quality = [result[0] for result, record in zip(stream_quality(want, symbols), want.records)
               if record["erased"][1]]
    worst = min(mer for _, mer in quality)
    wrong = max(count for count, _ in quality)
    return (worst >= SURVIVOR_MER_DB,
            f"MER of stream A after pass 3 at least {worst:.1f} dB and at most {wrong} wrong decisions in each of "
            f"{len(quality)} records with receiver B lost ({SURVIVOR_MER_DB:.0f} dB needed)")


def settled_before_loss(want, symbols):
    """Records before the first one with receiver B lost in which every decision of both streams is right."""
    first = next((index for index, record in enumerate(want.records) if record["erased"][1]), None)
    if first is None:
        return 0
    quality = stream_quality(want, symbols)[:first]
    settled = 0
    for result in reversed(quality):
        if any(wrong for wrong, _ in result):
            break
        settled += 1
    return settled


def covered(case, expected, symbols, quick):
    """What each case must contain for its pass to mean anything."""
    records = [record for want in expected for record in want.records]
    lost = sum(1 for record in records if record["erased"][1])
    lost_a = sum(1 for record in records if record["erased"][0])
    positions_a = [record["position"] for record in records if record["erased"][0]]
    whole_cycle_a = any(positions_a[i:i + wf.PILOT_CYCLE] == list(range(wf.PILOT_CYCLE))
                        for i in range(len(positions_a)))
    orders = {record["orders"] for record in records}
    hurried = sum(1 for side in symbols for s in side if s.slip < 0)
    framed = any(frame[1] and frame[2] + 1 < len(want.records) for want in expected for frame in want.frames)
    largest_b = max(abs(value) for want in expected for value in want.timing_range[1])
    final_b = abs(records[-1]["timing"][1]) if records else 0
    needs = {
        "link": (len(records) >= (40 if quick else 84) and framed,
                 "enough records and a good frame before a cycle boundary"),
        "loss": (lost >= 2 and any(want.single for want in expected), "records with receiver B lost"),
        "early_loss": (lost_a >= 2 and lost >= 2, "records with receiver A lost and records with receiver B lost"),
        "settled_loss": (lost >= 8 and settled_before_loss(expected[0], symbols) >= SETTLED_RECORDS,
                         f"{SETTLED_RECORDS} records with every decision right ahead of eight with receiver B lost"),
        "frame_loss": (whole_cycle_a, "a whole pilot cycle of records with receiver A lost"),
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


# pairing events and the orders in force

CHAPTER = []
EVENT_NAMES = ("late_a", "late_b", "overrun_a", "overrun_b", "broken_a", "broken_b", "skipped", "crowded")
LAST_LINE = wf.USED_BINS


def all_cases(quick):
    return {**sc.cases(quick), **sc.event_cases(quick)}


def unit_events(parsed):
    """Pairing events of the unit as (kind, cycle) or (kind, cycle, r), as the pairing reference lists them."""
    out = []
    for cycle, *flags in parsed["event"]:
        for name, flag in zip(EVENT_NAMES, flags):
            if flag:
                kind, _, side = name.partition("_")
                out.append((kind, cycle, "ab".index(side)) if side else (kind, cycle))
    return sorted(out)


def event_expected(case, got, expected, symbols):
    """With replay, the model runs on the pairs that the unit made, in its order."""
    if not case.replay:
        return expected
    words, length = expected[0].source
    pairs = [(cycle, 1 - header[8], 1 - header[9], mode, header[1], pair[0], pair[1])
             for cycle, header, pair, mode, _ in got]
    want = sc.expected_segment(case, words, symbols, 0, length, pairs)
    want.source = expected[0].source
    for record in want.records:
        record["close"] = None
    return [want]


def check_events(case, parsed, got, want, symbols):
    """Events at their cycles, the records held by the spacing and the orders sent. Returns the outcome of
    every symbol as a line of its own."""
    events = unit_events(parsed)
    kinds = {kind: sum(1 for e in events if e[0] == kind) for kind in ("late", "overrun", "broken", "skipped",
                                                                        "crowded")}
    if not case.replay and events != sorted(want.event_list):
        difference = [e for e in events if e not in want.event_list] or \
                     [e for e in want.event_list if e not in events]
        raise Mismatch(f"pairing events at other cycles than the reference, first {difference[0]}")

    if case.sent:
        check_sent_orders(case, got)
    covered_events(case, kinds, want, got)
    chapter = [("outcome", *symbol_outcomes(case, got, events, symbols, want.source[0])),
               ("symbol_rate", *spaced_overruns(events, symbols))]
    if case.name == "crowded":
        chapter.append(("held", *crowded_held(got, events)))
    return chapter


def spaced_overruns(events, symbols):
    """No symbol that starts 1,437 cycles or more after the one before is lost to an overrun."""
    lost, spaced = [[], []], [[], []]
    for event in (e for e in events if e[0] == "overrun"):
        side = symbols[event[2]]
        index = next(i for i, s in enumerate(side) if s.start <= event[1] <= s.start + 3)
        if index and side[index].start - side[index - 1].start >= SHORTEST_RECORD:
            spaced[event[2]].append(side[index].n)
        lost[event[2]].append(side[index].n)
    if any(spaced):
        return False, "; ".join(f"symbols {spans(spaced[r])} of {'AB'[r]} lost to an overrun at the symbol rate"
                                for r in range(2) if spaced[r])
    return True, f"no overrun at the symbol rate ({sum(map(len, lost))} of closer symbols)"


def crowded_held(got, events):
    """The record of every crowded close leaves at the minimum spacing after the one before."""
    firsts = [record[0] for record in got]
    gaps = []
    for event in (e for e in events if e[0] == "crowded"):
        later = [index for index, cycle in enumerate(firsts) if cycle > event[1]]
        if not later or later[0] == 0:
            return False, f"no record around the crowded close at cycle {event[1]}"
        gaps.append(firsts[later[0]] - firsts[later[0] - 1])
        if gaps[-1] > SHORTEST_RECORD + 4:
            return False, (f"the record of the crowded close at cycle {event[1]} leaves {gaps[-1]} cycles after "
                           "the one before, so the spacing did not hold it")
    return True, f"{len(gaps)} crowded closes, their records {min(gaps)} to {max(gaps)} cycles after the one before"


def check_sent_orders(case, got):
    """Orders in the header against the orders that the far end sends in each pilot cycle."""
    changes = 0
    previous = None
    for index, (cycle, header, pair, _, _) in enumerate(got):
        number, base = (pair[0], sc.SYMBOL_BASE[0]) if not header[8] else (pair[1], sc.SYMBOL_BASE[1])
        pilot_cycle = (case.first_position + ((number - base) & 0xFFFF)) // wf.PILOT_CYCLE
        for t in range(2):
            sent = max((c for (r, c) in case.sent if r == t and c <= pilot_cycle))
            if header[2 + t] != case.sent[(t, sent)]:
                raise Mismatch(f"record {index} (cycle {cycle}, pilot cycle {pilot_cycle}) order_{'ab'[t]}: the far "
                               f"end sends {case.sent[(t, sent)]}, got {header[2 + t]}")
        changes += previous is not None and previous != header[2:4]
        previous = header[2:4]
    if changes < len(case.sent) - 2:
        raise Mismatch(f"{changes} changes of the orders in the records, {len(case.sent) - 2} sent")


def symbol_outcomes(case, got, events, symbols, words):
    """Every symbol sent whole with fd_ok and a locked position goes into a record or raises late, overrun or
    skipped, and every symbol with bins left out raises broken."""
    recorded = [{pair[r] for _, header, pair, _, _ in got if not header[8 + r]} for r in range(2)]
    used = set()
    unrecorded, unbroken = [[], []], [[], []]
    for r in range(2):
        side = symbols[r]
        whole = [s for s in side if (r, s.n) not in case.cut]
        locked = [lock for _, lock in sc.positions(side, words, case.cut)][:-1]
        for index, s in enumerate(side):
            following = side[index + 1].start if index + 1 < len(side) else s.start + wf.CYCLES_PER_SYMBOL
            if (r, s.n) in case.cut:
                if not any(e[0] == "broken" and e[2] == r and s.start <= e[1] <= following + 2 for e in events):
                    unbroken[r].append(s.n)
                continue
            if not s.ok or not locked[whole.index(s)] or s.number in recorded[r]:
                continue
            last = s.start + LAST_LINE
            windows = (("late", last, last + 4, r), ("overrun", s.start, s.start + 3, r),
                       ("skipped", last, last + sc.HOLD_LIMIT + 4, None))
            found = [e for kind, low, high, side_of in windows for e in events
                     if e[0] == kind and low <= e[1] <= high and (side_of is None or e[2] == side_of)
                     and (e, r) not in used]
            if found:
                used.add((found[0], r))
            else:
                unrecorded[r].append(s.n)
    missed = [f"symbols {spans(unrecorded[r])} of {'AB'[r]} in no record and without late, overrun or skipped"
              for r in range(2) if unrecorded[r]]
    missed += [f"symbols {spans(unbroken[r])} of {'AB'[r]} with bins left out ({case.cut[(r, unbroken[r][0])][0]} "
               "first) without broken" for r in range(2) if unbroken[r]]
    if missed:
        return False, "; ".join(missed)
    return True, "every symbol in a record or announced by its event"


def covered_events(case, kinds, want, got):
    """What each event case must contain for its pass to mean anything."""
    orders = {record[1][2:4] for record in got}
    bad_frames = [frame for frame in want.frames if not frame[1]]
    needs = {
        "late": (kinds["late"] >= 2, "late symbols of both polarizations"),
        "deadline_edge": (len(got) > 10, "records"),
        "broken": (kinds["broken"] >= 2, "two broken symbols"),
        "crowded": (kinds["crowded"] >= 1, "a crowded close"),
        "unpaired": (sum(1 for record in got if record[1][9]) >= 6, "records that leave B's symbols out"),
        "overrun": (kinds["overrun"] >= 2, "overruns of both polarizations"),
        "slot_leak": (len(got) > 20, "records"),
        "backlog": (kinds["crowded"] >= 2, "two crowded closes"),
        "front_busy": (kinds["skipped"] >= 1, "a close dropped with the front busy"),
        "orders_lost": (len(orders) >= 3 and len(bad_frames) >= 3, "two changes of order and three bad frames"),
    }
    ok, reason = needs[case.name]
    if not ok:
        raise Mismatch(f"the stimulus does not give {reason}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(sim.ROOT / "build" / "ce_tb"))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--case", action="append", choices=list(all_cases(True)))
    parser.add_argument("--rtl", help="folder that replaces rtl/channel_estimator")
    parser.add_argument("--timeout", type=int, default=None)
    args = parser.parse_args()

    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    rtl = Path(args.rtl).resolve() if args.rtl else RTL
    timeout = args.timeout or (300 if args.quick else 1800)
    chosen = args.case or list(all_cases(True))
    report = sim.Report()
    try:
        image = build(args.simulator, folder, rtl)
    except sim.SimError as error:
        image = None
        reason = str(error)
    for name in chosen:
        case = all_cases(args.quick)[name]
        if image is None:
            report.fail(name, f"not built: {reason}")
            continue
        CHAPTER.clear()
        try:
            report.passed(name, run_case(case, image, args.simulator, folder, timeout, args.quick))
        except (Mismatch, sim.SimError) as error:
            report.fail(name, str(error))
        except Exception as error:  # a crash of the reference or the comparison is a failure, not a skip
            report.fail(name, f"{type(error).__name__}: {error}")
        for check, ok, reason in CHAPTER:
            report.result(f"{name}/{check}", ok, reason)
    print(f"{len(report.names) - report.failed} passed, {report.failed} failed")
    report.exit()


if __name__ == "__main__":
    main()
