#!/usr/bin/env python3
import argparse
import dataclasses
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from xpic import if_channel as ic  # noqa: E402
from xpic import receive_chain as rc  # noqa: E402
from xpic import symbol_sync as ss  # noqa: E402

SPECIFIED = ss.SymbolSync
WINDOW_ERROR = 3.5
SETTLED = 0.5


class Logged(SPECIFIED):
    """The specified unit, keeping the metric row of every search period and every timing decision."""

    instances = []

    def __init__(self, pol):
        super().__init__(pol)
        Logged.instances.append(self)
        self.periods = []
        self.decisions = []
        self.row = []

    def search(self, ph, metric):
        if ph == ss.PERIOD_END + 1:
            self.row = []
        self.row.append(metric)
        super().search(ph, metric)
        if ph == ss.PERIOD_END and self.period_open:
            self.periods.append((self.sample, list(self.row), self.best_metric, self.best_phase, self.candidate,
                                 self.agree))

    def track(self, ph, metric, corr_re, corr_im):
        deciding = ph == 0 and self.seen == 2
        early = self.early
        super().track(ph, metric, corr_re, corr_im)
        if deciding:
            self.decisions.append((self.grid, metric - early, self.timing, self.rate, self.pending_slip, self.state))


class FirstSearch(Logged):
    """The earlier rule, which took the first sample with the period's largest metric as the candidate
    instead of the centre of its run."""

    def search(self, ph, metric):
        if ph == ss.PERIOD_END + 1:
            self.row = []
        self.row.append(metric)
        if ph == ss.PERIOD_END + 1:
            self.period_open, self.best_metric, self.best_phase = True, metric, ph
        elif self.period_open and metric > self.best_metric:
            self.best_metric, self.best_phase = metric, ph
        if ph == ss.PERIOD_END and self.period_open:
            if self.best_metric >= ss.ACQ_THRESHOLD:
                offset = int(ss.wrap_offset(self.best_phase - ss.PEAK_PHASE))
                if self.candidate_valid and abs(int(ss.wrap_offset(offset - self.candidate))) <= ss.ACQ_TOLERANCE:
                    self.agree += 1
                else:
                    self.agree = 1
                self.candidate, self.candidate_valid = offset, True
            else:
                self.agree, self.candidate_valid = 0, False
            if self.agree >= ss.ACQ_COUNT:
                self.retime = True
            self.periods.append((self.sample, list(self.row), self.best_metric, self.best_phase, self.candidate,
                                 self.agree))


SEARCHES = {"centre": Logged, "first": FirstSearch}


def run(channel, search, quiet=True):
    """Both polarizations with the chosen candidate rule. Returns the runs and their SymbolSync objects."""
    level = ss.QUIET_LEVEL
    Logged.instances = []
    rc.ss.SymbolSync = SEARCHES[search]
    if not quiet:
        ss.QUIET_LEVEL = 0
    try:
        runs = rc.run_chain(channel)
    finally:
        rc.ss.SymbolSync = SPECIFIED
        ss.QUIET_LEVEL = level
    return runs, Logged.instances


def offsets(channel, runs, r):
    alignments = [rc.align(channel, r, record, runs[r].lead_words) for record in runs[r].records]
    return [(alignment.symbol, alignment.offset) for alignment in alignments]


def summary(channel, runs, r):
    """First window offset and its symbol, the symbol from which every window sits within SETTLED of
    the backoff, and the number of windows outside the test's bound."""
    rows = offsets(channel, runs, r)
    if not rows:
        return None
    settled = None
    for index in range(len(rows)):
        if all(abs(offset + ss.BACKOFF) < SETTLED for _, offset in rows[index:]):
            settled = rows[index][0]
            break
    outside = sum(abs(offset + ss.BACKOFF) >= WINDOW_ERROR for _, offset in rows)
    return rows[0][1], rows[0][0], settled, outside, len(rows)


def retime_period(sync):
    """The last search period before the grid was moved, whose candidate moved it."""
    entered = next(sample for sample, state in sync.state_changes if state == ss.STATE_FREQ)
    return [period for period in sync.periods if period[0] < entered][-1]


