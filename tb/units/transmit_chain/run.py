#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "common"))
import sim

sim.sys_path_model()
from xpic import transmit_chain as model
from xpic import waveform as wf

PLAN_SYMBOLS = 4096
FIFO_BYTES = 1024
READY_FREE = 24
# a block complete this many cycles before a symbol start must be taken by it
DECISION_CYCLES = 16
# bytes of a claimed block may still be read this long after the start
MAPPING_CYCLES = 1100
# DAC words next to an output_enable change or a reset may be either value
EDGE_WORDS = 8
# the first interpolator reaches 10 samples ahead, so the last written samples have no complete words
TAIL_WORDS = 4 * 12


@dataclass
class Case:
    name: str
    orders: list
    end_symbol: int
    quick: bool = True
    blank: tuple = (False, False)
    blank_from: int = 0
    events: list = field(default_factory=list)
    loads: dict = field(default_factory=dict)
    dp_ppm: float = -30.0
    dac_ppm: float = 70.0
    spectral_invert: bool = False
    expect: dict = field(default_factory=dict)
    simulator: str = "verilator"


def orders_from(switches):
    """Orders of every symbol from {first symbol: (order_a, order_b)}."""
    plan = []
    current = None
    for k in range(PLAN_SYMBOLS):
        current = switches.get(k, current)
        plan.append(current)
    return plan


def cases():
    return [
        Case("qam1024", orders_from({0: (10, 10)}), 14),
        Case("qam4_pauses", orders_from({0: (2, 2)}), 14, events=[("pause", 35, 0, 6)]),
        Case("late_b", orders_from({0: (6, 6)}), 14, events=[("late_b", 6, 0, 40)],
             expect=dict(late=6)),
        Case("order_switch", orders_from({0: (10, 8), 42: (2, 4)}), 50, events=[("pause", 5, 0, 3)]),
        Case("blank_b", orders_from({0: (8, 8)}), 12, blank=(False, True)),
        Case("blank_a", orders_from({0: (6, 10)}), 12, blank=(True, False)),
        Case("blank_change", orders_from({0: (8, 8)}), 50, blank=(False, True), blank_from=42),
        Case("order_switch_up", orders_from({0: (2, 2), 42: (10, 10), 84: (6, 8)}), 100, quick=False),
        Case("freq_load", orders_from({0: (4, 4)}), 12,
             loads={2: (120, -120), 5: (8191, -8000), 8: (8191, -8000)}),
        Case("dac_options", orders_from({0: (6, 6)}), 12, spectral_invert=True,
             events=[("output_enable", 4, 200, 0), ("output_enable", 6, 300, 1)]),
        Case("underflow", orders_from({0: (8, 8)}), 14,
             events=[("dp_ppm", 4, 100, 400000), ("dp_ppm", 7, 0, -30)], expect=dict(underflow=True)),
        Case("dac_reset", orders_from({0: (8, 8)}), 16, loads={1: (300, -300)},
             events=[("dac_stop", 5, 500, 3000), ("tx_enable", 0, 0, 100)], expect=dict(dac_resets=1)),
        Case("dp_reset", orders_from({0: (6, 4)}), 16, loads={1: (200, -150)},
             events=[("dp_reset", 6, 300, 20)], expect=dict(dp_resets=1)),
        Case("late_at_switch", orders_from({0: (8, 8), 42: (4, 6)}), 50, events=[("late_b", 41, 0, 40)]),
        Case("saturation", orders_from({0: (10, 10)}), 10, events=[("constant_bytes", 0, 0, 0xFF)]),
        Case("ppm_limits", orders_from({0: (10, 10)}), 30, dp_ppm=50.0, dac_ppm=-100.0),
        Case("tx_enable_gap", orders_from({0: (6, 6)}), 16,
             events=[("tx_enable_level", 5, 100, 0), ("tx_enable_level", 5, 4400, 1)], expect=dict(underflow=True)),
        Case("framing", orders_from({0: (8, 6)}), 12,
             events=[("first_error", 3, 0, 120), ("first_error", 6, 0, 450)], expect=dict(framing=2)),
        # four-state runs, in which an unknown output is seen
        Case("four_state", orders_from({0: (10, 6)}), 6, simulator="icarus"),
        Case("four_state_reset", orders_from({0: (4, 8)}), 12, simulator="icarus",
             events=[("dac_stop", 3, 500, 3000), ("dp_reset", 7, 300, 20)], expect=dict(dac_resets=1, dp_resets=1)),
    ]


