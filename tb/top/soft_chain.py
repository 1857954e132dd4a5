import importlib.util
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from xpic import decision_pass as dp  # noqa: E402
from xpic import receive_chain as rc  # noqa: E402
from xpic import soft_demapper as sd  # noqa: E402
from xpic import waveform as wf  # noqa: E402
from xpic.estimator_integer import IntegerEstimator  # noqa: E402

# the pairing reference of the estimator's smoke testbench, loaded by path because its folder has its own run.py
_spec = importlib.util.spec_from_file_location(
    "pairing_ref", Path(__file__).resolve().parents[1] / "channel_estimator_smoke" / "pairing_ref.py")
pairing_ref = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(pairing_ref)

DEADLINE = 360
HOLDOFF = 720
JOIN_SYMBOLS = 2
MIN_SPACING = 1439
HOLD_LIMIT = 540

STAGES = rc.PASS_STAGES
RESET_ORDER = 2


def read_records(path):
    """fd records of a vectors file, keyed by fd_symbol."""
    records = {}
    for line in Path(path).read_text().splitlines():
        symbol, u, i, q, ok, slip = (int(field) for field in line.split())
        if u == 0:
            records[symbol] = {"symbol": symbol, "ok": ok, "slip": slip, "i": [], "q": []}
        records[symbol]["i"].append(i)
        records[symbol]["q"].append(q)
    for record in records.values():
        record["i"] = np.array(record["i"], dtype=np.int64)
        record["q"] = np.array(record["q"], dtype=np.int64)
    return records


class ServiceFrames:
    """Frames of both polarizations from the DQPSK steps, and the orders in force.

    A frame is taken bit by bit from position 0 to 41 on consecutive symbols. A good frame puts in force, from
    the next symbol, its next order when its count is 1 and its own order otherwise. After a lost frame the
    count of the last good one runs on, and its next order takes effect when it reaches 1."""

    def __init__(self):
        self.bits = [[], []]
        self.order = [RESET_ORDER, RESET_ORDER]
        self.pending = [None, None]
        self.last_good = [None, None]
        self.frames = [0, 0]
        self.good = [0, 0]

    def in_force(self):
        for t in range(2):
            if self.pending[t] is not None:
                self.order[t] = self.pending[t]
                self.pending[t] = None
        return tuple(self.order)

    def take(self, seen, steps, position):
        for t in range(2):
            if not seen[t]:
                self.bits[t] = []
                continue
            bit = wf.dqpsk_dibit(steps[t])[0]
            if position == 0:
                self.bits[t] = [bit]
            elif len(self.bits[t]) == position:
                self.bits[t].append(bit)
            else:
                self.bits[t] = []
            if position == wf.PILOT_CYCLE - 1 and len(self.bits[t]) == wf.PILOT_CYCLE:
                self._frame(t, wf.parse_service_frame(self.bits[t]))

    def _frame(self, t, message):
        self.frames[t] += 1
        if message is not None:
            self.good[t] += 1
            self.last_good[t] = [message.next_order, message.countdown]
            self.pending[t] = message.next_order if message.countdown == 1 else message.order
        elif self.last_good[t] is not None and self.last_good[t][1] > 1:
            self.last_good[t][1] -= 1
            if self.last_good[t][1] == 1:
                self.pending[t] = self.last_good[t][0]


def detect_position(record, pol):
    """Pilot-cycle position that channel_estimator_position finds in one record. The magnitudes of the
    data-capable bins are summed by comb phase, and the phase whose own comb stands furthest above the other
    polarization's comb is taken, the first one on a tie."""
    i = record["i"][wf.DATA_CAPABLE_U]
    q = record["q"][wf.DATA_CAPABLE_U]
    size = ((i ^ (i >> 63)) + (q ^ (q >> 63))) >> 4
    comb = np.arange(len(size)) % wf.PILOT_CYCLE
    sums = np.array([size[comb == phase].sum() for phase in range(wf.PILOT_CYCLE)])
    half = wf.PILOT_CYCLE // 2
    difference = sums[:half] - sums[half:] if pol == 0 else sums[half:] - sums[:half]
    slot = int(np.argmax(np.abs(difference)))
    return slot + half if difference[slot] < 0 else slot


