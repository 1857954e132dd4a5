#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
import sim  # noqa: E402

sim.sys_path_model()
from xpic import transmit_chain as tc  # noqa: E402
from xpic import waveform as wf  # noqa: E402

NAME = "tx_blanking"
RESET_CYCLES = 3
SYMBOL_CYCLES = 1029
PACED_CYCLES = 1440
TAIL_CYCLES = 1500
CYCLE = wf.PILOT_CYCLE
LAST_POSITION = CYCLE - 1

# far_blank values, bit 0 A and bit 1 B
NONE, A, B, BOTH = 0, 1, 2, 3

# (boundary, symbols between the announcement and the change of the blanking in force, new far_blank).
# Boundary m is the start of symbol 42m - 1, the last of its pilot cycle, after which blank_a and blank_b
# change for the symbol of position 0.
QUICK_CHANGES = (
    (2, 2.8, B),
    (3, 0.4, NONE),
    (4, 5.5, A),
    (5, 0.6, NONE),
    (6, 25.0, B),
    (7, 2.8, BOTH),
    (8, 6.3, NONE),
)
LONG_CHANGES = QUICK_CHANGES + (
    (9, 0.2, A),
    (10, 2.8, NONE),
    (11, 24.0, A),
    (12, 5.8, BOTH),
    (13, 0.7, NONE),
)
# the long run then asks for 1024-QAM, which lands two pilot cycles after it is scheduled at boundary 15
LONG_ORDER_REQUEST = 15
LONG_HIGH_CHANGES = ((18, 0.5, B), (19, 0.3, NONE))
# A 1024-QAM pair takes the companion about 1,000 cycles, so the symbols there run at the chain's own pace
# to let pairs build up in the FIFOs.
LONG_HIGH_PACED = 17 * wf.PILOT_CYCLE - 4

# symbols at the chain's own pace, around boundaries 4 and 7
PACED = set(range(4 * CYCLE - 12, 4 * CYCLE + 4)) | set(range(7 * CYCLE - 6, 7 * CYCLE + 3))

KINDS = {
    (NONE, B): "B starts",
    (B, NONE): "B ends",
    (NONE, A): "A starts",
    (A, NONE): "A ends",
    (B, BOTH): "A starts with B blanked",
    (A, BOTH): "B starts with A blanked",
    (BOTH, NONE): "both end",
}
DISTANCES = (("0 to 1", 0.0, 1.0), ("about 3", 2.5, 3.5), ("5 to 7", 5.0, 7.0), ("20 or more", 20.0, 42.0))
WANTED_KINDS = ("B starts", "B ends", "A starts", "A ends", "A starts with B blanked", "both end")

COLUMNS = ("rst", "start", "far_blank", "request_a", "request_b", "frame")


class Plan:
    def __init__(self, quick):
        changes = QUICK_CHANGES if quick else LONG_CHANGES + LONG_HIGH_CHANGES
        last = max(boundary for boundary, _, _ in changes)
        self.symbols = last * CYCLE + 16
        paced = PACED if quick else PACED | set(range(LONG_HIGH_PACED, self.symbols))
        self.starts = []
        cycle = RESET_CYCLES + 2
        for n in range(self.symbols):
            self.starts.append(cycle)
            cycle += PACED_CYCLES if n + 1 in paced else SYMBOL_CYCLES
        self.cycles = self.starts[-1] + TAIL_CYCLES

        self.lines = np.zeros((self.cycles, len(COLUMNS)), dtype=np.int64)
        self.lines[:RESET_CYCLES, self.column("rst")] = 1
        self.lines[:, self.column("request_a")] = 2
        self.lines[:, self.column("request_b")] = 2
        self.lines[self.starts, self.column("start")] = 1

        # far_blank is registered once in tx_service, so it moves a cycle before blank_next
        for boundary, distance, value in changes:
            whole = math.ceil(distance)
            after = self.starts[boundary * CYCLE - whole]
            before = self.starts[boundary * CYCLE - whole - 1]
            announce = after - round((distance - whole + 1) * (after - before))
            self.lines[announce - 1:, self.column("far_blank")] = value

        if not quick:
            self.lines[[20, 40], self.column("frame")] = 3
            request = self.starts[(LONG_ORDER_REQUEST - 1) * CYCLE + 5]
            self.lines[request:, self.column("request_a")] = 10
            self.lines[request:, self.column("request_b")] = 10

    @staticmethod
    def column(name):
        return COLUMNS.index(name)

    def write(self, path):
        changed = np.ones(self.cycles, dtype=bool)
        changed[1:] = np.any(self.lines[1:] != self.lines[:-1], axis=1)
        rows = np.flatnonzero(changed)
        with open(path, "w") as handle:
            handle.write(f"{self.cycles}\n")
            for at in rows:
                handle.write(f"{at} " + " ".join(str(value) for value in self.lines[at]) + "\n")


