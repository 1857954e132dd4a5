"""Readers of the two-end testbench's logs and the reconstruction of what each end sent."""
from pathlib import Path

import numpy as np

from xpic import decision_pass as dp
from xpic import transmit_chain as tc
from xpic import waveform as wf

SIDES = ("near", "far")
NCO_STEP_HZ = wf.NCO_STEP_HZ
SYMBOL_US = wf.SYMBOL_PERIOD * 1e6


class LogError(Exception):
    pass


def read_sim_log(path):
    """POLL, EVENT, WRITE, COUNTERS, CHANNEL and DAC lines of sim.log, and the DONE time."""
    log = {"polls": [[], []], "events": [], "writes": [], "counters": {}, "channel": {}, "dac": {}, "intake": {}, "done": None,
           "timeout": None, "errors": []}
    for line in Path(path).read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "POLL":
                t, side = int(fields[1]), int(fields[2])
                status, in_force, schedule = (int(value, 16) for value in fields[3:6])
                difference, shift_a, shift_b = (int(value) for value in fields[6:9])
                log["polls"][side].append({"t": t, "status": status, "in_force": in_force, "schedule": schedule,
                                           "difference": difference, "shift": (shift_a, shift_b)})
            elif kind == "EVENT":
                log["events"].append({"t": int(fields[1]), "name": fields[2], "args": fields[3:]})
            elif kind == "WRITE":
                log["writes"].append({"t": int(fields[1]), "side": int(fields[2]), "address": int(fields[3], 16),
                                      "value": int(fields[4], 16)})
            elif kind == "COUNTERS":
                log["counters"][int(fields[2])] = [int(value) for value in fields[3:]]
            elif kind == "CHANNEL":
                log["channel"][int(fields[1])] = [int(value) for value in fields[2:]]
            elif kind == "INTAKE":
                log["intake"][int(fields[1])] = [int(value) for value in fields[2:]]
            elif kind == "DAC":
                log["dac"][int(fields[1])] = [int(value) for value in fields[2:]]
            elif kind == "DONE":
                log["done"] = int(fields[1])
            elif kind == "TIMEOUT":
                log["timeout"] = int(fields[1])
            elif kind.startswith("%Error") or kind.startswith("%Fatal"):
                log["errors"].append(line.strip())
        except (ValueError, IndexError):
            raise LogError(f"unparsed line in {path}: {line[:100]}")
    return log


def event(log, name):
    found = [entry for entry in log["events"] if entry["name"] == name]
    return found[0] if found else None


def read_table(path, width):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != width:
            raise LogError(f"{Path(path).name} line {number} has {len(fields)} fields, {width} expected")
        rows.append([int(value) for value in fields])
    return rows


def read_records(path):
    keys = ("t", "symbol", "position", "order_a", "order_b", "blanked_a", "blanked_b", "erased_a", "erased_b",
            "filler", "gain_a_i", "gain_a_q", "gain_b_i", "gain_b_q", "mode_2x2")
    return [dict(zip(keys, row)) for row in read_table(path, len(keys))]


def read_tx(path):
    keys = ("t", "count", "filler", "order_a", "order_b", "blank_a", "blank_b", "shift_a", "shift_b", "waiting",
            "dropped", "sent_blank_a", "sent_blank_b")
    return [dict(zip(keys, row)) for row in read_table(path, len(keys))]


def read_pairs(path):
    keys = ("t", "order_a", "order_b", "blank_a", "blank_b")
    return [dict(zip(keys, row)) for row in read_table(path, len(keys))]


def read_bytes(path):
    """Bytes offered to the coded-bit bus, cut into pairs at each first-byte mark."""
    pairs = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise LogError(f"{Path(path).name} line {number} unparsed")
        first, value = int(fields[0]), int(fields[1], 16)
        if first or current is None:
            current = bytearray()
            pairs.append(current)
        current.append(value)
    return pairs


