import importlib.util
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
SMOKE = ROOT / "tb" / "channel_estimator_smoke"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(SMOKE))

import pairing_ref  # noqa: E402
from xpic import channel as ch  # noqa: E402
from xpic import decision_pass as dp  # noqa: E402
from xpic import estimator_integer as ei  # noqa: E402
from xpic import link  # noqa: E402
from xpic import waveform as wf  # noqa: E402

# the position tracker's cycle reference lives beside the part testbenches
_spec = importlib.util.spec_from_file_location("channel_estimator_smoke_run", SMOKE / "run.py")
smoke = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(smoke)

DEADLINE = smoke.DEADLINE
HOLDOFF = smoke.HOLDOFF
JOIN_SYMBOLS = smoke.JOIN_SYMBOLS
MIN_SPACING = smoke.MIN_SPACING
HOLD_LIMIT = smoke.HOLD_LIMIT

BURST = wf.USED_BINS + 1
START = 400
DRAIN = 4000
ORDER_AFTER_RESET = 2
SYMBOL_BASE = (100, 7000)

HEADER = ("symbol", "position", "order_a", "order_b", "state_a", "state_b", "blanked_a", "blanked_b", "erased_a",
          "erased_b", "filler", "gain_a_i", "gain_a_q", "gain_b_i", "gain_b_q")
BIN = ("y_a_i", "y_a_q", "y_b_i", "y_b_q", "w_aa_i", "w_aa_q", "w_ab_i", "w_ab_q", "w_ba_i", "w_ba_q", "w_bb_i",
       "w_bb_q", "llr_a", "llr_b")


@dataclass
class Case:
    name: str
    symbols: int
    seed: int
    first_position: int = 36
    offset_b: int = 250
    adc_ppm: tuple = (60.0, -45.0)
    bad_a: tuple = ()
    missing_a: tuple = ()
    bad_b: tuple = ()
    missing_b: tuple = ()
    reset_after: int = None
    frames: dict = field(default_factory=dict)
    gain: float = 1.0
    moves_b: tuple = ()


@dataclass
class Expected:
    records: list
    events: dict
    frames: list
    far: list
    frequency: list
    locked: list
    single: int
    saturations: int
    timing_range: list


def default_frame(t):
    return wf.ServiceMessage(order=2, next_order=2, countdown=0, freq=(137, -137)[t], request=wf.REQUEST_NONE)


def cases(quick):
    """Cases by name. The frame of key (t, c) is sent on polarization t in pilot cycle c, counted as
    (first_position + n) // 42 for symbol n."""
    orders = {(0, 1): wf.ServiceMessage(order=2, next_order=6, countdown=1, freq=137, request=4),
              (1, 1): wf.ServiceMessage(order=4, next_order=8, countdown=0, freq=-137,
                                        request=wf.REQUEST_BLANK)}
    symbols_orders = 54
    if not quick:
        # a change announced two cycles ahead whose repeat is lost still takes effect
        orders.update({(0, 2): wf.ServiceMessage(order=6, next_order=10, countdown=2, freq=137,
                                                 request=wf.REQUEST_RESERVED),
                       (0, 3): "corrupt",
                       (1, 2): wf.ServiceMessage(order=4, next_order=4, countdown=0, freq=-137),
                       (1, 3): wf.ServiceMessage(order=8, next_order=8, countdown=0, freq=-137, request=1)})
        symbols_orders = 6 + 4 * wf.PILOT_CYCLE + 4

    # B's window goes 8 samples early and comes back one slip a symbol, and in the full run late as well
    excursion = [(n, -1) for n in range(21, 29)] + [(n, 1) for n in range(35, 43)]
    if not quick:
        excursion += [(n, 1) for n in range(60, 68)] + [(n, -1) for n in range(74, 82)]
    return {
        "link": Case("link", 54 if quick else 100, 7),
        "loss": Case("loss", 40 if quick else 70, 8, bad_b=(20, 21), missing_b=(22, 23, 24)),
        "early_loss": Case("early_loss", 40 if quick else 60, 23, bad_a=(12,), missing_a=(13, 14, 15),
                           bad_b=(26,), missing_b=(27, 28, 29)),
        "settled_loss": Case("settled_loss", 90 if quick else 120, 30, bad_b=(66,),
                             missing_b=tuple(range(67, 76 if quick else 100))),
        "frame_loss": Case("frame_loss", 60 if quick else 100, 24, bad_a=(4,), missing_a=tuple(range(5, 50))),
        "reset": Case("reset", 40 if quick else 70, 9, reset_after=18),
        "spacing": Case("spacing", 30 if quick else 60, 10, offset_b=-300, adc_ppm=(300.0, 300.0)),
        "orders": Case("orders", symbols_orders, 11, frames=orders),
        "saturation": Case("saturation", 24 if quick else 50, 12, gain=4.0),
        "pull_in": Case("pull_in", 54 if quick else 100, 13, moves_b=tuple(excursion)),
    }