def read_rows(path):
    return [tuple(int(x) for x in line.split()) for line in Path(path).read_text().splitlines() if line.strip()]


def data_slots():
    slots = {}
    for pol in range(2):
        for position in range(CYCLE):
            used = wf.data_bins(pol, position)
            slots[pol, position] = wf.k_of_u(used) + wf.FFT_SIZE // 2
    return slots


def block_key(words_i, words_q):
    return np.asarray(words_i, dtype=np.int64).tobytes() + np.asarray(words_q, dtype=np.int64).tobytes()


class Pair:
    def __init__(self, index, sizes):
        self.index = index
        self.sizes = sizes
        self.blocks = ([], [])
        self.done = None

    def complete(self):
        return all(len(block) == size for block, size in zip(self.blocks, self.sizes))

    def has(self, pol):
        return self.sizes[pol] > 0


class Symbol:
    def __init__(self, number, cycle, position, blanks, orders, busy):
        self.number = number
        self.cycle = cycle
        self.position = position
        self.blanks = blanks
        self.orders = orders
        self.busy = busy
        self.beats = None
        self.filler = None
        self.sent = ["missing", "missing"]
        self.take = None
        self.waiting = 0
        self.expected_blanks = None


class Run:
    """What the units took and sent, read back from the logs."""

    def __init__(self, folder):
        byte_rows = read_rows(folder / "bytes.txt")
        events = [line.split() for line in (folder / "events.txt").read_text().splitlines() if line.strip()]
        beats = np.array(read_rows(folder / "beats.txt"), dtype=np.int64).reshape(-1, 8)

        self.pairs = []
        self.first_errors = 0
        for cycle, first, value, index, block, size_a, size_b in byte_rows:
            if index == len(self.pairs):
                self.pairs.append(Pair(index, (size_a, size_b)))
            pair = self.pairs[index]
            self.first_errors += first != (sum(map(len, pair.blocks)) == 0)
            pair.blocks[block].append(value)
            if pair.complete():
                pair.done = cycle
        self.complete = [pair for pair in self.pairs if pair.complete()]

        self.symbols = []
        self.announcements = []
        self.discards = []
        self.framing = 0
        for fields in events:
            cycle, kind, values = int(fields[0]), fields[1], [int(x) for x in fields[2:]]
            if kind == "start":
                position, blank_a, blank_b, order_a, order_b, busy = values
                self.symbols.append(Symbol(len(self.symbols), cycle, position, (blank_a, blank_b),
                                           (order_a, order_b), busy))
            elif kind == "next":
                self.announcements.append((cycle, values[0]))
            elif kind == "discard":
                self.discards.append(cycle)
            elif kind == "framing":
                self.framing += 1

        firsts = np.flatnonzero(beats[:, 1] == 1)
        self.groups = np.split(beats, firsts)[1:] if len(firsts) else []

    def decode(self):
        keys = {}
        for pair in self.complete:
            for pol in range(2):
                if pair.has(pol):
                    order = pair.sizes[pol] // 50
                    labels = tc.bytes_to_labels(np.array(pair.blocks[pol], dtype=np.uint8), order)
                    level_i, level_q = wf.qam_levels(labels, order)
                    keys[block_key(tc.level_word(level_i, order), tc.level_word(level_q, order))] = (pair.index, pol)

        slots = data_slots()
        broken = []
        for symbol, group in zip(self.symbols, self.groups):
            if len(group) != wf.FFT_SIZE or np.any(np.diff(group[:, 0]) != 2) or group[0, 0] > symbol.cycle + 8:
                broken.append(symbol.number)
                continue
            symbol.beats = group
            symbol.filler = int(group[0, 3])
            for pol in range(2):
                picked = slots[pol, symbol.number % CYCLE]
                words_i = group[picked, 4 + 2 * pol]
                words_q = group[picked, 5 + 2 * pol]
                if not words_i.any() and not words_q.any():
                    symbol.sent[pol] = "zero"
                else:
                    symbol.sent[pol] = keys.get(block_key(words_i, words_q), "other")
        broken += [symbol.number for symbol in self.symbols[len(self.groups):]]
        return broken

    def expect(self):
        """Pairs leave in the order taken, one at each symbol start unless both polarizations are blanked
        or no pair is complete. The blanking of a symbol is the blank_next seen at the start of the last
        symbol of the pilot cycle before it."""
        done = [pair.done for pair in self.complete]
        taken = 0
        for symbol in self.symbols:
            symbol.waiting = int(np.searchsorted(done, symbol.cycle, side="right")) - taken
            if symbol.blanks != (1, 1) and symbol.waiting > 0:
                symbol.take = self.complete[taken]
                taken += 1

        value = 0
        blanks = (0, 0)
        announced = iter(self.announcements + [(math.inf, 0)])
        upcoming = next(announced)
        for symbol in self.symbols:
            symbol.expected_blanks = blanks
            while upcoming[0] <= symbol.cycle:
                value = upcoming[1]
                upcoming = next(announced)
            if symbol.number % CYCLE == LAST_POSITION:
                blanks = (value & 1, value >> 1)

    def changes(self):
        """Every announced change with the boundary where it lands."""
        found = []
        before = 0
        for cycle, value in self.announcements:
            later = [s for s in self.symbols if s.cycle >= cycle and s.number % CYCLE == LAST_POSITION]
            if not later or later[0].number + 1 >= len(self.symbols):
                continue
            last = later[0]
            after = next(s for s in self.symbols if s.cycle >= cycle)
            previous = self.symbols[after.number - 1] if after.number else None
            period = after.cycle - previous.cycle if previous else SYMBOL_CYCLES
            distance = last.number - after.number + (after.cycle - cycle) / period
            # pairs steered at the old blanking, which the companion completed before the change
            done = sum(pair.done <= last.cycle for pair in self.complete)
            waiting = done - sum(s.take is not None for s in self.symbols[:last.number + 1])
            found.append({"kind": KINDS.get((before, value), f"{before} to {value}"), "cycle": cycle,
                          "distance": distance, "first": self.symbols[last.number + 1], "waiting": waiting,
                          "announced": after.number, "starting": value & ~before})
            before = value
        return found

    def wanted(self, symbol, pol):
        if symbol.blanks[pol]:
            return "zero"
        if symbol.take is None:
            return "other"
        return (symbol.take.index, pol) if symbol.take.has(pol) else "zero"