def track_positions(records, pol, lock_count=2, unlock_count=3):
    """Position and lock that the pairing sees with each record, from the detections of the records before
    it. A miss drops the lock at once, and the prediction keeps the flywheel while trusted."""
    position, hits, misses, trusted, locked = 0, 0, 0, False, False
    seen = {}
    for symbol in sorted(records):
        record = records[symbol]
        seen[symbol] = (position, locked)
        if not record["ok"]:
            position = (position + 1) % wf.PILOT_CYCLE
            continue
        found = detect_position(record, pol)
        base = found
        if found == position:
            hits = min(hits + 1, lock_count)
            misses = 0
            trusted = trusted or hits >= lock_count
            locked = trusted or hits >= lock_count
        else:
            if trusted and misses + 1 < unlock_count:
                base = position
            hits = 0
            misses = min(misses + 1, unlock_count)
            trusted = trusted and misses < unlock_count
            locked = False
        position = (base + 1) % wf.PILOT_CYCLE
    return seen


def pair_symbols(records, truth, usable, first_pair=None):
    """Symbol pairs by transmitted symbol, and so by pilot-cycle position. usable gives, per polarization, the
    fd_symbols that the pairing may take. The pairs start at first_pair, the fd_symbol of each polarization
    behind the first record (None for one it does not carry), or without it at the first usable symbol."""
    by_sent = [{}, {}]
    for r in range(2):
        for symbol, record in records[r].items():
            entry = truth[r].get(str(symbol))
            if entry is not None and symbol in usable[r] and record["ok"]:
                by_sent[r][entry["sent"]] = (record, entry["position"])
    if first_pair is None:
        start = min(min(by_sent[r]) for r in range(2) if by_sent[r])
    else:
        anchor = next(r for r in range(2) if first_pair[r] is not None)
        start = truth[anchor][str(first_pair[anchor])]["sent"]
    ends = [max(by_sent[r]) for r in range(2) if by_sent[r]]
    pairs = []
    for sent in range(start, min(ends) + 1):
        has = [sent in by_sent[r] for r in range(2)]
        if not any(has):
            break
        position = next(by_sent[r][sent][1] for r in range(2) if has[r])
        pairs.append({"sent": sent, "position": position,
                      "records": [by_sent[r][sent][0] if has[r] else None for r in range(2)]})
    return pairs


class BinLines:
    """Per-cycle fd_* lines of one polarization for pairing_ref, built on demand from the cycle of each
    record's last bin. The bins come as symbol_sync sends them, 216 in consecutive cycles, one idle cycle and
    216 more."""

    def __init__(self, cycles, ends, records, seen):
        self.cycles = cycles
        self.bins = {}
        for symbol, last in ends.items():
            if symbol not in records:
                continue
            position, locked = seen.get(symbol, (0, False))
            for u in range(wf.USED_BINS):
                cycle = last - wf.USED_BINS + u + (1 if u >= wf.HALF_USED else 0)
                self.bins[cycle] = (u, symbol, records[symbol]["ok"], records[symbol]["slip"], position, int(locked))

    def __len__(self):
        return self.cycles

    def __getitem__(self, cycle):
        found = self.bins.get(cycle)
        if found is None:
            return (0,) * 10
        u, symbol, ok, slip, position, locked = found
        return (1, int(u == 0), u, 0, 0, symbol & 0xFFFF, ok, slip, position, locked)


class Constant:
    def __init__(self, cycles, value):
        self.cycles = cycles
        self.value = value

    def __len__(self):
        return self.cycles

    def __getitem__(self, cycle):
        return self.value