def message_bits(case):
    """Message bit of every polarization and symbol."""
    bits = np.zeros((2, case.symbols), dtype=int)
    for n in range(case.symbols):
        cycle, position = divmod(case.first_position + n, wf.PILOT_CYCLE)
        for t in range(2):
            message = case.frames.get((t, cycle), default_frame(t))
            if isinstance(message, np.ndarray):
                frame = message
            elif message == "corrupt":
                frame = wf.service_frame(default_frame(t)).copy()
                frame[20] ^= 1
            else:
                frame = wf.service_frame(message)
            bits[t, n] = frame[position]
    return bits


def window_moves(case, slips):
    """Extra slips [r, n] that move B's window away from where the link puts it."""
    moves = np.zeros_like(slips)
    for n, slip in case.moves_b:
        moves[1, n] = slip

    # symbol_sync slips once a symbol at most, so a move must not fall on a slip of the link
    clash = [n for n, _ in case.moves_b if slips[1, n]]
    if clash:
        raise ValueError(f"moves of B's window at symbols {clash} fall on slips of the link")
    return moves


def channel_words(case):
    """fd words [n] = (re[r, u], im[r, u]), slips [r, n] of a model link with all four oscillators, the
    extra slips [r, n] of the moved window and the sent constellation points [t, n, u]."""
    config = ch.ChannelConfig(snr_db=38.0, xpd_db=20.0, phase_noise=ch.OSCILLATORS, tx_offset_hz=(46.0e3, 47.0e3),
                              rx_offset_hz=(-31.0e3, 44.0e3), nco_error_hz=(0.8, -0.8), adc_ppm=case.adc_ppm,
                              seed=case.seed)
    rng = np.random.default_rng(case.seed + 1000)
    filler = rng.integers(0, 2, (2, case.symbols))
    tx, sent, _, _ = link.transmit(case.symbols, (4, 4), rng, first_position=case.first_position,
                                   messages=message_bits(case), filler=filler)
    received, slips, _, _ = ch.propagate(tx, config, rng)

    # a window moved d samples within the prefix turns bin k by exp(j 2 pi k d / 512)
    moves = window_moves(case, slips)
    k = wf.k_of_u(np.arange(wf.USED_BINS))
    received[1] *= np.exp(2j * np.pi * np.outer(np.cumsum(moves[1]), k) / wf.FFT_SIZE)

    words = [ei.fd_words(received[:, n] * case.gain) for n in range(case.symbols)]
    return words, slips, moves, sent


@dataclass
class Symbol:
    r: int
    n: int
    start: int
    number: int
    ok: int
    slip: int


def schedule(case, slips, moves):
    """Start cycle of every symbol that is sent. The windows are those of the channel model, moved by the
    extra slips, and a slip moves a window by one sample (2.5 cycles). The datapath clock is locked to the
    far end, so the symbols come 1,440 cycles apart on average, about 1,437.5 after a -1 slip and 1,442.5
    after a +1 slip."""
    symbols = [[], []]
    for r in range(2):
        stretch = 1 + case.adc_ppm[r] * 1e-6
        index = np.round((2 * wf.SYMBOL_SAMPLES + np.arange(case.symbols) * wf.SYMBOL_SAMPLES + wf.PREFIX
                          - ch.ChannelConfig.window_backoff) / stretch)
        assert np.array_equal(np.diff(index) - wf.SYMBOL_SAMPLES, slips[r, 1:])
        index = index + np.cumsum(moves[r])
        for n in range(case.symbols):
            if n in (case.missing_a, case.missing_b)[r]:
                continue
            start = START + (case.offset_b if r else 0) + int((index[n] - index[0]) * stretch * 2.5)
            ok = 0 if n in (case.bad_a, case.bad_b)[r] else 1
            slip = int(slips[r, n] + moves[r, n])
            symbols[r].append(Symbol(r, n, start, (SYMBOL_BASE[r] + n) & 0xFFFF, ok, slip))
    return symbols