def named(content):
    if isinstance(content, tuple):
        return f"pair {content[0]} {'AB'[content[1]]} block"
    return content if content in ("zero", "missing") else "words of no block"


def case_of(changes, symbol):
    label = "start-up"
    for change in changes:
        if change["cycle"] <= symbol.cycle:
            label = f"{change['kind']} ({change['distance']:.1f} symbols)"
    return label


def check(report, prefix, run):
    symbols = run.symbols
    changes = run.changes()

    # survivor blocks
    wrong = []
    totals = []
    for pol in range(2):
        sent = [s.sent[pol] for s in symbols if isinstance(s.sent[pol], tuple)]
        wanted = [(s.take.index, pol) for s in symbols if s.take and s.take.has(pol) and not s.blanks[pol]]
        for symbol in symbols:
            if not symbol.blanks[pol] and symbol.sent[pol] != run.wanted(symbol, pol):
                wrong.append(f"symbol {symbol.number} (cycle {symbol.cycle}, position {symbol.number % CYCLE}, "
                             f"{case_of(changes, symbol)}) sends {named(symbol.sent[pol])} on {'AB'[pol]} where "
                             f"{named(run.wanted(symbol, pol))} is due")
        if sent != wanted:
            count = next((n for n, (a, b) in enumerate(zip(sent, wanted)) if a != b), min(len(sent), len(wanted)))
            wrong.append(f"{'AB'[pol]} stream differs from block {count} on, {len(sent)} blocks sent and "
                         f"{len(wanted)} due")
        totals.append(f"{len(sent)} {'AB'[pol]} blocks")

    # the same by case, for each polarization sent after the boundary
    cases = []
    for number, change in enumerate(changes):
        ending = changes[number + 1]["announced"] if number + 1 < len(changes) else len(symbols)
        window = symbols[change["announced"]:ending]
        for pol in range(2):
            if change["first"].expected_blanks[pol]:
                continue
            sent = [s.sent[pol] for s in window if isinstance(s.sent[pol], tuple)]
            wanted = [(s.take.index, pol) for s in window if s.take and s.take.has(pol) and not s.blanks[pol]]
            cases.append(f"{change['kind']} {'AB'[pol]} {len(set(wanted) & set(sent))} of {len(wanted)}")
    left = len(run.complete) - sum(s.take is not None for s in symbols)
    report.result(f"{prefix}/survivor_blocks", not wrong and len(symbols) > 0,
                  f"{' and '.join(totals)} sent in the order taken, each once, {left} pairs waiting at the end; "
                  f"blocks sent as due by case: {', '.join(cases)}"
                  if not wrong else f"{len(wrong)} faults, first: {wrong[0]}; blocks sent as due by case: "
                  f"{', '.join(cases)}")

    # blocks read and not sent
    skipped = {(s.take.index, pol) for s in symbols for pol in range(2)
               if s.take and s.take.has(pol) and s.blanks[pol]}
    taken = {(s.take.index, pol) for s in symbols for pol in range(2) if s.take and s.take.has(pol)}
    sent = {s.sent[pol] for s in symbols for pol in range(2) if isinstance(s.sent[pol], tuple)}
    lost = taken - sent
    pulses = sorted(s.cycle + 1 for s in symbols if s.take and any(s.take.has(p) and s.blanks[p] for p in range(2)))
    lines = []
    for change in changes:
        first = change["first"]
        ending = next((c["first"].number for c in changes if c["first"].number > first.number), len(run.symbols))
        dropped = sum(1 for s in symbols[first.number:ending] for pol in range(2)
                      if s.take and s.take.has(pol) and s.blanks[pol])
        lines.append(f"{change['kind']}: {change['waiting']} waiting, {dropped} read and not sent")
    ok = lost == skipped and not (skipped & sent) and run.discards == pulses and len(symbols) > 0
    detail = "; ".join(lines)
    if not ok:
        extra = sorted(lost - skipped)
        first = ", ".join(named(block) for block in extra[:3]) or "none"
        detail = (f"{len(lost)} blocks taken and not sent, {len(skipped)} due to be read and not sent, "
                  f"{len(extra)} lost otherwise (first {first}), {len(run.discards)} order_discard pulses "
                  f"against {len(pulses)}; " + detail)
    report.result(f"{prefix}/blanked_blocks", ok, detail)

    # landing of the blanking
    wrong = []
    zeroed = 0
    for symbol in symbols:
        position = symbol.number % CYCLE
        mapped = int(symbol.beats[0, 2]) if symbol.beats is not None else position
        if symbol.position != position or mapped != position:
            wrong.append(f"symbol {symbol.number} has position {symbol.position}, map {mapped}")
        if symbol.blanks != symbol.expected_blanks:
            wrong.append(f"symbol {symbol.number} (cycle {symbol.cycle}) has blanking {symbol.blanks} in force "
                         f"where {symbol.expected_blanks} was announced")
        for pol in range(2):
            if symbol.expected_blanks[pol]:
                zeroed += 1
                if symbol.sent[pol] != "zero":
                    wrong.append(f"symbol {symbol.number} (cycle {symbol.cycle}, position {position}, "
                                 f"{case_of(changes, symbol)}) has {'AB'[pol]} data bins in use while blanked")
    ahead = 0
    for change in changes:
        for symbol in symbols[change["announced"]:change["first"].number]:
            for pol in range(2):
                if change["starting"] >> pol & 1:
                    ahead += 1
                    if symbol.sent[pol] == "zero":
                        wrong.append(f"symbol {symbol.number} (cycle {symbol.cycle}, position "
                                     f"{symbol.number % CYCLE}, {change['kind']}) has {'AB'[pol]} data bins at "
                                     f"zero before the boundary")
    report.result(f"{prefix}/blanking_lands", not wrong and zeroed > 0 and ahead > 0,
                  f"{len(changes)} changes landed at position 0 as announced, {zeroed} data-bin sets of a blanked "
                  f"polarization all zero, {ahead} of a polarization about to be blanked all in use"
                  if not wrong else f"{len(wrong)} faults, first: {wrong[0]}")

    # filler symbols
    fillers = [s for s in symbols if s.filler]
    early = [s for s in fillers if s.waiting > 0 and s.blanks != (1, 1)]
    coded = [s for s in fillers if any(isinstance(sent, tuple) for sent in s.sent)]
    report.result(f"{prefix}/no_filler_while_waiting", not early and not coded and len(symbols) > 0,
                  f"{len(fillers)} filler symbols, none while a pair waited or with coded bytes"
                  if not early and not coded else
                  f"{len(early)} fillers while pairs waited (first symbol {early[0].number if early else '-'}, "
                  f"cycle {early[0].cycle if early else '-'}, {early[0].waiting if early else 0} pairs, "
                  f"{case_of(changes, early[0]) if early else '-'}), {len(coded)} fillers with coded bytes")
    return changes