def window_pairs(records, truth, arrivals):
    """Symbol pairs as the pairing closes them, from pairing_ref on the dp cycle of each record's last bin,
    with the positions and locks of the position tracker model. Returns the pairs and the late events."""
    seen = [track_positions(records[r], r) for r in range(2)]
    cycles = max(max(ends.values()) for ends in arrivals if ends) + 2
    lines = [BinLines(cycles, arrivals[r], records[r], seen[r]) for r in range(2)]
    closes, _, events = pairing_ref.reference(lines[0], lines[1], Constant(cycles, 1), Constant(cycles, 1),
                                              Constant(cycles, 0), DEADLINE, HOLDOFF, JOIN_SYMBOLS, MIN_SPACING,
                                              HOLD_LIMIT)
    pairs = []
    for cycle, has_a, has_b, _, position, symbol_a, symbol_b in closes:
        if not (has_a or has_b):
            continue
        chosen = [symbol_a if has_a else None, symbol_b if has_b else None]
        anchor = 0 if has_a else 1
        entry = truth[anchor].get(str(chosen[anchor]))
        if entry is None:
            break
        pairs.append({"sent": entry["sent"], "position": position, "cycle": cycle,
                      "records": [records[r][chosen[r]] if chosen[r] is not None else None for r in range(2)]})
    late = [[event[1] for event in events if event[0] == "late" and event[2] == r] for r in range(2)]
    return pairs, late


def usable_symbols(records, truth):
    """fd_symbols whose position the tracker has locked, and the number whose tracked position differs from
    the transmitted one."""
    usable = []
    wrong = 0
    for r in range(2):
        seen = track_positions(records[r], r)
        usable.append({symbol for symbol, (_, locked) in seen.items() if locked})
        wrong += sum(1 for symbol, (position, locked) in seen.items()
                     if locked and str(symbol) in truth[r] and truth[r][str(symbol)]["position"] != position)
    return usable, wrong


def passes_and_words(record, span=dp.THREE_TAP):
    """receive_chain.passes_and_words, keeping each pass's separated and equalized words."""
    saturate = dp.Saturation()
    gain = (record["gain"][0] + 1j * record["gain"][1]) / 2**dp.GAIN_FRAC
    current = record
    captures = []
    for number in (1, 2, 3):
        current, equalized, _ = dp.integer_pass(current, span, number == 3, saturate)
        captures.append(np.stack([current["s"][0][0], current["s"][1][0], current["s"][0][1], current["s"][1][1],
                                  equalized[0][0], equalized[1][0], equalized[0][1], equalized[1][1]], axis=1))
    separated = captures[0][:, 0:4]
    outputs = [((separated[:, 0] + 1j * separated[:, 1]) * np.conj(gain[0]),
                (separated[:, 2] + 1j * separated[:, 3]) * np.conj(gain[1]))]
    for capture in captures:
        outputs.append(((capture[:, 4] + 1j * capture[:, 5]), (capture[:, 6] + 1j * capture[:, 7])))
    outputs = [np.array(stage) / 2**dp.S_FRAC for stage in outputs]
    bins = []
    for stream in dp.eq_outputs(current, equalized, saturate):
        for index in range(len(stream["i"])):
            bins.append({"first": index == 0, "stream": stream["stream"], "i": stream["i"][index],
                         "q": stream["q"][index], "scale": stream["scale"][index], "order": stream["order"],
                         "erase": stream["erase"], "symbol": record["symbol"]})
    words = [word for _, _, word, _ in sd.demap(bins)]
    return outputs, captures, words, saturate.counts