def reset_window(case, symbols):
    """Cycles of rst in traffic, in the idle gap after symbol reset_after of B, while a record is leaving."""
    if case.reset_after is None:
        return None
    end_b = next(s.start for s in symbols[1] if s.n == case.reset_after) + BURST
    return end_b + 200, end_b + 208


def stimulus_lines(case, words, symbols, reset):
    """Per cycle: fd_* of A, fd_* of B, join_enable, rst. fd_symbol, fd_ok and fd_slip are held from the
    first bin of a symbol to the first bin of the next."""
    last = max(s.start for side in symbols for s in side) + BURST + DRAIN
    lines = np.zeros((last, 18), dtype=np.int64)
    lines[:, 16] = 1
    for r, side in enumerate(symbols):
        column = 8 * r
        for index, s in enumerate(side):
            following = side[index + 1].start if index + 1 < len(side) else last
            lines[s.start:following, column + 5:column + 8] = (s.number, s.ok, s.slip)
            re, im = words[s.n]
            cycle = s.start
            for u in range(wf.USED_BINS):
                lines[cycle, column:column + 5] = (1, int(u == 0), u, re[s.r, u], im[s.r, u])
                cycle += 2 if u == wf.HALF_USED - 1 else 1
    if reset is not None:
        lines[reset[0]:reset[1], 17] = 1
    return lines


def decisions(record, sent, numbers):
    """Wrong 16-QAM decisions and MER in dB after pass 3 for each stream of a record, None for an erased one.
    numbers maps a symbol number of each polarization to its index in sent."""
    current = record
    for number in (1, 2, 3):
        current, equalized, _ = dp.integer_pass(current, dp.THREE_TAP, number == 3)
    out = (equalized[0] + 1j * equalized[1]) / 2**dp.S_FRAC
    points = wf.qam_map(np.arange(16), 4)
    result = []
    for t in range(2):
        if record["erased"][t]:
            result.append(None)
            continue
        bins = wf.data_bins(t, record["position"])
        want = sent[t, numbers[t][record["pair"][t]], bins]
        got = out[t, bins]
        nearest = points[np.argmin(np.abs(got[:, None] - points[None, :]), axis=1)]
        wrong = int(np.count_nonzero(np.abs(nearest - want) > 1e-9))
        mer = 10 * np.log10(np.sum(np.abs(want) ** 2) / np.sum(np.abs(got - want) ** 2))
        result.append((wrong, float(mer)))
    return result


def write_stimulus(path, lines):
    np.savetxt(path, lines, fmt="%d")


class Estimator(ei.IntegerEstimator):
    """The integer model, noting each new frequency field and the range of each receiver's timing word."""

    def reset(self):
        super().reset()
        self.timing_range = [[0, 0], [0, 0]]

    def _timing_word(self, r):
        word = super()._timing_word(r)
        self.timing_range[r] = [min(self.timing_range[r][0], word), max(self.timing_range[r][1], word)]
        return word

    def _frequency(self, difference, has, position):
        old = self.frequency
        self.frequency = None
        super()._frequency(difference, has, position)
        self.measured = self.frequency
        if self.frequency is None:
            self.frequency = old


class Orders:
    """Orders in force of the received streams. A good frame of a cycle puts its next order in force from
    the following cycle when its count is 1 and its own order otherwise, and a count n above 1 puts next in
    force n cycles after the frame's own, whether or not the frames between arrive."""

    def __init__(self):
        self.force = [ORDER_AFTER_RESET, ORDER_AFTER_RESET]
        self.pending = [None, None]

    def cycle_end(self, good):
        for t in range(2):
            if good[t] is not None:
                order, next_order, count = good[t]
                self.force[t] = next_order if count == 1 else order
                self.pending[t] = [next_order, count - 1] if count >= 2 else None
            elif self.pending[t] is not None:
                self.pending[t][1] -= 1
                if self.pending[t][1] == 0:
                    self.force[t] = self.pending[t][0]
                    self.pending[t] = None