def check_coverage(report, prefix, run, changes, plan, broken):
    kinds = {change["kind"] for change in changes}
    reached = {name for name, low, high in DISTANCES
               if any(low <= change["distance"] < high for change in changes)}
    most = max((change["waiting"] for change in changes), default=0)
    starts = [symbol.cycle for symbol in run.symbols]
    busy = sum(symbol.busy for symbol in run.symbols)
    both = sum(symbol.blanks == (1, 1) for symbol in run.symbols)
    fillers = sum(bool(symbol.filler) for symbol in run.symbols)
    orders = sorted({symbol.orders for symbol in run.symbols if symbol.take})
    ragged = sum(not pair.complete() for pair in run.pairs[:-1])
    ok = (set(WANTED_KINDS) <= kinds and len(reached) == len(DISTANCES) and most >= 8 and starts == plan.starts
          and busy == 0 and not broken and run.framing == 0 and run.first_errors == 0 and ragged == 0
          and fillers > 0 and both > 0)
    listing = ", ".join(f"{c['kind']} {c['distance']:.1f} symbols ahead with {c['waiting']} pairs waiting"
                        for c in changes)
    report.result(f"{prefix}/coverage", ok,
                  f"{len(run.symbols)} symbols, {len(run.complete)} pairs, orders {orders}, {fillers} filler, "
                  f"{both} with both blanked, most pairs waiting at a boundary {most}; {listing}; "
                  f"missing kinds {sorted(set(WANTED_KINDS) - kinds)}, distances {sorted(reached)}, "
                  f"{len(starts)} of {len(plan.starts)} starts as planned "
                  f"({'same' if starts == plan.starts else 'different'}), {busy} while map_busy, "
                  f"{len(broken)} symbols without 512 beats, {run.framing} framing errors, "
                  f"{ragged} pairs offered in part")