def run_chain(pairs, passes_from=0):
    """Integer estimator, three passes, soft_demapper and payload_bus order on the symbol pairs. Returns one
    entry per record with its header, its bins, each pass's words, the four MER stages as complex values and
    the soft-symbol words. The passes are left out of the records before passes_from."""
    estimator = IntegerEstimator()
    service = ServiceFrames()
    out = []
    for index, pair in enumerate(pairs):
        has = tuple(record is not None for record in pair["records"])
        re = np.zeros((2, wf.USED_BINS), dtype=np.int64)
        im = np.zeros((2, wf.USED_BINS), dtype=np.int64)
        slips = np.zeros(2, dtype=np.int64)
        for r, record in enumerate(pair["records"]):
            if record is not None:
                re[r], im[r], slips[r] = record["i"], record["q"], record["slip"]
        orders = service.in_force()
        erased = (not has[0], not has[1])
        record = estimator.process((re, im), slips, pair["position"], has=has, symbol=index, orders=orders,
                                   blanked=erased)
        # a polarization whose receiver is lost gives no frame bits
        framed = [seen and present for seen, present in zip(estimator.last["seen"], has)]
        service.take(framed, estimator.last["steps"], pair["position"])
        if index >= passes_from:
            outputs, captures, words, counts = passes_and_words(record)
        else:
            outputs, captures, words, counts = None, None, [], {}
        header = {
            "symbol": record["symbol"], "position": record["position"], "orders": tuple(record["orders"]),
            "states": tuple(int(v) for v in record["phase_state"]), "blanked": tuple(int(v) for v in record["blanked"]),
            "erased": tuple(int(v) for v in record["erased"]), "filler": int(record["filler"]),
            "gains": tuple(int(record["gain"][part][t]) for t in range(2) for part in range(2)),
            "pairs": tuple(None if r is None else r["symbol"] for r in pair["records"]),
        }
        bins = np.stack([record["y"][0][0], record["y"][1][0], record["y"][0][1], record["y"][1][1]]
                        + [record["w"][part][t, r] for t in range(2) for r in range(2) for part in range(2)]
                        + [record["llr_gain"][0], record["llr_gain"][1]], axis=1)
        out.append({"header": header, "bins": bins, "passes": captures, "outputs": outputs, "words": words,
                    "sent": pair["sent"], "saturations": counts})
    return out, service, estimator


def stage_mer(entries, data, warmup, stages=None):
    """MER in dB per stage over both streams of the entries from index warmup on. stages gives the complex
    outputs of each entry, the model's own by default."""
    error = dict.fromkeys(STAGES, 0.0)
    energy = 0.0
    counted = 0
    for index, entry in enumerate(entries):
        if index < warmup or entry["header"]["erased"] != (False, False):
            continue
        outputs = entry["outputs"] if stages is None else stages[index]
        if outputs is None:
            continue
        counted += 1
        for t in range(2):
            bins = wf.data_bins(t, entry["header"]["position"])
            sent = data[t, entry["sent"], bins]
            energy += float(np.sum(np.abs(sent) ** 2))
            for name, output in zip(STAGES, outputs):
                error[name] += float(np.sum(np.abs(output[t, bins] - sent) ** 2))
    if counted == 0:
        raise ValueError(f"no 2x2 record after the warm-up of {warmup}")
    return {name: 10 * np.log10(energy / error[name]) for name in STAGES}, counted


def rtl_stages(captures, gains):
    """The four MER stages of one record from the captured passes: pass 1's separated bins turned back by the
    estimator's transmit phases, then each pass's equalized bins."""
    phasor = (np.array(gains[0::2]) + 1j * np.array(gains[1::2])) / 2**dp.GAIN_FRAC
    first = captures[0]
    stages = [np.array([(first[:, 0] + 1j * first[:, 1]) * np.conj(phasor[0]),
                        (first[:, 2] + 1j * first[:, 3]) * np.conj(phasor[1])]) / 2**dp.S_FRAC]
    for capture in captures:
        stages.append(np.array([capture[:, 4] + 1j * capture[:, 5], capture[:, 6] + 1j * capture[:, 7]]) / 2**dp.S_FRAC)
    return stages
