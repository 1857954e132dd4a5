"""Readers of the loopback testbench's logs, and the matching of soft symbols with what was sent."""
from pathlib import Path

import numpy as np

from xpic import waveform as wf

SYMBOL_NS = wf.SYMBOL_PERIOD * 1e9

# a stream symbol is recognized as a sent symbol when this share of its decided LLRs agrees with it
RECOGNIZED = 0.8

# sent symbols and offered blocks are searched this far before a soft symbol
SEARCH_NS = 4_000_000


class LogError(Exception):
    pass


def table(path, width, convert=int):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != width:
            raise LogError(f"{Path(path).name} line {number} has {len(fields)} fields, {width} expected")
        rows.append(fields)
    return rows


def read_sim_log(path):
    log = {"polls": [], "events": [], "counters": [], "framing": [], "channel": None, "dac": None, "sink": None,
           "source": None, "done": None, "timeout": None, "errors": []}
    for line in Path(path).read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "POLL":
                status, in_force, schedule = (int(value, 16) for value in fields[3:6])
                log["polls"].append({"t": int(fields[1]), "status": status, "in_force": in_force,
                                     "schedule": schedule, "shift": (int(fields[7]), int(fields[8]))})
            elif kind == "EVENT":
                log["events"].append({"t": int(fields[1]), "name": fields[2], "args": fields[3:]})
            elif kind == "COUNTERS":
                log["counters"].append({"t": int(fields[1]), "name": fields[2],
                                        "values": [int(value) for value in fields[3:]]})
            elif kind == "FRAMING":
                log["framing"].append((int(fields[1]), int(fields[2])))
            elif kind == "CHANNEL":
                values = [int(value) for value in fields[2:]]
                log["channel"] = values if log["channel"] is None else [a + b for a, b in zip(log["channel"], values)]
            elif kind in ("DAC", "SINK", "SOURCE"):
                log[kind.lower()] = [int(value) for value in fields[1:]]
            elif kind == "DONE":
                log["done"] = int(fields[1])
            elif kind == "TIMEOUT":
                log["timeout"] = int(fields[1])
            elif kind.startswith("%Error") or kind.startswith("%Fatal"):
                log["errors"].append(line.strip())
        except (ValueError, IndexError):
            raise LogError(f"unparsed line in {path}: {line[:100]}")
    return log


def read_soft(path):
    """Stream symbols of the soft-symbol bus with the time of each first word and its header."""
    symbols = []
    problems = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            raise LogError(f"soft.txt line {number} unparsed")
        if fields[0] != "-":
            current = {"t": int(fields[0]), "words": []}
            symbols.append(current)
        elif current is None:
            problems.append("soft words before the first ss_first")
            continue
        current["words"].append(int(fields[1], 16))
    if symbols and len(symbols[-1]["words"]) != wf.DATA_BINS:
        symbols.pop()
    for number, symbol in enumerate(symbols):
        symbol["number"] = number
        words = np.array(symbol["words"], dtype=np.int64)
        if len(words) != wf.DATA_BINS:
            problems.append(f"stream symbol at {symbol['t']} ns has {len(words)} words")
        header = 0
        for word in words[:4]:
            header = header << 2 | int(word >> 30)
        symbol.update(words=words, stream=header >> 7 & 1, erased=header >> 6 & 1, order=header >> 2 & 15,
                      lsb=header & 3)
    return symbols, problems


def llrs(symbol):
    """Signed LLRs of every label bit, one row a data bin."""
    order = symbol["order"]
    values = (symbol["words"][:, None] >> (3 * np.arange(order))) & 7
    return np.where(values > 3, values - 8, values)


def pair_up(symbols):
    pairs = []
    problems = []
    index = 0
    while index < len(symbols) - 1:
        first, second = symbols[index], symbols[index + 1]
        if first["stream"] == 0 and second["stream"] == 1:
            pairs.append({0: first, 1: second, "t": first["t"]})
            index += 2
        else:
            problems.append(f"stream symbol at {first['t']} ns not followed by its other stream")
            index += 1
    return pairs, problems