def run(report, build, quick, simulator, rtl):
    plan = Plan(quick)
    folder = Path(build).resolve() / simulator
    folder.mkdir(parents=True, exist_ok=True)
    paths = {name: folder / f"{name}.txt" for name in ("stimulus", "bytes", "beats", "events")}
    plan.write(paths["stimulus"])
    rtl = Path(rtl).resolve()
    sources = [sim.ROOT / "rtl" / "common" / "xpic_pkg.sv", rtl / "tx_service.sv", rtl / "tx_levels_rom.sv",
               rtl / "tx_intake.sv", rtl / "tx_symbol.sv", HERE / "tx_blanking_tb.sv"]
    prefix = f"{NAME}/{simulator}"
    try:
        if simulator == "verilator":
            image = sim.build_verilator("tx_blanking_tb", sources, folder)
        else:
            image = sim.build_icarus("tx_blanking_tb", sources, folder)
        _, text = sim.simulate(image, folder, [f"{name}={path}" for name, path in paths.items()], timeout=900)
    except (sim.SimError, OSError) as error:
        report.fail(f"{prefix}/simulation", str(error))
        return

    summary = [line for line in text.splitlines() if line.startswith("tx_blanking_tb:")]
    if len(summary) != 1:
        report.fail(f"{prefix}/summary", "no summary line")
        return
    fields = summary[0].replace(",", "").split()
    cycles, unknown = int(fields[1]), int(fields[3])
    report.result(f"{prefix}/known_outputs", unknown == 0 and cycles == plan.cycles,
                  f"{unknown} cycles with unknown outputs in {cycles} of {plan.cycles} cycles")

    try:
        taken = Run(folder)
        broken = taken.decode()
        taken.expect()
    except (OSError, ValueError, IndexError) as error:
        report.fail(f"{prefix}/outputs", str(error))
        return
    changes = check(report, prefix, taken)
    check_coverage(report, prefix, taken, changes, plan, broken)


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
