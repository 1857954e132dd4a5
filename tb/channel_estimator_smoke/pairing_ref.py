import numpy as np

USED_BINS = 432
PERIOD = 1440


class Stream:
    """Per-cycle fd_* lines of one polarization from a list of symbols."""

    def __init__(self, cycles):
        self.lines = [(0, 0, 0, 0, 0, 0, 0, 0, 0, 0)] * cycles
        self.symbols = []

    def put(self, start, symbol, position, ok=1, locked=1, slip=0, bins=USED_BINS, rng=None, spacing=None):
        """Without a spacing the bins come as symbol_sync sends them, 216 in consecutive cycles, one idle
        cycle and 216 more."""
        values = rng.integers(-32768, 32768, (bins, 2))
        cycle = start
        for u in range(bins):
            first = 1 if u == 0 else 0
            self.lines[cycle] = (1, first, u, int(values[u, 0]), int(values[u, 1]), symbol & 0xFFFF, ok, slip,
                                 position, locked)
            if spacing is None:
                cycle += 2 if u == USED_BINS // 2 - 1 else 1
            else:
                cycle += spacing[u % 2]
        self.symbols.append({"start": start, "symbol": symbol & 0xFFFF, "position": position, "ok": ok,
                             "locked": locked, "slip": slip, "values": values, "complete": bins == USED_BINS})
        return cycle


def reference(lines_a, lines_b, join, ready, reset, deadline, holdoff, join_symbols, min_spacing, hold_limit):
    """Records, bins and events in the order and at the cycles the rules give them.
    Cycle n is the cycle in which stimulus line n is presented. A reset in cycle n clears
    every register at the end of the cycle, so nothing registered in it is seen."""
    cycles = len(lines_a)
    streams = [lines_a, lines_b]

    def cleared():
        return ([[False, False], [False, False]], [False, False], [0, 0], [0, 0], [0, 0], [None, None],
                [None, None], False, False, 0, min_spacing, [None, None], 0, False, False, 0, None, False, None)

    (busy, writing, slot, expected, ok, header, done, active, closed, timer, since_close, pending, run,
     anchor_b, reading, next_bin, read, valid, out_bin) = cleared()
    store = [[dict(), dict()], [dict(), dict()]]
    current = [dict(), dict()]
    records, bins, events = [], [], []

    for c in range(cycles + 3000):
        registered = (len(records), len(events))
        line = [s[c] if c < cycles else (0,) * 10 for s in streams]
        join_now = join[c] if c < cycles else join[-1]
        ready_now = ready[c] if c < cycles else 1
        arrivals = done
        releases = [[False, False], [False, False]]

        # window
        collecting = active and not closed
        open_now = any(a is not None for a in arrivals) and not active
        close_now = active and not closed and timer >= deadline and (since_close == min_spacing or timer >= hold_limit)
        if close_now and since_close != min_spacing:
            events.append(("crowded", c))
        take = [a is not None and (open_now or (collecting and not close_now and pending[r] is None))
                for r, a in enumerate(arrivals)]
        drop = [a is not None and not take[r] for r, a in enumerate(arrivals)]
        for r in range(2):
            if drop[r]:
                releases[r][arrivals[r]["slot"]] = True
                events.append(("late", c, r))

        reader_busy = reading or valid
        if close_now:
            usable = [p is not None and p["ok"] and p["locked"] for p in pending]
            paired = usable[0] and usable[1] and pending[0]["position"] == pending[1]["position"]
            mismatch = usable[0] and usable[1] and not paired
            has = [usable[0] and not (mismatch and anchor_b), usable[1] and not (mismatch and not anchor_b)]
            run_next = 0 if not paired else min(run + 1, join_symbols)
            joined = paired and run_next == join_symbols and join_now
            for r in range(2):
                if pending[r] is not None and (not has[r] or reader_busy):
                    releases[r][pending[r]["slot"]] = True
            new_run, new_anchor = run_next, (has[1] if has[0] != has[1] else anchor_b)
            if reader_busy:
                events.append(("skipped", c))
                start_read = None
            else:
                position = pending[0]["position"] if has[0] else pending[1]["position"] if has[1] else None
                records.append((c, int(has[0]), int(has[1]), int(joined), position,
                                pending[0]["symbol"] if has[0] else None,
                                pending[1]["symbol"] if has[1] else None))
                start_read = {"slots": [pending[r]["slot"] if pending[r] else 0 for r in range(2)], "has": has}

        # reader
        accepted = valid and ready_now
        fire = reading and (not valid or ready_now)
        if accepted:
            values = []
            for r in range(2):
                if read["has"][r]:
                    values += list(store[r][read["slots"][r]][out_bin])
                else:
                    values += [0, 0]
            bins.append((c, out_bin, *values))
            if out_bin == USED_BINS - 1:
                for r in range(2):
                    if read["has"][r]:
                        releases[r][read["slots"][r]] = True

        # intake
        new_done = [None, None]
        for r in range(2):
            v, first, u, i, q, symbol, fd_ok, slip, position, locked = line[r]
            if not v:
                continue
            if first:
                free = 1 if busy[r][0] else 0
                accept = u == 0 and not (busy[r][0] and busy[r][1])
                if busy[r][0] and busy[r][1]:
                    events.append(("overrun", c, r))
                if writing[r]:
                    events.append(("broken", c, r))
                if accept:
                    slot[r] = free
                    current[r] = {0: (i, q)}
                    ok[r] = fd_ok
                    header[r] = (symbol, slip)
                    writing[r] = True
                    expected[r] = 1
                else:
                    writing[r] = False
            elif writing[r]:
                if u == expected[r]:
                    current[r][u] = (i, q)
                    ok[r] = ok[r] and fd_ok
                    expected[r] += 1
                    if u == USED_BINS - 1:
                        writing[r] = False
                        store[r][slot[r]] = current[r]
                        new_done[r] = {"slot": slot[r], "symbol": header[r][0], "ok": bool(ok[r]),
                                       "slip": header[r][1], "position": position, "locked": bool(locked)}
                else:
                    writing[r] = False
                    events.append(("broken", c, r))

        # registered updates
        for r in range(2):
            for s in range(2):
                if new_done[r] is not None and new_done[r]["slot"] == s:
                    busy[r][s] = True
                elif releases[r][s]:
                    busy[r][s] = False
        if open_now:
            active, closed, timer = True, False, 0
        elif active:
            if (closed or close_now) and timer >= holdoff - 1:
                active = False
            if timer != holdoff:
                timer += 1
            if close_now:
                closed = True
        since_close = 0 if close_now else min(since_close + 1, min_spacing)
        for r in range(2):
            if take[r]:
                pending[r] = arrivals[r]
            elif close_now:
                pending[r] = None
        if close_now:
            run, anchor_b = new_run, new_anchor
            if start_read is not None:
                reading, next_bin, read = True, 0, start_read
        if fire:
            valid = True
            out_bin = next_bin
            next_bin += 1
            if out_bin == USED_BINS - 1:
                reading = False
        elif ready_now:
            valid = False
        done = new_done
        if c < cycles and reset[c]:
            del records[registered[0]:]
            del events[registered[1]:]
            (busy, writing, slot, expected, ok, header, done, active, closed, timer, since_close, pending, run,
             anchor_b, reading, next_bin, read, valid, out_bin) = cleared()
    return records, bins, events