def read_sent(tx_path, taken_path):
    """Transmitted symbols from the symbol starts and the bytes each polarization read from its FIFO, in order. A
    data symbol takes 50 x order bytes of every polarization that it is not sent blanked on, which besides the
    blanking in force leaves out a polarization without a block in the pair taken."""
    starts = [[int(value) for value in row] for row in table(tx_path, 13)]
    taken = [[], []]
    for row in table(taken_path, 3):
        taken[int(row[1])].append(int(row[2], 16))
    taken = [np.array(values, dtype=np.uint8) for values in taken]
    used = [0, 0]
    sent = []
    problems = []
    for t, count, filler, order_a, order_b, _, _, shift_a, shift_b, _, _, sent_a, sent_b in starts:
        orders, blanks = (order_a, order_b), (sent_a, sent_b)
        bits = [None, None]
        if not filler:
            for p in range(2):
                if blanks[p]:
                    continue
                length = 50 * orders[p]
                if used[p] + length <= len(taken[p]):
                    bits[p] = np.unpackbits(taken[p][used[p]:used[p] + length])
                used[p] += length
        sent.append({"t": t, "count": count, "filler": filler, "orders": orders, "blanks": blanks,
                     "shift": (shift_a, shift_b), "bits": bits})
    for p in range(2):
        if used[p] < len(taken[p]):
            problems.append(f"{len(taken[p]) - used[p]} bytes of polarization {'AB'[p]} read beyond the data symbols")
    return sent, problems


def read_offered(path):
    """Blocks that the companion offered, cut at every first-byte mark and change of polarization."""
    blocks = []
    offered = []
    for t, first, pol, value in table(path, 4):
        t, first, pol = int(t), int(first), int(pol)
        offered.append((t, pol))
        if first or not blocks or blocks[-1]["pol"] != pol:
            blocks.append({"index": len(blocks), "t": t, "pol": pol, "data": bytearray()})
        blocks[-1]["data"].append(int(value, 16))
    return [block for block in blocks if len(block["data"]) % 50 == 0], offered


class Candidates:
    """Bit rows of one polarization and order, searched by time."""

    def __init__(self, entries):
        self.times = np.array([entry[0] for entry in entries], dtype=np.int64)
        self.keys = [entry[1] for entry in entries]
        self.rows = np.array([1.0 - 2.0 * entry[2] for entry in entries], dtype=np.float32) if entries else None

    def best(self, t, signs):
        if self.rows is None:
            return None
        low, high = np.searchsorted(self.times, [t - SEARCH_NS, t])
        if high <= low:
            return None
        scores = self.rows[low:high] @ signs
        pick = int(np.argmax(scores))
        return low + pick, float(scores[pick])