def positions(side, words, cut=None):
    """Position and lock that the tracker of one polarization gives each of its symbols at the last bin."""
    if not side:
        return []
    events = []
    for s in side:
        re, im = words[s.n]
        left_out = (cut or {}).get((s.r, s.n), ())
        if 0 in left_out:
            continue
        bins = wf.USED_BINS - len(left_out)
        events.append((None, s.ok, bins, list(zip(re[s.r].tolist(), im[s.r].tolist()))))
    # a repeat of the last symbol gives the lock after the last detection
    entries = smoke.position_reference(events + events[-1:], side[0].r)
    lasts = [e for e in entries if e[0] == "last"]
    return [(p, locked) for _, p, locked in lasts]


def collapse(values, start=0):
    out = [start]
    for value in values:
        if value != out[-1]:
            out.append(value)
    return out


def pairing(symbols, tracked, low, high, cut=None):
    """Records that the pairing rules form from the symbols that start in [low, high)."""
    cycles = high - low
    streams = []
    for r in range(2):
        stream = pairing_ref.Stream(cycles)
        whole = [s for s in symbols[r] if (r, s.n) not in (cut or {})]
        for s, (position, locked) in zip(whole, tracked[r][:-1]):
            cycle = s.start - low
            for u in range(wf.USED_BINS):
                stream.lines[cycle] = (1, int(u == 0), u, 0, 0, s.number, s.ok, s.slip, position, locked)
                cycle += 2 if u == wf.HALF_USED - 1 else 1
        # symbols with bins left out never complete, so their position does not matter
        for s in symbols[r]:
            if (r, s.n) in (cut or {}):
                cycle = s.start - low
                for u in range(wf.USED_BINS):
                    if u not in cut[(r, s.n)]:
                        stream.lines[cycle] = (1, int(u == 0), u, 0, 0, s.number, s.ok, s.slip, 0, 0)
                    cycle += 2 if u == wf.HALF_USED - 1 else 1
        streams.append(stream.lines)
    ones = np.ones(cycles, dtype=int)
    records, _, events = pairing_ref.reference(streams[0], streams[1], ones, ones, np.zeros(cycles, dtype=int),
                                               DEADLINE, HOLDOFF, JOIN_SYMBOLS, MIN_SPACING, HOLD_LIMIT)
    return records, events


def frame_fields(bits):
    """far_* fields of a frame: order, next, count, freq, blank and cap."""
    order, next_order, count, freq, request = wf.frame_fields(bits)
    return order, next_order, count, freq, int(wf.request_blank(request)), wf.request_cap(request) or 0


def expected_segment(case, words, symbols, low, high, pairs=None):
    """Expected outputs for the symbols that start in [low, high), from a fresh estimator. Given pairs, the
    records are those pairs and the pairing events are not predicted."""
    side = [[s for s in symbols[r] if low <= s.start and s.start + BURST < high] for r in range(2)]
    cut = case.cut if isinstance(case, EventCase) else None
    tracked = [positions(side[r], words, cut) for r in range(2)]
    records, events = pairing(side, tracked, low, high, cut) if pairs is None else (pairs, None)
    by_number = [{s.number: s for s in side[r]} for r in range(2)]

    estimator = Estimator()
    orders = Orders()
    collected = [[], []]
    good = [None, None]
    previous_position = None
    out, frames, far, frequency = [], [], [[], []], []
    single = 0
    cycles = high - low
    for cycle, has_a, has_b, joined, position, number_a, number_b in records:
        if cycle >= cycles:
            continue
        has = (bool(has_a), bool(has_b))
        if not any(has):
            continue
        single += int(not joined)
        if previous_position is not None and previous_position != wf.PILOT_CYCLE - 1 \
                and position <= previous_position:
            orders.cycle_end(good)
            good = [None, None]
        paired = [by_number[0].get(number_a) if has[0] else None, by_number[1].get(number_b) if has[1] else None]
        re = np.zeros((2, wf.USED_BINS), dtype=np.int64)
        im = np.zeros((2, wf.USED_BINS), dtype=np.int64)
        slips = [0, 0]
        for r in range(2):
            if paired[r] is not None:
                re[r], im[r] = words[paired[r].n][0][r], words[paired[r].n][1][r]
                slips[r] = paired[r].slip
        record = estimator.process((re, im), slips, position, has=has, symbol=len(out),
                                   orders=tuple(orders.force), blanked=(not has[0], not has[1]))
        record["pair"] = (number_a if has[0] else None, number_b if has[1] else None)
        record["joined"] = bool(joined)
        record["close"] = cycle + low
        record["timing"] = list(estimator.last["timing"])
        out.append(record)

        # service frames, none from a polarization whose receiver is lost
        seen = [estimator.last["seen"][t] and has[t] for t in range(2)]
        steps = estimator.last["steps"]
        for t in range(2):
            bit = wf.dqpsk_dibit(steps[t])[0]
            if seen[t] and position == 0:
                collected[t] = [bit]
            elif seen[t] and position == len(collected[t]) and position != 0:
                collected[t].append(bit)
            else:
                collected[t] = []
            if len(collected[t]) == wf.PILOT_CYCLE:
                ok = wf.parse_service_frame(collected[t]) is not None
                fields = frame_fields(collected[t])
                frames.append((t, int(ok), len(out) - 1, fields))
                if ok:
                    good[t] = fields[:3]
                    if not far[t] or far[t][-1] != fields:
                        far[t].append(fields)
                collected[t] = []
        if estimator.measured is not None:
            f = estimator.measured[0]
            frequency.append((f, 32 * f, len(out) - 1))
        if position == wf.PILOT_CYCLE - 1:
            orders.cycle_end(good)
            good = [None, None]
        previous_position = position

    kinds = None if events is None else {kind: sum(1 for e in events if e[0] == kind and e[1] < cycles)
                                         for kind in ("late", "overrun", "broken", "skipped", "crowded")}
    locked = [collapse(v for _, v in tracked[r]) for r in range(2)]
    want = Expected(out, kinds, frames, far, frequency, locked, single, sum(estimator.saturations.values()),
                    estimator.timing_range)
    want.event_list = events
    return want