# plan and event files

def schedules(orders):
    """ORDER_SCHEDULE presented while symbol k is the next to start. A switch is announced two pilot
    cycles ahead, as tx_service does."""
    values = []
    for k in range(PLAN_SYMBOLS):
        now = orders[k]
        landing = next((s for s in range(k + 1, min(k + 2 * wf.PILOT_CYCLE + 1, PLAN_SYMBOLS))
                        if orders[s] != now), None)
        if landing is None:
            values.append((now[1] << 4) | now[0])
        else:
            new = orders[landing]
            cycle = (landing // wf.PILOT_CYCLE) & 0xFF
            values.append((1 << 16) | (cycle << 8) | (new[1] << 4) | new[0])
    return values


def write_plan(case, folder, rng):
    frames = [[int(rng.integers(0, 1 << 42)) for _ in range(PLAN_SYMBOLS // wf.PILOT_CYCLE + 1)] for _ in range(2)]
    lines = []
    for k, (order_a, order_b), value in zip(range(PLAN_SYMBOLS), case.orders, schedules(case.orders)):
        cycle = k // wf.PILOT_CYCLE
        load = k in case.loads
        field_a, field_b = case.loads.get(k, (0, 0))
        blank = case.blank if k >= case.blank_from else (False, False)
        lines.append(f"{order_a} {order_b} {int(blank[0])} {int(blank[1])} {frames[0][cycle]:011x} "
                     f"{frames[1][cycle]:011x} {int(load)} {field_a & 0x3FFF} {field_b & 0x3FFF} {value:05x}")
    (folder / "plan.txt").write_text("\n".join(lines) + "\n")
    text = "".join(f"{name} {symbol} {delay} {value}\n" for name, symbol, delay, value in case.events)
    (folder / "events.txt").write_text(text)


# log

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_tuple(word):
    return tuple((word >> p) & 1 for p in range(wf.PILOT_CYCLE))


def read_log(path):
    segments = []
    current = None
    dac = []
    notes = []
    stalls = []
    end = None
    cycle = 0
    oe = 1
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "d":
            dac.append(("d", cycle, int(fields[1], 16), oe))
            continue
        if kind == "end":
            end = [int(value) for value in fields[1:]]
            continue
        if kind == "note":
            notes.append(" ".join(fields[1:]))
            continue
        if kind == "stall":
            stalls.append(int(fields[1]))
            continue
        cycle = int(fields[1])
        if kind == "rst":
            if fields[2] == "0":
                current = dict(start=cycle, starts=[], decided={}, writes=[], pairs={}, bytes=[], pulses=[],
                               running=[], ready=[], txen=None, txen_off=[], events=[])
                segments.append(current)
            else:
                current = None
            dac.append(("rst", cycle, int(fields[2]), oe))
            continue
        if kind in ("dac_reset", "dac_release", "lane_lost", "lane_slip"):
            dac.append((kind, cycle, 0, oe))
            continue
        if kind == "oe":
            oe = int(fields[2])
            continue
        if kind == "event":
            if current is not None:
                current["events"].append((cycle, fields[2], int(fields[3])))
            continue
        if current is None:
            continue
        if kind == "s":
            oa, ob, ba, bb, load = (int(value) for value in fields[3:8])
            current["starts"].append(dict(cycle=cycle, count=int(fields[2]), orders=(oa, ob),
                                          blank=(bool(ba), bool(bb)), load=bool(load),
                                          fields=(signed(int(fields[8], 16), 14), signed(int(fields[9], 16), 14)),
                                          frames=(bit_tuple(int(fields[10], 16)), bit_tuple(int(fields[11], 16))),
                                          schedule=int(fields[12], 16)))
        elif kind == "f":
            current["decided"][cycle] = dict(count=int(fields[2]), filler=int(fields[3]),
                                             shifts=(signed(int(fields[4]), 18), signed(int(fields[5]), 18)))
        elif kind == "w":
            a, b = int(fields[2], 16), int(fields[3], 16)
            current["writes"].append((cycle, signed(a >> 16, 16), signed(a, 16), signed(b >> 16, 16), signed(b, 16)))
        elif kind == "p":
            current["pairs"][int(fields[2])] = dict(cycle=cycle, target=int(fields[3]),
                                                    sizes=(int(fields[4]), int(fields[5])), bytes=[], cycles=[])
        elif kind == "b":
            current["bytes"].append((cycle, int(fields[2]), int(fields[3]), int(fields[4])))
        elif kind == "pulse":
            current["pulses"].append((cycle, fields[2]))
        elif kind == "running":
            current["running"].append((cycle, int(fields[2])))
        elif kind == "rdy":
            current["ready"].append((cycle, int(fields[2])))
        elif kind == "txen":
            if fields[2] == "1" and current["txen"] is None:
                current["txen"] = cycle
            elif fields[2] == "1":
                current["txen_off"][-1][1] = cycle
            elif current["txen"] is not None:
                current["txen_off"].append([cycle, None])
        elif kind not in ("note",):
            raise ValueError(f"unparsed log line: {line[:80]}")
    segments = [s for s in segments if s["starts"] or s["bytes"] or s["writes"]]
    if segments:
        segments[0]["stalls"] = stalls
    return segments, dac, notes, end


# expected chain

def rebuild(segment):
    """Replays one dp segment through the model. Returns the symbol samples, the decision errors
    and counts."""
    pairs = segment["pairs"]
    for cycle, value, first, pair in segment["bytes"]:
        if pair not in pairs:
            raise ValueError(f"byte of pair {pair} without a pair line")
        pairs[pair]["bytes"].append(value)
        pairs[pair]["cycles"].append(cycle)
        pairs[pair].setdefault("firsts", []).append(first)
    order = sorted(pairs)
    for index in order:
        item = pairs[index]
        total = sum(item["sizes"])
        item["complete"] = len(item["bytes"]) == total
        item["done"] = item["cycles"][-1] if item["complete"] and item["cycles"] else None
        item["aborted"] = not item["complete"] and index != order[-1]

    chain = model.TransmitChain()
    waiting = [index for index in order if not pairs[index]["aborted"]]
    symbols = []
    errors = []
    discards = 0
    free_from = []
    for start in segment["starts"]:
        decided = segment["decided"].get(start["cycle"])
        if decided is None:
            break
        blank = tuple(bool(b) for b in start["blank"])
        head = pairs[waiting[0]] if waiting else None
        done = head["done"] if head is not None else None
        filler = bool(decided["filler"])
        # a block is sent where its polarization is not blanked, skipped where it is, and a polarization
        # without a block is sent blanked
        sizes = head["sizes"] if head is not None else (0, 0)
        sent_blank = tuple(blank[p] or sizes[p] == 0 for p in range(2))
        stale = any(not sent_blank[p] and sizes[p] != 50 * start["orders"][p] for p in range(2))
        if all(blank):
            sent_blank = blank
        elif head is not None and done is not None and stale:
            # a head block of another order is discarded, and the symbol is a filler
            discards += 1
            waiting.pop(0)
            free_from.append((start["cycle"], head))
            if not filler:
                errors.append(f"symbol {start['count']} is data although its head block has sizes {head['sizes']}"
                              f" against {need}")
                break
        elif not filler and (done is None or done > start["cycle"]):
            state = "is incomplete" if done is None else f"completed {done - start['cycle']} cycles after the start"
            errors.append(f"symbol {start['count']} is data, its block {state}")
            break
        elif filler and done is not None and done <= start["cycle"] - DECISION_CYCLES:
            errors.append(f"symbol {start['count']} is a filler although its block was complete "
                          f"{start['cycle'] - done} cycles before the start")

        chain.queues = [bytearray(), bytearray()]
        if filler:
            sent_blank = blank
        elif not all(blank):
            for p in range(2):
                lo = 0 if p == 0 else head["sizes"][0]
                if not sent_blank[p]:
                    chain.queues[p] = bytearray(head["bytes"][lo:lo + head["sizes"][p]])
            discards += any(sizes[p] and blank[p] for p in range(2))
            waiting.pop(0)
            free_from.append((start["cycle"], head))
        fields = tuple(start["fields"][p] if start["load"] else None for p in range(2))
        samples, record = chain.send_symbol(start["orders"], start["frames"], sent_blank, fields)
        if record.filler != filler:
            errors.append(f"symbol {start['count']}: the model made {'a filler' if record.filler else 'data'}")
            break
        symbols.append(dict(start=start, samples=samples, record=record, shifts=tuple(chain.shifts),
                            saturations=tuple(chain.saturations)))
    return symbols, errors, discards, free_from


def expected_stream(symbols, pol):
    i = np.concatenate([s["samples"][pol][0] for s in symbols]) if symbols else np.zeros(0, np.int64)
    q = np.concatenate([s["samples"][pol][1] for s in symbols]) if symbols else np.zeros(0, np.int64)
    return i, q


def dac_runs(segment):
    """Cycles at which the DAC side runs, as (from, to) pairs of the dac_running marker."""
    runs = []
    begin = None
    for cycle, value in segment["running"]:
        if value and begin is None:
            begin = cycle
        elif not value and begin is not None:
            runs.append((begin, cycle))
            begin = None
    if begin is not None:
        runs.append((begin, None))
    return runs


def check_writes(segment, symbols):
    """Compares the DAC FIFO writes of one segment with the model's symbols. Returns the samples
    written in each DAC run, errors and the number of symbols and words compared."""
    errors = []
    writes = segment["writes"]
    runs = dac_runs(segment)
    lengths = [wf.SYMBOL_SAMPLES] * len(symbols)
    symbol, offset = 0, 0
    compared = 0
    per_run = []
    for begin, finish in runs:
        taken = [w for w in writes if w[0] >= begin and (finish is None or w[0] < finish)]
        if per_run and offset > 0:
            # the partly sent symbol is lost
            symbol, offset = symbol + 1, 0
        run_a, run_b = [], []
        for cycle, ai, aq, bi, bq in taken:
            if symbol >= len(symbols):
                errors.append(f"write at cycle {cycle} beyond the {len(symbols)} symbols started")
                break
            s = symbols[symbol]["samples"]
            want = (s[0][0][offset], s[0][1][offset], s[1][0][offset], s[1][1][offset])
            if (ai, aq, bi, bq) != tuple(int(v) for v in want):
                errors.append(f"symbol {symbol} sample {offset} at cycle {cycle}: rtl A ({ai}, {aq}) B ({bi}, {bq}), "
                              f"model A ({want[0]}, {want[1]}) B ({want[2]}, {want[3]})")
                break
            run_a.append((ai, aq))
            run_b.append((bi, bq))
            compared += 1
            offset += 1
            if offset == lengths[symbol]:
                symbol, offset = symbol + 1, 0
        per_run.append((run_a, run_b))
        if errors:
            break
    outside = [w for w in writes if not any(w[0] >= b and (f is None or w[0] < f) for b, f in runs)]
    if outside:
        errors.append(f"{len(outside)} writes while the DAC side was not running, first at cycle {outside[0][0]}")
    return per_run, errors, symbol, compared


def lane_rows(words_a, words_b):
    """Nibble of every lane for every word, from the model's lane bit streams."""
    frame, lanes = model.dac_lanes(words_a, words_b)
    count = len(words_a)
    bits = lanes[:, :4 * count].reshape(lanes.shape[0], count, 4)
    rows = np.zeros(count, dtype=np.int64)
    for lane in range(lanes.shape[0]):
        value = (bits[lane, :, 0] << 3) | (bits[lane, :, 1] << 2) | (bits[lane, :, 2] << 1) | bits[lane, :, 3]
        rows |= value.astype(np.int64) << (4 * (7 - lane))
    frames = frame[:4 * count].reshape(count, 4)
    if not np.all(frames == np.array([1, 1, 0, 0])):
        raise ValueError("model frame lane is not 1, 1, 0, 0")
    return rows


def dac_segments(dac):
    """Captured rows between DAC resets, with the output_enable state of each. A word that
    leaves the pins after the domain reset fell was cut by the clock loss and is counted apart."""
    parts = []
    current = []
    cut = 0
    down = False
    for kind, cycle, value, oe in dac:
        if kind in ("dac_reset", "rst") and (kind == "dac_reset" or value == 1):
            if current:
                parts.append(current)
            current = []
            down = True
        elif kind == "dac_release":
            down = False
        elif kind == "d":
            if down and value != 0:
                cut += 1
            elif not down:
                current.append((cycle, value, oe))
    if current:
        parts.append(current)
    return parts, cut


def resync(values, expected, index, shift, table):
    """Next place at or after index where 256 captured words equal the model's words at a larger
    shift, as after zero samples read from an empty FIFO. Returns (index, shift) or None."""
    for position in range(index, len(values) - 256):
        for base in table.get(tuple(values[position:position + 4]), ()):
            moved = position - base
            if moved >= shift and base + 256 <= len(expected) and \
                    np.array_equal(values[position:position + 256], expected[base:base + 256]):
                return position, moved
    return None


def compare_rows(captured, expected, underflows):
    """Aligns captured rows on the model rows after the leading zero words and compares them.
    With underflows the alignment is found again after each gap. Returns compared, skipped, errors."""
    values = np.array([row[1] for row in captured], dtype=np.int64)
    enables = np.array([row[2] for row in captured], dtype=np.int64)
    cycles = [row[0] for row in captured]
    nonzero = np.flatnonzero(values)
    first_expected = np.flatnonzero(expected)
    if len(nonzero) == 0 or len(first_expected) == 0:
        return 0, 0, ["no word other than zero was captured" if len(nonzero) == 0 else "model words are all zero"]
    shift = int(nonzero[0]) - int(first_expected[0])
    if shift < 0:
        return 0, 0, ["captured words start before the model's first word"]
    if np.any(values[:shift] != 0):
        return 0, 0, ["a word other than zero ahead of the first sample"]
    table = {}
    if underflows:
        for j in range(len(expected) - 3):
            table.setdefault(tuple(expected[j:j + 4]), []).append(j)
    errors = []
    compared = 0
    skipped = 0
    index = shift
    limit = len(expected) - TAIL_WORDS
    change = np.flatnonzero(np.diff(enables)) + 1
    while index < len(values) and index - shift < limit:
        want = expected[index - shift]
        near_change = bool(len(change)) and bool(np.any(np.abs(change - index) <= EDGE_WORDS))
        got = values[index]
        if enables[index] == 0 and not near_change:
            ok = got == 0
        elif near_change:
            # each polarization may take the change on its own word
            ok = all((got >> s) & 0xFFFF in (0, (int(want) >> s) & 0xFFFF) for s in (0, 16))
        else:
            ok = got == want
        if ok:
            compared += 1
            index += 1
            continue
        if underflows:
            found = resync(values, expected, index + 1, shift, table)
            if found is not None:
                skipped += found[0] - index
                index, shift = found
                continue
        wanted = "zero with output_enable low" if enables[index] == 0 else f"model {int(want):08x}"
        errors.append(f"word {index - shift} at cycle {cycles[index]}: lanes {got:08x}, {wanted}")
        break
    return compared, skipped, errors


# checks

def check_case(report, case, folder, flip):
    segments, dac, notes, end = read_log(folder / "log.txt")
    name = case.name
    if end is None:
        report.fail(f"{name}/log", "log has no end line")
        return
    if not segments:
        report.fail(f"{name}/log", "no reset release in the log")
        return
    unknown, protocol, stall = end[1], end[2], end[3]

    all_symbols = []
    decision_errors = []
    discards = 0
    write_errors = []
    write_runs = []
    symbols_written = 0
    words_written = 0
    for segment in segments:
        symbols, errors, dropped, freed = rebuild(segment)
        segment["freed"] = freed
        decision_errors += errors
        discards += dropped
        if flip and symbols:
            symbols[min(2, len(symbols) - 1)]["samples"][1][0][100] ^= 1
            flip = False
        per_run, errors, count, compared = check_writes(segment, symbols)
        write_errors += errors
        write_runs += [(run, segment) for run in per_run]
        symbols_written += count
        words_written += compared
        all_symbols.append((segment, symbols))

    total_starts = sum(len(s["starts"]) for s in segments)
    fillers = sum(s["record"].filler for _, symbols in all_symbols for s in symbols)
    report.result(f"{name}/decisions", not decision_errors and total_starts > 0,
                  "; ".join(decision_errors[:2]) if decision_errors else
                  f"{total_starts} symbol starts, {fillers} filler, every data-or-filler decision allowed by the blocks")
    report.result(f"{name}/fifo_samples", not write_errors and symbols_written >= 4,
                  "; ".join(write_errors[:2]) if write_errors else
                  f"{words_written} samples per polarization ({symbols_written} symbols) bit exact with the model")

    # DAC lanes, one model run per DAC reset segment
    underflows = [p for s in segments for p in s["pulses"] if p[1].startswith("underflow")]
    captured_parts, cut = dac_segments(dac)
    dac_clipped = [0, 0]
    lane_errors = []
    lane_words = 0
    lane_skipped = 0
    runs_with_words = [run for run in write_runs if len(run[0][0]) > 0]
    parts = [part for part in captured_parts if any(row[1] != 0 for row in part)]
    if len(parts) != len(runs_with_words):
        lane_errors.append(f"{len(parts)} captured DAC runs with traffic, {len(runs_with_words)} runs of FIFO writes")
    for part, ((run_a, run_b), _) in zip(parts, runs_with_words):
        a = np.array(run_a, dtype=np.int64)
        b = np.array(run_b, dtype=np.int64)
        words_a, clipped_a = model.dac_words(a[:, 0], a[:, 1], spectral_invert=case.spectral_invert)
        words_b, clipped_b = model.dac_words(b[:, 0], b[:, 1], spectral_invert=case.spectral_invert)
        dac_clipped[0] += clipped_a
        dac_clipped[1] += clipped_b
        compared, skipped, errors = compare_rows(part, lane_rows(words_a, words_b), bool(underflows))
        lane_words += compared
        lane_skipped += skipped
        lane_errors += errors
    if cut > 1 + case.expect.get("dac_resets", 0):
        lane_errors.append(f"{cut} words after a DAC reset fell")
    slips = sum(1 for kind, *_ in dac if kind == "lane_slip")
    lost = sum(1 for kind, *_ in dac if kind == "lane_lost")
    if slips or lost > case.expect.get("dac_resets", 0) + case.expect.get("dp_resets", 0):
        lane_errors.append(f"frame lane slipped {slips} times and was lost {lost} times")
    extra = ""
    if lane_skipped:
        extra += f", {lane_skipped} words not compared around {len(underflows) // 2} underflows"
    if cut:
        extra += f", {cut} word cut by the clock loss"
    report.result(f"{name}/dac_lanes", not lane_errors and lane_words > 2000,
                  "; ".join(lane_errors[:2]) if lane_errors else
                  f"{lane_words} words per polarization on the lanes bit exact with the model's lane streams{extra}")

    # counter, pacing and shift words
    counter_errors = [f"no symbol start for 30,000 cycles before cycle {stall}" for stall in segments[0]["stalls"]]
    for segment, symbols in all_symbols:
        for k, start in enumerate(segment["starts"]):
            decided = segment["decided"].get(start["cycle"])
            if start["count"] != k or (decided is not None and decided["count"] != k):
                counter_errors.append(f"start {k} reports symbol_count {decided and decided['count']}")
                break
        if segment["txen"] is None or (segment["starts"] and segment["starts"][0]["cycle"] < segment["txen"]):
            counter_errors.append("a symbol started before tx_enable")
        # symbol_start is registered from tx_enable, so a start may follow its fall by a cycle
        for low, high in segment["txen_off"]:
            held = [s for s in segment["starts"] if low + 1 < s["cycle"] and (high is None or s["cycle"] <= high)]
            if held:
                counter_errors.append(f"a symbol started at cycle {held[0]['cycle']} with tx_enable low")
        runs = dac_runs(segment)
        gaps = [(segment["start"], runs[0][0] if runs else None)]
        gaps += [(begin[1], finish[0]) for begin, finish in zip(runs, runs[1:])]
        for low, high in gaps:
            held = [s for s in segment["starts"] if low <= s["cycle"] and (high is None or s["cycle"] < high)]
            if held:
                counter_errors.append(f"{len(held)} symbol starts while the DAC side was down")
        cycles = [s["cycle"] for s in segment["starts"]]
        steady = [c for c in cycles if not any(b[0] <= c < b[0] + 4 * 1440 for b in dac_runs(segment))]
        if len(steady) >= 6 and not case.expect.get("underflow"):
            period = (steady[-1] - steady[2]) / (len(steady) - 3)
            ideal = 1440 * (1 + 1e-6 * case.dac_ppm) / (1 + 1e-6 * case.dp_ppm)
            if abs(period - ideal) > 0.01 * ideal:
                counter_errors.append(f"mean symbol period {period:.1f} dp cycles, {ideal:.1f} expected")
    report.result(f"{name}/counter", not counter_errors,
                  "; ".join(counter_errors[:2]) if counter_errors else
                  "symbol_count follows the starts, none before tx_enable or with the DAC side down")

    shift_errors = []
    for segment, symbols in all_symbols:
        for p in range(2):
            got = [d["shifts"][p] for _, d in sorted(segment["decided"].items())]
            want = [0] + [s["shifts"][p] for s in symbols]
            distinct = [v for n, v in enumerate(got) if n == 0 or v != got[n - 1]]
            expected = [v for n, v in enumerate(want) if n == 0 or v != want[n - 1]]
            if distinct != expected[:len(distinct)] or (len(distinct) < len(expected) - 1):
                shift_errors.append(f"shift_{'ab'[p]} took {distinct}, model {expected}")
    report.result(f"{name}/shift_words", not shift_errors,
                  "; ".join(shift_errors[:2]) if shift_errors else "shift_a and shift_b step through the model's words")

    # pulses
    counts = {}
    for segment in segments:
        for _, pulse in segment["pulses"]:
            counts[pulse] = counts.get(pulse, 0) + 1
    pulse_errors = []
    framing = case.expect.get("framing", 0)
    if counts.get("framing_error", 0) != framing:
        pulse_errors.append(f"{counts.get('framing_error', 0)} framing_error pulses, {framing} planted")
    if counts.get("order_discard", 0) != discards:
        pulse_errors.append(f"{counts.get('order_discard', 0)} order_discard pulses, {discards} expected")
    releases = sum(1 for kind, *_ in dac if kind == "dac_release")
    if counts.get("reload_request", 0) != releases:
        pulse_errors.append(f"{counts.get('reload_request', 0)} reload_request pulses for {releases} DAC releases")
    under = counts.get("underflow_a", 0) + counts.get("underflow_b", 0)
    if case.expect.get("underflow") and (counts.get("underflow_a", 0) == 0 or counts.get("underflow_b", 0) == 0):
        pulse_errors.append(f"underflow pulses A {counts.get('underflow_a', 0)} B {counts.get('underflow_b', 0)}, "
                            "both expected")
    if not case.expect.get("underflow") and under:
        pulse_errors.append(f"{under} underflow pulses")
    sat_pulses = counts.get("saturation_a", 0) + counts.get("saturation_b", 0)
    for p, pol in enumerate("ab"):
        clipped = dac_clipped[p] + sum(symbols[-1]["saturations"][p] for _, symbols in all_symbols if symbols)
        pulses = counts.get(f"saturation_{pol}", 0)
        if bool(clipped) != bool(pulses):
            pulse_errors.append(f"{pulses} saturation_{pol} pulses, {clipped} saturated words in the model")
    report.result(f"{name}/pulses", not pulse_errors,
                  "; ".join(pulse_errors) if pulse_errors else
                  f"framing_error {framing}, order_discard {discards}, reload_request {releases}, "
                  f"underflow {under}, saturation {sat_pulses}")

    # bus
    bus_errors = check_bus(segments, all_symbols)
    if protocol:
        bus_errors.append(f"cb_ready high in reset or with the DAC side down in {protocol} cycles")
    if stall:
        bus_errors.append(f"coded_stall differs from !cb_ready in {stall} cycles")
    if notes:
        bus_errors.append(notes[0])
    sent = sum(len(s["bytes"]) for s in segments)
    report.result(f"{name}/bus", not bus_errors,
                  "; ".join(bus_errors[:2]) if bus_errors else
                  f"{sent} bytes taken, cb_ready within the FIFO bounds and coded_stall its inverse")

    if case.simulator == "icarus":
        report.result(f"{name}/known_outputs", unknown == 0,
                      f"{unknown} samples with an unknown control output or lane bit after the dp reset")

    if case.expect.get("late") is not None:
        late = case.expect["late"]
        flags = [(s["start"]["count"], s["record"].filler) for _, symbols in all_symbols for s in symbols]
        ok = (late, True) in flags and all(not f for k, f in flags if k != late and k > 2)
        report.result(f"{name}/filler_on_both", ok,
                      f"filler at symbols {[k for k, f in flags if f]}, the late B block was for symbol {late}")


def check_bus(segments, all_symbols):
    """cb_ready against the occupancy that the taken bytes and claimed blocks allow."""
    errors = []
    for segment, symbols in all_symbols:
        if not segment["bytes"]:
            continue
        pairs = segment["pairs"]
        # byte steering from the pair sizes
        events = []
        position = {}
        for cycle, _, _, pair in segment["bytes"]:
            index = position.get(pair, 0)
            position[pair] = index + 1
            events.append((cycle, 0 if index < pairs[pair]["sizes"][0] else 1, 1))
        released = []
        for cycle, pair in segment["freed"]:
            for p in range(2):
                released.append((cycle, p, pair["sizes"][p]))
        for index in sorted(pairs):
            if pairs[index].get("aborted"):
                sizes = pairs[index]["sizes"]
                got = len(pairs[index]["bytes"])
                cycle = pairs[index]["cycles"][-1] if got else pairs[index]["cycle"]
                released.append((cycle, 0, min(got, sizes[0])))
                released.append((cycle, 1, max(0, got - sizes[0])))
        ready = dict(segment["ready"])
        last = max(c for c, *_ in events) + 1
        level = [0, 0]
        recent = [[], []]
        state = 0
        byte_at = {}
        for cycle, pol, count in events:
            byte_at.setdefault(cycle, []).append(pol)
        release_at = {}
        for cycle, pol, count in released:
            release_at.setdefault(cycle, []).append((pol, count))
        next_pol = [pol for _, pol, _ in events] + [0]
        runs = dac_runs(segment)
        stalled = 0

        def running(cycle):
            return any(begin + 8 <= cycle and (finish is None or cycle < finish) for begin, finish in runs)

        byte_index = 0
        for cycle in range(segment["start"], last):
            state = ready.get(cycle, state)
            for pol in byte_at.get(cycle, []):
                level[pol] += 1
                byte_index += 1
            for pol, count in release_at.get(cycle, []):
                level[pol] -= count
                recent[pol].append((cycle, count))
            target = next_pol[min(byte_index, len(next_pol) - 1)]
            lower = level[target]
            while recent[target] and recent[target][0][0] < cycle - MAPPING_CYCLES:
                recent[target].pop(0)
            upper = lower + sum(count for _, count in recent[target])
            if state == 1 and FIFO_BYTES - lower < READY_FREE - 3:
                errors.append(f"cb_ready high at cycle {cycle} with at least {lower} bytes in FIFO {'AB'[target]}")
                break
            stalled = stalled + 1 if state == 0 and FIFO_BYTES - upper > READY_FREE + 3 and running(cycle) else 0
            if stalled > 8:
                errors.append(f"cb_ready low at cycle {cycle} with at most {upper} bytes in FIFO {'AB'[target]}")
                break
        if errors:
            break
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--case", action="append", help="run only the named cases")
    parser.add_argument("--flip", action="store_true", help="flip bit 0 of one expected sample, to show a miss")
    args = parser.parse_args()

    report = sim.Report()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    here = Path(__file__).resolve().parent
    selected = [case for case in cases() if (case.quick or not args.quick) and
                (not args.case or case.name in args.case)]
    if not args.quick:
        for case in selected:
            case.end_symbol = max(case.end_symbol, 4 * case.end_symbol if case.end_symbol < 40 else case.end_symbol)

    images = {}
    try:
        sources = (sim.ecp5_models() + sim.rtl_files("clock_reset", "rx_front_end", "transmit_chain") +
                   [sim.ROOT / "rtl" / "top" / "dac_lanes.sv", sim.COMMON / "tb_clock.sv", here / "transmit_chain_tb.sv"])
        includes = [sim.ROOT / "rtl" / "common"]
        if any(case.simulator == "verilator" for case in selected):
            images["verilator"] = sim.build_verilator("transmit_chain_tb", sources, build / "verilator",
                                                      includes=includes, timeout=1200)
        if any(case.simulator == "icarus" for case in selected):
            images["icarus"] = sim.build_icarus("transmit_chain_tb", sources, build / "icarus", includes=includes)
    except sim.SimError as error:
        for case in selected:
            report.fail(case.name, error)
        report.exit()

    rng = np.random.default_rng(29)
    for case in selected:
        folder = build / case.name
        folder.mkdir(exist_ok=True)
        write_plan(case, folder, rng)
        plusargs = [f"plan={folder / 'plan.txt'}", f"events={folder / 'events.txt'}", f"log={folder / 'log.txt'}",
                    f"end_symbol={case.end_symbol}", f"dp_ppm={case.dp_ppm}", f"dac_ppm={case.dac_ppm}"]
        if case.spectral_invert:
            plusargs.append("spectral_invert")
        try:
            sim.simulate(images[case.simulator], folder, plusargs, timeout=1800)
            check_case(report, case, folder, args.flip)
        except (sim.SimError, OSError, ValueError) as error:
            report.fail(case.name, error)
    report.exit()


if __name__ == "__main__":
    main()