def describe(channel, runs, syncs, search):
    for r in range(2):
        sync = syncs[r]
        result = summary(channel, runs, r)
        _, row, best, chosen, candidate, agree = retime_period(sync)
        index = (chosen - (ss.PERIOD_END + 1)) % ss.SYMBOL
        low, high = max(index - 8, 0), min(index + 9, len(row))
        marks = " ".join(f"[{row[i]}]" if i == index else str(row[i]) for i in range(low, high))
        print(f"{search} {'AB'[r]}: retime period metric {marks}, largest {best}, candidate {candidate}, "
              f"agreement {agree}")
        if result is None:
            print(f"{search} {'AB'[r]}: no window delivered")
            continue
        first, symbol, settled, outside, count = result
        print(f"{search} {'AB'[r]}: first window offset {first:.2f} at symbol {symbol}, within {SETTLED} of "
              f"-{ss.BACKOFF} from symbol {settled}, {outside} of {count} windows outside +-{WINDOW_ERROR}")
        print(f"{search} {'AB'[r]}: offsets " + " ".join(f"{offset:.0f}" for _, offset in offsets(channel, runs, r)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--search", choices=sorted(SEARCHES), default="centre",
                        help="candidate rule whose run on the test's link sets the exit status")
    parser.add_argument("--seeds", type=int, default=6)
    parser.add_argument("--symbols", type=int, default=40)
    args = parser.parse_args()

    # the clean link of test_windows_sit_in_the_prefix
    config = ic.IfChannelConfig(symbols=args.symbols, snr_db=None, phase_noise=())
    channel = ic.if_words(config)
    results = {}
    for search in ("centre", "first"):
        runs, syncs = run(channel, search)
        results[search] = runs
        describe(channel, runs, syncs, search)
        if search == "first":
            print("timing decisions of B after the retime: grid e timing rate slip state")
            for grid, error, timing, rate, slip, state in syncs[1].decisions[:40]:
                print(f"  {grid} {error} {timing} {rate} {slip} {state}")

    # the quiet-band rule left out
    runs, syncs = run(channel, "first", quiet=False)
    describe(channel, runs, syncs, "first, no quiet band")

    # ideal equalizer by the window offset of B
    ideal = rc.ideal_equalizer(channel, results["first"])
    by_offset = {}
    for symbol, db in zip(ideal.symbols, ideal.per_symbol_db):
        by_offset.setdefault(round(ideal.offsets[(1, symbol)]), []).append(db)
    for offset in sorted(by_offset):
        values = by_offset[offset]
        print(f"ideal equalizer on the symbols with B at {offset}: {np.mean(values):.2f} dB mean, "
              f"{np.min(values):.2f} dB worst, {len(values)} symbols")

    # the same settled windows of B moved early, which separates the window position from the loops
    runs = results["first"]
    settled = [record for record in runs[1].records
               if abs(rc.align(channel, 1, record, runs[1].lead_words).offset + ss.BACKOFF) < SETTLED]
    for shift in (0, 1, 2, 4, 8, 16):
        moved = []
        for record in settled:
            start = record.start - shift
            fd_i, fd_q, _ = ss.fft512(runs[1].bb_i[start:start + ss.N], runs[1].bb_q[start:start + ss.N])
            used = ss.used_positions()
            moved.append(dataclasses.replace(record, start=start, fd_i=fd_i[used], fd_q=fd_q[used]))
        ideal = rc.ideal_equalizer(channel, [runs[0], dataclasses.replace(runs[1], records=moved)])
        print(f"settled windows of B moved {shift} samples early: ideal equalizer {ideal.mer_db:.2f} dB over "
              f"{len(ideal.symbols)} symbols")

    # other seeds, with and without noise
    print("sweep: search snr seed polarization first_offset first_symbol settled_symbol outside windows")
    for snr_db in (None, 38.0):
        for seed in range(1, args.seeds + 1):
            sweep_channel = ic.if_words(ic.IfChannelConfig(symbols=args.symbols, snr_db=snr_db, phase_noise=(),
                                                           seed=seed))
            for search in ("first", "centre"):
                runs, _ = run(sweep_channel, search)
                for r in range(2):
                    result = summary(sweep_channel, runs, r)
                    if result is None:
                        print(f"{search} {snr_db} {seed} {'AB'[r]} none")
                        continue
                    first, symbol, settled, outside, count = result
                    print(f"{search} {snr_db} {seed} {'AB'[r]} {first:.2f} {symbol} {settled} {outside} {count}")

    finals = [summary(channel, results[args.search], r) for r in range(2)]
    if None in finals:
        print(f"search {args.search}: a polarization delivered no window on the test's link, missed")
        return 1
    outside = sum(result[3] for result in finals)
    verdict = "met" if outside == 0 else "missed"
    print(f"search {args.search}: {outside} windows outside +-{WINDOW_ERROR} of -{ss.BACKOFF} on the test's link, "
          f"{verdict}")
    return 0 if outside == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