def make(case):
    if isinstance(case, EventCase):
        return make_events(case)
    words, slips, moves, sent = channel_words(case)
    symbols = schedule(case, slips, moves)
    reset = reset_window(case, symbols)
    lines = stimulus_lines(case, words, symbols, reset)
    if reset is None:
        segments = [expected_segment(case, words, symbols, 0, len(lines))]
    else:
        segments = [expected_segment(case, words, symbols, 0, reset[0]),
                    expected_segment(case, words, symbols, reset[1], len(lines))]
    for want in segments:
        want.sent = sent
    return lines, segments, reset, symbols


# pairing events and the orders in force

@dataclass
class EventCase(Case):
    """A case with symbols moved or cut. align puts symbol n of r that many cycles after the other
    polarization's symbol n, shift moves it by that many cycles, and cut leaves the given bins out. With
    replay the records are those of the unit's own pairs. sent holds the far end's order of (t, cycle)
    from that cycle on."""
    align: dict = field(default_factory=dict)
    shift: dict = field(default_factory=dict)
    cut: dict = field(default_factory=dict)
    replay: bool = False
    sent: dict = field(default_factory=dict)


def raw_frame(order_code, next_code, count, freq, request=0, crc_error=False):
    """42 frame bits with any codes, the CRC inverted in its last bit on request."""
    def bits(value, width):
        return [(value >> (width - 1 - i)) & 1 for i in range(width)]

    payload = bits(order_code, 3) + bits(next_code, 3) + bits(count, 3) + bits(freq & 0x3FFF, 14) + bits(request, 3)
    crc = wf.crc8(payload) ^ int(crc_error)
    return np.array(bits(wf.SERVICE_SYNC, 8) + payload + bits(crc, 8), dtype=np.int8)


def order_frames(quick):
    """A announces 6 with count 3, loses the repeat with count 2 and sends count 1. B announces 8 with
    count 2, loses the frame with count 1 and then sends a good CRC with order code 7. The full run goes on
    with A announcing 4 with count 2 and sending order code 0 in the next cycle, and B sending next code 6."""
    frames = {(0, 1): raw_frame(1, 3, 3, 137), (0, 2): raw_frame(1, 3, 2, 137, crc_error=True),
              (0, 3): raw_frame(1, 3, 1, 137), (0, 4): raw_frame(3, 3, 0, 137),
              (1, 1): raw_frame(1, 4, 2, -137), (1, 2): raw_frame(1, 4, 1, -137, crc_error=True),
              (1, 3): raw_frame(7, 6, 1, -137), (1, 4): raw_frame(4, 4, 0, -137)}
    sent = {(0, 0): 2, (0, 4): 6, (1, 0): 2, (1, 3): 8}
    if not quick:
        frames.update({(0, 4): raw_frame(3, 2, 2, 137), (0, 5): raw_frame(0, 2, 1, 137),
                       (0, 6): raw_frame(2, 2, 0, 137),
                       (1, 5): raw_frame(4, 6, 1, -137, request=4), (1, 6): raw_frame(4, 4, 0, -137)})
        sent[(0, 6)] = 4
    return frames, sent