def read_soft(path):
    """Soft-symbol words of ss_sink, cut into stream symbols at ss_first, with the header of each."""
    symbols = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise LogError(f"{Path(path).name} line {number} unparsed")
        first, word = int(fields[0]), int(fields[1], 16)
        if first or not symbols:
            symbols.append([])
        symbols[-1].append(word)
    # the run can end inside the last symbol
    if symbols and len(symbols[-1]) != wf.DATA_BINS:
        symbols.pop()
    out = []
    for words in symbols:
        header = 0
        for word in words[:4]:
            header = header << 2 | (word >> 30)
        out.append({"words": np.array(words, dtype=np.int64), "stream": header >> 7 & 1, "erased": header >> 6 & 1,
                    "order": header >> 2 & 15, "lsb": header & 3})
    return out


def read_passes(path):
    """Rows of each captured record of one pass, by record symbol."""
    records = {}
    rows = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("rec "):
            symbol = int(line.split()[1])
            rows = []
            records[symbol] = rows
            continue
        if rows is None:
            raise LogError(f"{Path(path).name} line {number} before the first record")
        rows.append([int(value) for value in line.split()])
    return {symbol: np.array(rows, dtype=np.int64) for symbol, rows in records.items() if len(rows) == wf.USED_BINS}


class Sent:
    """What one end sent, symbol by symbol, from its symbol starts, its coded-byte pairs and the steering tags
    of each pair. The head pair is taken, discarded or kept as tc.pair_fate gives it, and the blanking each
    symbol was sent with is kept beside the blanking in force. The queue advances as the intake logged it, so
    a start that departs from the rule is listed in breaches and the symbols after it are still rebuilt.
    Filler labels come from the model's PRBS, which runs only on filler symbols."""

    def __init__(self, starts, pairs, tags):
        self.starts = starts
        self.by_count = {}
        self.discarded = 0
        self.skipped = [0, 0]
        self.fates = {}
        self.breaches = []
        self.problems = []
        if abs(len(pairs) - len(tags)) > 1:
            self.problems.append(f"{len(pairs)} byte pairs against {len(tags)} steering tags")
        self.queue = []
        for index, (data, tag) in enumerate(zip(pairs, tags)):
            orders = (tag["order_a"], tag["order_b"])
            blanks = (tag["blank_a"], tag["blank_b"])
            lengths = [0 if blanks[t] else 50 * orders[t] for t in range(2)]
            if len(data) != sum(lengths) and index < len(pairs) - 1:
                self.problems.append(f"pair at {tag['t']} ns has {len(data)} bytes, its tags give {sum(lengths)}")
            blocks = (bytes(data[:lengths[0]]), bytes(data[lengths[0]:sum(lengths)]))
            self.queue.append({"index": index, "t": tag["t"], "orders": orders, "blanks": blanks, "blocks": blocks})

        head = 0
        prbs = list(tc.FILLER_SEEDS)
        for start in starts:
            count = start["count"]
            orders = (start["order_a"], start["order_b"])
            in_force = (start["blank_a"], start["blank_b"])
            sent_blanks = in_force
            labels = [None, None]
            pair = self.queue[head] if start["waiting"] and head < len(self.queue) else None
            if start["waiting"] and pair is None:
                self.problems.append(f"symbol {count} saw a complete pair that was never offered")
            fate = tc.pair_fate(pair["orders"], pair["blanks"], orders, in_force) if pair else None

            if start["filler"]:
                for t in range(2):
                    labels[t], prbs[t] = tc.filler_labels(orders[t], prbs[t])
                if pair and start["dropped"]:
                    self.discarded += 1
                    self.fates[pair["index"]] = ("discarded", count)
                    head += 1
                    if fate is not None:
                        self.breaches.append((count, f"symbol {count} discarded pair {pair['index']}, which it "
                                                     f"should have sent"))
                elif pair and in_force != (1, 1):
                    self.breaches.append((count, f"symbol {count} was a filler while pair {pair['index']} waited"
                                                 + ("" if fate is not None else ", stale and not discarded")))
            elif in_force != (1, 1):
                if pair is None:
                    self.problems.append(f"data symbol {count} took no complete pair")
                else:
                    if fate is None:
                        self.breaches.append((count, f"symbol {count} sent pair {pair['index']}, whose orders "
                                                     f"are stale"))
                        sent_blanks = tuple(int(in_force[t] or pair["blanks"][t]) for t in range(2))
                    else:
                        sent_blanks = tuple(int(b) for b in fate[0])
                    skipped = [int(not pair["blanks"][t] and in_force[t]) for t in range(2)]
                    for t in range(2):
                        self.skipped[t] += skipped[t]
                        block = pair["blocks"][t]
                        if sent_blanks[t]:
                            continue
                        if len(block) != 50 * orders[t]:
                            self.problems.append(f"data symbol {count} takes a block of {len(block)} bytes")
                            continue
                        labels[t] = tc.bytes_to_labels(np.frombuffer(block, dtype=np.uint8), orders[t])
                    self.fates[pair["index"]] = ("sent", count, tuple(skipped))
                    head += 1

            logged = (start["sent_blank_a"], start["sent_blank_b"])
            if logged != sent_blanks:
                self.problems.append(f"symbol {count} was sent with blanking {logged}, rebuilt as {sent_blanks}")
            self.by_count[count] = dict(start, labels=labels, blanks=sent_blanks,
                                        pair=pair["index"] if pair and not start["filler"] else None)