class Run:
    def __init__(self, folder):
        folder = Path(folder)
        self.log = read_sim_log(folder / "sim.log")
        symbols, self.soft_problems = read_soft(folder / "logs" / "soft.txt")
        self.pairs, problems = pair_up(symbols)
        self.soft_problems += problems
        self.sent, self.sent_problems = read_sent(folder / "logs" / "tx.txt", folder / "logs" / "taken.txt")
        self.offered, self.offered_bytes = read_offered(folder / "logs" / "offered.txt")
        self.sent_candidates = {}
        self.data_index = [{}, {}]
        for p in range(2):
            entries = {}
            for entry in self.sent:
                if entry["bits"][p] is not None:
                    self.data_index[p][entry["count"], entry["t"]] = len(self.data_index[p])
                    entries.setdefault(entry["orders"][p], []).append((entry["t"], entry, entry["bits"][p]))
            for order, rows in entries.items():
                self.sent_candidates[p, order] = Candidates(rows)
        self.offered_candidates = {}
        for block in self.offered:
            order = len(block["data"]) // 50
            self.offered_candidates.setdefault(order, []).append(
                (block["t"], block, np.unpackbits(np.frombuffer(bytes(block["data"]), dtype=np.uint8))))
        self.offered_candidates = {order: Candidates(rows) for order, rows in self.offered_candidates.items()}
        self.cache = {}

    def event(self, name):
        found = [entry for entry in self.log["events"] if entry["name"] == name]
        return found[0] if found else None

    def mode_ns(self):
        mode = self.event("mode_2x2")
        return mode["t"] if mode and mode["args"][0] == "1" else None

    def restart_ns(self):
        start = self.event("adc_start")
        return start["t"] if start else None

    def judge(self, symbol, candidates, key_name):
        if symbol["order"] not in wf.ORDERS or symbol["erased"]:
            return None
        values = llrs(symbol).ravel()
        decided = np.count_nonzero(values)
        if decided == 0 or candidates is None:
            return None
        signs = np.sign(values).astype(np.float32)
        best = candidates.best(symbol["t"], signs)
        if best is None:
            return None
        index, score = best
        agree = (decided + score) / 2
        if agree < RECOGNIZED * decided:
            return None
        wrong = int(round(decided - agree))
        zeros = int(values.size - decided)
        return {key_name: candidates.keys[index], "wrong": wrong, "zeros": zeros, "right": wrong == 0 and zeros == 0}

    def match(self, symbol):
        """The sent symbol of the stream's polarization that a soft symbol carries, with its wrong and zero LLRs."""
        key = ("sent", id(symbol))
        if key not in self.cache:
            found = self.judge(symbol, self.sent_candidates.get((symbol["stream"], symbol["order"])), "sent")
            if found is not None:
                sent = found["sent"]
                found["count"] = sent["count"]
                found["index"] = self.data_index[symbol["stream"]][sent["count"], sent["t"]]
            self.cache[key] = found
        return self.cache[key]

    def match_offered(self, symbol):
        """The offered block, of either polarization, that a soft symbol carries."""
        key = ("offered", id(symbol))
        if key not in self.cache:
            self.cache[key] = self.judge(symbol, self.offered_candidates.get(symbol["order"]), "block")
        return self.cache[key]

    def sequence(self, pol, found):
        """Sent data symbols skipped and repeated between consecutive recognized soft symbols, and the soft
        symbols not recognized."""
        lost = repeated = unknown = 0
        previous = None
        for entry in found:
            if entry is None:
                unknown += 1
                continue
            if previous is not None:
                step = entry["index"] - previous
                if step > 1:
                    lost += step - 1
                elif step <= 0:
                    repeated += 1
            previous = entry["index"]
        return lost, repeated, unknown

    def loss(self):
        """The ADC stop, the survivor and the first soft-symbol pair whose lost stream is not a right 2x2 one."""
        stop = self.event("adc_stop")
        if stop is None:
            return None
        lost = int(stop["args"][0])
        for index, pair in enumerate(self.pairs):
            if pair["t"] <= stop["t"]:
                continue
            found = self.match(pair[lost])
            if pair[lost]["erased"] or found is None or not found["right"]:
                return {"stop": stop["t"], "survivor": 1 - lost, "first": index}
        return None

    def right_from(self):
        """Time of the first pair from which every pair up to the ADC stop is right."""
        stop = self.event("adc_stop")
        end = stop["t"] if stop else None
        first = None
        for pair in self.pairs:
            if end is not None and pair["t"] > end:
                break
            if all(self.match(pair[t]) is not None and self.match(pair[t])["right"] for t in range(2)):
                first = pair["t"] if first is None else first
            else:
                first = None
        return first

    def shift_loads(self):
        loads = []
        last = (0, 0)
        for entry in self.sent:
            if entry["shift"] != last:
                loads.append((entry["t"], entry["shift"][0] - last[0], entry["shift"][1] - last[1]))
                last = entry["shift"]
        return loads

    def first_shift_ns(self):
        loads = self.shift_loads()
        return loads[0][0] if loads else None

    def blanked_b(self, begin, end):
        inside = [entry for entry in self.sent if begin <= entry["t"] < end]
        return bool(inside) and all(entry["blanks"][1] for entry in inside)

    def register_blank_b(self, begin, end):
        inside = [poll for poll in self.log["polls"] if begin <= poll["t"] < end]
        return bool(inside) and all(poll["in_force"] >> 17 & 1 for poll in inside)