def event_cases(quick):
    frames, sent = order_frames(quick)
    late = {(1, 12): DEADLINE + 2, (1, 16): DEADLINE, (0, 20): 400, (0, 24): DEADLINE}
    edge = {(1, 12): DEADLINE + 1}
    cut = {(1, 12): (100,), (0, 18): (wf.USED_BINS - 1,), (1, 22): (0,)}
    crowded = {(0, 14): -200}
    crowded_align = {(0, 20): 400}
    # B falls a symbol and 100 cycles behind A, and catches up by leaving symbol 20 out
    behind = {(1, n): wf.CYCLES_PER_SYMBOL - 150 for n in range(12, 20)}
    # symbols 12 to 17 of both come 750 cycles apart
    burst = {(r, n): -(min(n, 17) - 11) * 690 for r in range(2) for n in range(12, 60)}
    # symbols 1,446 cycles apart with B 723 cycles after A close alone, twice a symbol
    apart = {(r, n): 6 * (min(n, 20) - 11) for r in range(2) for n in range(12, 60)}
    alternate = {(1, n): 723 for n in range(12, 20)}
    if not quick:
        late.update({(1, 40): DEADLINE + 2, (0, 46): 500, (1, 50): DEADLINE})
        cut.update({(0, 40): (215, 216), (1, 44): (wf.USED_BINS - 1,)})
    symbols = 36 if quick else 60
    return {
        "late": EventCase("late", symbols, 14, align=late),
        "deadline_edge": EventCase("deadline_edge", 24 if quick else 40, 15, align=edge),
        "broken": EventCase("broken", symbols, 16, cut=cut),
        "crowded": EventCase("crowded", 30 if quick else 50, 17, shift=crowded, align=crowded_align),
        # A ends in the cycle of B's close and opens the next window itself
        "slot_leak": EventCase("slot_leak", symbols, 22, align={(0, 20): DEADLINE + 1}, replay=True),
        # an A symbol 600 cycles early makes three closes in two symbol periods
        "backlog": EventCase("backlog", symbols, 17, shift={(0, 14): -600}, replay=True),
        "unpaired": EventCase("unpaired", 30, 18, shift=behind, missing_b=(20,)),
        "overrun": EventCase("overrun", 30, 19, shift=burst, replay=True),
        "front_busy": EventCase("front_busy", 30 if quick else 60, 21, shift=apart, align=alternate, replay=True),
        "orders_lost": EventCase("orders_lost", 140 if quick else 224, 20, frames=frames,
                                 sent=sent),
    }


def event_schedule(case, slips, moves):
    symbols = schedule(case, slips, moves)
    for r in range(2):
        for s in symbols[r]:
            s.start += case.shift.get((r, s.n), 0)
    for (r, n), cycles in case.align.items():
        other = next(s for s in symbols[1 - r] if s.n == n)
        next(s for s in symbols[r] if s.n == n).start = other.start + cycles
    for side in symbols:
        starts = [s.start for s in side]
        if any(b - a < BURST for a, b in zip(starts, starts[1:])) or starts[0] < START:
            raise ValueError(f"{case.name}: symbols of one polarization overlap")
    return symbols


def make_events(case):
    words, slips, moves, _ = channel_words(case)
    symbols = event_schedule(case, slips, moves)
    lines = stimulus_lines(case, words, symbols, None)
    if case.replay:
        # a unit that has fallen behind needs longer to send its last records
        tail = np.repeat(lines[-1:], 3 * DRAIN, axis=0)
        lines = np.vstack([lines, tail])
    for (r, n), bins in case.cut.items():
        s = next(s for s in symbols[r] if s.n == n)
        for u in bins:
            cycle = s.start + u + (1 if u >= wf.HALF_USED else 0)
            lines[cycle, 8 * r:8 * r + 5] = 0
    if case.replay:
        want = Expected(None, None, [], [[], []], [], [], 0, 0, [[0, 0], [0, 0]])
    else:
        want = expected_segment(case, words, symbols, 0, len(lines))
    want.source = (words, len(lines))
    return lines, [want], None, symbols