def match_records(records, sent):
    """The transmitted symbol of each record, the latest start of the same pilot-cycle position before it."""
    by_position = {}
    for start in sent.starts:
        by_position.setdefault(start["count"] % wf.PILOT_CYCLE, []).append((start["t"], start["count"]))
    matched = []
    for record in records:
        candidates = [count for t, count in by_position.get(record["position"], []) if t < record["t"]]
        matched.append(candidates[-1] if candidates else None)
    return matched


def points(labels, order):
    return wf.qam_map(np.asarray(labels), order)


def record_stages(rows, gains):
    """Separation (pass 1 separated bins turned back by the record's transmit phases) and the equalized bins of
    each pass, as complex values at unit constellation energy."""
    phasor = (np.array(gains[0::2]) + 1j * np.array(gains[1::2])) / 2**dp.GAIN_FRAC
    first = rows[0]
    stages = [np.array([(first[:, 0] + 1j * first[:, 1]) * np.conj(phasor[0]),
                        (first[:, 2] + 1j * first[:, 3]) * np.conj(phasor[1])]) / 2**dp.S_FRAC]
    for capture in rows:
        stages.append(np.array([capture[:, 4] + 1j * capture[:, 5], capture[:, 6] + 1j * capture[:, 7]]) / 2**dp.S_FRAC)
    return stages


def llr_errors(words, bits, order):
    """LLRs of the wrong sign and LLRs of zero, against the sent bits."""
    llr = (words[:, None] >> (3 * np.arange(order))) & 7
    llr = np.where(llr > 3, llr - 8, llr)
    wrong = (llr > 0) & (bits.reshape(-1, order) == 1) | (llr < 0) & (bits.reshape(-1, order) == 0)
    return int(np.count_nonzero(wrong)), int(np.count_nonzero(llr == 0))


def frequency_residual(tx_offset_hz, shift):
    """Difference left between the two transmit polarizations of one end after its fine shifts."""
    return (tx_offset_hz[0] + shift[0] * NCO_STEP_HZ) - (tx_offset_hz[1] + shift[1] * NCO_STEP_HZ)


def orders_of(value):
    return {"rx": (value & 15, value >> 4 & 15), "tx": (value >> 8 & 15, value >> 12 & 15)}
