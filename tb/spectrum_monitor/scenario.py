from pathlib import Path

import numpy as np

import sim

sim.sys_path_model()
from xpic import spectrum_monitor as sm

CONTROL = sm.MONITOR_CONTROL
RANGE = sm.MONITOR_RANGE
STATUS = sm.MONITOR_STATUS
ENABLE = 1
HOLD = 2
POINTS = sm.POINTS

# Waits and limits are counted in units of 8,000 dp cycles, a little less than a turn of both
# polarizations (about 8,960). Each limit is set above the turns that its wait needs.
TURN = 8000
LATENCY = 4
OUTSIDE = (513, 700, 1023)


def address(polarization, peak, k):
    return sm.DATA_BASE + sm.POLARIZATION_STRIDE * polarization + (sm.PEAK_OFFSET if peak else 0) + k


class Script:
    def __init__(self):
        self.lines = []
        self.dumps = []
        self.steps = []

    def command(self, text):
        self.lines.append(text)
        return len(self.lines)

    def write(self, register, value):
        return self.command(f"write {register:04x} {value & 0xFFFFFFFF:08x}")

    def read(self, register):
        return self.command(f"read {register:04x}")

    def wait(self, cycles):
        self.command(f"wait {cycles}")

    def swaps(self, count, limit):
        return self.command(f"swaps {count} {limit}")

    def mark(self, name):
        return self.command(f"mark {name}")

    def dump(self, name, average_log2):
        reads = {}
        for polarization in (0, 1):
            for peak in (False, True):
                for k in list(range(sm.BINS)) + list(OUTSIDE):
                    reads[(polarization, peak, k)] = self.read(address(polarization, peak, k))
        dump = {"name": name, "m": average_log2, "reads": reads, "before": None, "after": None}
        self.dumps.append(dump)
        return dump

    def observe(self, name, control, extra=None):
        """Holds the front buffer, reads all of it and lets the swap go again."""
        average_log2 = min((control >> 8) & 0xF, sm.MAX_AVERAGE_LOG2)
        hold = self.write(CONTROL, control | HOLD)
        before = self.read(STATUS)
        dump = self.dump(name, average_log2)
        if extra:
            extra(dump)
        dump["hold"] = hold
        dump["before"] = before
        dump["after"] = self.read(STATUS)
        dump["release"] = self.write(CONTROL, control)
        return dump

    def step(self, kind, **values):
        values["kind"] = kind
        self.steps.append(values)
        return values

    def checks(self):
        return sorted(set(step["check"] for step in self.steps))

    def limit_us(self):
        cycles = 0
        for line in self.lines:
            fields = line.split()
            if fields[0] in ("write", "read"):
                cycles += 5
            elif fields[0] == "wait":
                cycles += int(fields[1])
            elif fields[0] == "swaps":
                cycles += int(fields[2])
        return int(cycles / 70 * 1.5) + 2000

    def save(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


# scenario

def range_reads(script, k):
    """Range settings that put a bin on each side of both boundaries, read while the buffer is held."""
    settings = [(0, 512), (k, k), (k + 1, 512), (0, k - 1), (k - 1, k + 1), (0, 0), (512, 512), (511, 1023),
                (513, 1023), (k + 2, k - 2), (1023, 0), (3, 509)]
    reads = []
    for first, last in settings:
        script.write(RANGE, first | (last << 16) | 0xFC00FC00)
        read_back = script.read(RANGE)
        bins = sorted(set(b for b in (first - 1, first, first + 1, last - 1, last, last + 1, k, 0, 512, 513)
                          if 0 <= b < POINTS))
        for polarization in (0, 1):
            for peak in (False, True):
                for b in bins:
                    reads.append((first, last, polarization, peak, b, script.read(address(polarization, peak, b))))
        reads.append((first, last, None, None, None, read_back))
    script.write(RANGE, 512 << 16)
    return reads


def build(full):
    script = Script()

    # registers in the first cycle after the dp reset, and before the first swap
    first = [script.read(register) for register in (STATUS, CONTROL, RANGE)]
    first += [script.read(address(p, peak, k)) for p, peak, k in ((0, False, 0), (0, True, 7), (1, False, 512),
                                                                  (1, True, 1))]
    script.step("first_access", check="dp_reset_first_access", reads=first, reset=None)
    masks = [script.write(RANGE, 0xFFFFFFFF), script.read(RANGE), script.write(RANGE, 512 << 16),
             script.write(CONTROL, 0xFFFFFFFF), script.read(CONTROL), script.write(CONTROL, 0x00000F00),
             script.read(CONTROL), script.write(CONTROL, 0), script.read(CONTROL)]
    script.write(STATUS, 0xFFFFFFFF)
    script.write(0x0203, 0xFFFFFFFF)
    others = [script.read(0x0203), script.read(0x02FF), script.read(STATUS)]
    script.step("masks", check="register_fields", writes=[(RANGE, 0xFFFFFFFF), (RANGE, 512 << 16),
                                                          (CONTROL, 0xFFFFFFFF), (CONTROL, 0xF00), (CONTROL, 0)],
                reads=[masks[1], masks[4], masks[6], masks[8]], others=others)

    # averages of one spectrum
    script.write(CONTROL, ENABLE)
    empty = [script.read(address(p, False, k)) for p, k in ((0, 100), (1, 300))]
    script.swaps(1, 3 * TURN)
    a = script.observe("m0_first", ENABLE)
    script.swaps(2, 3 * TURN)
    b = script.observe("m0_second", ENABLE)
    script.step("blocks", check="average_of_one", dumps=[a, b], empty=empty)

    # two swaps that do not wait, with no access between them, then the spectra after each
    script.swaps(2, 3 * TURN)
    c = script.observe("m0_after_first_swap", ENABLE)
    d = script.observe("m0_after_second_swap", ENABLE)
    script.step("fresh", check="first_spectrum_after_swap", dumps=[c, d])

    # four spectra per block, then two, changed while a block runs
    script.write(CONTROL, ENABLE | 2 << 8)
    script.swaps(2, 8 * TURN)
    a = script.observe("m2_first", ENABLE | 2 << 8)
    script.swaps(1, 6 * TURN)
    b = script.observe("m2_second", ENABLE | 2 << 8)
    script.write(CONTROL, ENABLE | 1 << 8)
    script.swaps(1, 6 * TURN)
    c = script.observe("m2_before_change", ENABLE | 1 << 8)
    c["m"] = 2
    script.swaps(1, 4 * TURN)
    d = script.observe("m1_after_change", ENABLE | 1 << 8)
    script.step("blocks", check="average_and_peak", dumps=[a, b, c, d])
    script.step("fresh", check="words_after_swap", dumps=[b, c, d])

    # a swap that falls due under hold waits, and no spectrum is taken meanwhile
    script.write(CONTROL, ENABLE)
    script.swaps(2, 4 * TURN)
    held = script.observe("m0_hold_front", ENABLE, extra=lambda dump: script.wait(3 * TURN))
    deferred = script.observe("m0_deferred", ENABLE)
    script.swaps(1, 3 * TURN)
    after = script.observe("m0_after_deferred", ENABLE)
    script.step("hold", check="hold_defers_swap", dumps=[held, deferred, after])

    # a waiting swap is abandoned with enable
    script.swaps(1, 3 * TURN)
    script.write(CONTROL, ENABLE | HOLD)
    script.wait(3 * TURN)
    waiting = script.read(STATUS)
    script.write(CONTROL, 0)
    script.wait(3 * TURN)
    after = script.read(STATUS)
    script.step("hold_abandoned", check="enable_cleared_with_swap_waiting", waiting=waiting, after=after)
    script.write(CONTROL, ENABLE)

    # range reads on a held block
    script.swaps(1, 3 * TURN)
    ranges = []
    held = script.observe("m0_ranges", ENABLE, extra=lambda dump: ranges.extend(range_reads(script, 200)))
    script.step("ranges", check="range_reads", dump=held, reads=ranges)

    # a capture of A with a word without ok
    script.write(CONTROL, ENABLE | 2 << 8)
    script.swaps(2, 10 * TURN)
    dumps = [script.observe("glitch_before", ENABLE | 2 << 8)]
    script.command("glitch 0 300")
    for n in range(3):
        script.swaps(1, 6 * TURN)
        dumps.append(script.observe(f"glitch_{n}", ENABLE | 2 << 8))
    script.step("glitch", check="word_without_ok", dumps=dumps, polarization=0)

    # ADC B domain reset in traffic, A carries on
    for polarization in ((0, 1) if full else (1,)):
        name = "ab"[polarization]
        script.write(CONTROL, ENABLE | 1 << 8)
        script.swaps(2, 6 * TURN)
        dumps = [script.observe(f"adc_{name}_before", ENABLE | 1 << 8)]
        script.command(f"adc_down {polarization}")
        for n in range(2):
            script.swaps(1, 4 * TURN)
            dumps.append(script.observe(f"adc_{name}_down_{n}", ENABLE | 1 << 8))
        script.command(f"adc_up {polarization}")
        first_read = script.read(STATUS)
        for n in range(3):
            script.swaps(1, 4 * TURN)
            dumps.append(script.observe(f"adc_{name}_up_{n}", ENABLE | 1 << 8))
        script.step("adc_reset", check=f"adc_{name}_reset_in_traffic", dumps=dumps, polarization=polarization,
                    first_read=first_read)

    # enable cleared halfway through a block of four
    script.write(CONTROL, ENABLE | 2 << 8)
    script.swaps(2, 10 * TURN)
    before = script.observe("enable_before", ENABLE | 2 << 8)
    script.wait(TURN)
    script.write(CONTROL, 2 << 8)
    status_off = script.read(STATUS)
    script.wait(5 * TURN)
    status_later = script.read(STATUS)
    off = script.dump("enable_off", 2)
    enabled = script.write(CONTROL, ENABLE | 2 << 8)
    script.swaps(1, 8 * TURN)
    after = script.observe("enable_after", ENABLE | 2 << 8)
    script.step("enable", check="enable_cleared_mid_block", before=before, off=off, after=after, enabled=enabled, status=[status_off, status_later])

    # dp reset in traffic, then the first access after it
    script.write(CONTROL, ENABLE)
    script.wait(TURN // 2)
    reset = script.command("dp_reset 12")
    first = [script.read(register) for register in (STATUS, CONTROL, RANGE)]
    first += [script.read(address(p, peak, k)) for p, peak, k in ((0, False, 10), (1, True, 511))]
    script.step("first_access", check="dp_reset_first_access", reads=first, reset=reset)
    script.write(RANGE, 5 | 400 << 16)
    range_read = script.read(RANGE)
    script.write(RANGE, 512 << 16)
    script.write(CONTROL, ENABLE)
    script.swaps(1, 3 * TURN)
    after = script.observe("after_dp_reset", ENABLE)
    script.step("after_reset", check="dp_reset_in_traffic", dump=after, reset=reset, range_read=range_read,
                range_value=5 | 400 << 16)

    if full:
        # swap count wrap
        script.write(CONTROL, ENABLE)
        statuses = []
        for n in range(27):
            script.swaps(10, 12 * TURN)
            statuses.append(script.read(STATUS))
        script.step("wrap", check="swap_count_wrap", statuses=statuses)

        # an average code above 10 acts as 10, a block of 1,024 spectra
        script.write(CONTROL, ENABLE | 11 << 8)
        script.swaps(2, 1400 * TURN)
        dump = script.observe("m11", ENABLE | 11 << 8)
        script.step("blocks", check="average_code_above_10", dumps=[dump])

    script.mark("end")
    return script


# results

class Log:
    def __init__(self, path):
        self.reads = {}
        self.writes = {}
        self.irqs = []
        self.captures = {0: [], 1: []}
        self.ok_changes = {0: [], 1: []}
        self.glitches = {0: [], 1: []}
        self.marks = {}
        self.swaps = {}
        self.resets = []
        self.adc = {0: [], 1: []}
        self.reloads = {0: [], 1: []}
        self.end = None
        self.faults = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            try:
                kind = fields[0]
                if kind == "R":
                    self.reads[int(fields[1])] = (int(fields[2], 16), int(fields[3], 16), int(fields[4]),
                                                  int(fields[5]))
                elif kind == "W":
                    self.writes[int(fields[1])] = (int(fields[2], 16), int(fields[3], 16), int(fields[4]),
                                                   int(fields[5]))
                elif kind == "I":
                    self.irqs.append((int(fields[1]), int(fields[2])))
                elif kind == "C":
                    self.captures[int(fields[1])].append((int(fields[2]), int(fields[3]), int(fields[4], 16),
                                                         int(fields[5])))
                elif kind == "K":
                    self.ok_changes[int(fields[1])].append((int(fields[2]), int(fields[3])))
                elif kind == "G":
                    self.glitches[int(fields[1])].append((int(fields[2]), int(fields[3])))
                elif kind == "M":
                    self.marks[fields[2]] = (int(fields[1]), int(fields[3]), int(fields[4]))
                elif kind == "S":
                    self.swaps[int(fields[1])] = (int(fields[2]) == 1, int(fields[3]))
                elif kind == "P":
                    self.resets.append((int(fields[1]), int(fields[2])))
                elif kind == "A":
                    self.adc[int(fields[1])].append((int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5])))
                elif kind == "L":
                    self.reloads[int(fields[1])].append((int(fields[2]), int(fields[3])))
                elif kind == "E":
                    self.end = tuple(int(value) for value in fields[1:4])
                else:
                    self.faults.append(f"line {number} unparsed: {line[:60]}")
            except (IndexError, ValueError):
                self.faults.append(f"line {number} unparsed: {line[:60]}")

    def value(self, number):
        return self.reads[number][1] if number in self.reads else None

    def cycle(self, number):
        return self.reads[number][2] if number in self.reads else None

    def irqs_before(self, cycle):
        return sum(1 for irq, _ in self.irqs if irq < cycle)


class Captures:
    """The captures of one polarization as the probe saw them written, checked against the port words."""

    def __init__(self, log, polarization, words):
        self.polarization = polarization
        self.words = words
        self.faults = []
        changes = log.ok_changes[polarization]
        self.ok_index = np.array([index for index, _ in changes], dtype=np.int64)
        self.ok_value = np.array([value for _, value in changes], dtype=np.int64)
        writes = log.captures[polarization]
        runs = []
        for write in writes:
            if write[1] == 0 or not runs:
                runs.append([])
            runs[-1].append(write)
        self.latency, self.ok_bit = self.layout(runs)
        self.all = []
        for run in runs:
            self.all.append(self.capture(run))
        self.good = [capture for capture in self.all if capture["good"]]
        self.spectra = np.array([sm.spectrum(capture["words"]) for capture in self.good]) if self.good else \
            np.zeros((0, sm.BINS), dtype=np.int64)

    def ok_at(self, index):
        position = np.searchsorted(self.ok_index, index, side="right") - 1
        return np.where(position >= 0, self.ok_value[np.maximum(position, 0)], 0)

    def layout(self, runs):
        """Latency from the port to the write, and the data bit that carries ok, from the complete runs."""
        complete = [run for run in runs if len(run) == POINTS]
        if not complete:
            return None, None
        for latency in range(0, 6):
            indices = np.array([write[0] for run in complete for write in run]) - latency
            data = np.array([write[2] for run in complete for write in run])
            if np.array_equal(data & 0xFFFF, self.words[indices % len(self.words)] & 0xFFFF):
                ok = self.ok_at(indices)
                for bit in (16, 17):
                    for sense in (1, 0):
                        if np.array_equal(((data >> bit) & 1) == sense, ok == 1):
                            return latency, (bit, sense)
                return latency, None
        return None, None

    def capture(self, run):
        indices = np.array([write[0] for write in run])
        addresses = np.array([write[1] for write in run])
        data = np.array([write[2] for write in run])
        capture = {"start": int(indices[0]), "end": int(indices[-1]), "time": run[0][3], "done": run[-1][3],
                   "length": len(run), "good": False, "words": None}
        if len(run) != POINTS or not np.array_equal(addresses, np.arange(POINTS)) or \
                not np.array_equal(np.diff(indices), np.ones(POINTS - 1)):
            capture["why"] = "incomplete or not in order"
            return capture
        if self.latency is None:
            capture["why"] = "words do not match the port"
            return capture
        port = indices - self.latency
        ok = self.ok_at(port)
        capture["words"] = self.words[port % len(self.words)]
        capture["ok"] = bool(np.all(ok == 1))
        if self.ok_bit is not None:
            bit, sense = self.ok_bit
            if not np.array_equal(((data >> bit) & 1) == sense, ok == 1):
                self.faults.append(f"capture at word {capture['start']}: ok flags differ from the port")
        if not np.array_equal(data & 0xFFFF, capture["words"] & 0xFFFF):
            self.faults.append(f"capture at word {capture['start']}: words differ from the port")
            capture["why"] = "words differ"
            return capture
        capture["good"] = capture["ok"]
        capture["why"] = "" if capture["ok"] else "a word without ok"
        return capture

    def block(self, average, peak, average_log2):
        """The run of good captures whose average and peak are these readings, or None."""
        count = 1 << average_log2
        for first in range(0, len(self.good) - count + 1):
            spectra = self.spectra[first:first + count]
            if np.array_equal(peak, spectra.max(axis=0)) and \
                    np.array_equal(average, sm.round_shift(spectra.sum(axis=0), average_log2)):
                return first
        return None


class Checker:
    def __init__(self, log, words):
        self.log = log
        self.captures = [Captures(log, p, np.asarray(words[p], dtype=np.int64)) for p in (0, 1)]
        self.problems = {}
        self.details = {}
        self.blocks = {}

    def problem(self, check, text):
        self.problems.setdefault(check, []).append(text)

    def detail(self, check, text):
        self.details.setdefault(check, []).append(text)

    def status(self, number):
        value = self.log.value(number)
        return None if value is None else (value & 1, (value >> 8) & 0xFF)

    def fields(self, number):
        value = self.log.value(number)
        if value is None:
            return None
        return {"front": value & 1, "waiting": (value >> 1) & 1, "full": ((value >> 2) & 1, (value >> 3) & 1),
                "swaps": (value >> 8) & 0xFF, "m": (value >> 16) & 0xF, "other": value & ~0x000FFF0F}

    def expected_status(self, number):
        """Front and swap count from the interrupts before the request, and after it where one falls
        within two cycles of the request, because either value is right then."""
        request = self.log.cycle(number)
        reset = max((reset for reset, _ in self.log.resets if reset <= request), default=0)
        swaps = sum(1 for irq, _ in self.log.irqs if reset <= irq < request - 2)
        near = sum(1 for irq, _ in self.log.irqs if request - 2 <= irq <= request + 2)
        return {(count & 1, count & 0xFF) for count in range(swaps, swaps + near + 1)}

    def dump(self, check, dump):
        """Identifies the block behind each polarization's readings, bit for bit."""
        if dump["name"] in self.blocks:
            return self.blocks[dump["name"]]
        result = {}
        for polarization in (0, 1):
            average = [self.log.value(dump["reads"][(polarization, False, k)]) for k in range(sm.BINS)]
            peak = [self.log.value(dump["reads"][(polarization, True, k)]) for k in range(sm.BINS)]
            outside = [self.log.value(dump["reads"][(polarization, kind, k)]) for kind in (False, True)
                       for k in OUTSIDE]
            if None in average + peak + outside:
                self.problem(check, f"{dump['name']}: reads missing from the log")
                result[polarization] = "missing"
                continue
            average = np.array(average, dtype=np.int64)
            peak = np.array(peak, dtype=np.int64)
            if any(outside):
                self.problem(check, f"{dump['name']}: offsets 513 to 1023 of polarization {polarization} not zero")
            if not average.any() and not peak.any():
                result[polarization] = "zero"
                continue
            first = self.captures[polarization].block(average, peak, dump["m"])
            if first is None:
                result[polarization] = "no match"
                self.problem(check, f"{dump['name']}: polarization {'AB'[polarization]} matches no run of "
                                    f"{1 << dump['m']} captures ({self.nearest(polarization, average, dump['m'])})")
            else:
                result[polarization] = first
        result["swaps"] = None
        result["deferred"] = None
        if dump["before"] is not None:
            before, after = self.fields(dump["before"]), self.fields(dump["after"])
            if before is None or after is None:
                self.problem(check, f"{dump['name']}: MONITOR_STATUS reads missing")
                self.blocks[dump["name"]] = result
                return result
            for name in ("front", "full", "swaps", "m"):
                if before[name] != after[name]:
                    self.problem(check, f"{dump['name']}: MONITOR_STATUS {name} changed under hold, "
                                        f"{before[name]} to {after[name]}")
            if (before["front"], before["swaps"]) not in self.expected_status(dump["before"]):
                self.problem(check, f"{dump['name']}: MONITOR_STATUS front {before['front']} swaps {before['swaps']}, "
                                    f"{sorted(self.expected_status(dump['before']))} from the interrupts")
            full = tuple(int(isinstance(result[p], int)) for p in (0, 1))
            if before["full"] != full:
                self.problem(check, f"{dump['name']}: MONITOR_STATUS full bits {before['full']}, readings give {full}")
            if any(full) and before["m"] != dump["m"]:
                self.problem(check, f"{dump['name']}: MONITOR_STATUS front_average {before['m']}, block of m "
                                    f"{dump['m']}")
            if before["other"] or after["other"]:
                self.problem(check, f"{dump['name']}: MONITOR_STATUS has bits set outside its fields")
            result["swaps"] = before["swaps"]
            if after["waiting"]:
                release = self.log.writes[dump["release"]][2]
                swap = next(((irq, time) for irq, time in self.log.irqs if irq >= release), None)
                if swap is None or swap[0] - release > 8:
                    self.problem(check, f"{dump['name']}: the waiting swap was not made within 8 cycles of the "
                                        f"write that cleared hold")
                else:
                    result["deferred"] = swap[1]
        self.blocks[dump["name"]] = result
        return result

    def nearest(self, polarization, average, average_log2):
        captures = self.captures[polarization]
        count = 1 << average_log2
        best = None
        for first in range(0, len(captures.good) - count + 1):
            expected = sm.round_shift(captures.spectra[first:first + count].sum(axis=0), average_log2)
            wrong = int(np.sum(expected != average))
            if best is None or wrong < best[0]:
                best = (wrong, first)
        if best is None:
            return f"{len(captures.good)} good captures"
        return f"closest run at capture {best[1]} differs in {best[0]} of {sm.BINS} bins"

    def first_after(self, polarization, time):
        return next((n for n, capture in enumerate(self.captures[polarization].good) if capture["time"] > time),
                    None)

    def enable_writes(self):
        """(cycle, time) of every write that set enable while it was clear, each of which starts a block."""
        events = [(cycle, 0, None, None) for cycle, _ in self.log.resets]
        events += [(cycle, 1, value, time) for address, value, cycle, time in self.log.writes.values()
                   if address == CONTROL]
        starts = []
        enabled = False
        for cycle, kind, value, time in sorted(events, key=lambda event: (event[0], event[1])):
            if kind == 0:
                enabled = False
                continue
            if value & ENABLE and not enabled:
                starts.append((cycle, time))
            enabled = bool(value & ENABLE)
        return starts

    def start_of(self, dump):
        """(time, swap cycle) of what started the block held in a dump: the swap before the one that
        MONITOR_STATUS counts, or a later write that set enable, in which case the swap cycle is None."""
        result = self.blocks[dump["name"]]
        read = self.log.cycle(dump["before"]) if dump["before"] is not None else None
        if result["swaps"] is None or read is None:
            return None
        reset = max((cycle for cycle, _ in self.log.resets if cycle <= read), default=0)
        swaps = [(irq, time) for irq, time in self.log.irqs if reset <= irq <= read + 2]
        ends = [index for index in range(len(swaps)) if (index + 1) % 256 == result["swaps"]]
        if not ends:
            return None
        end = ends[-1]
        start = (swaps[end - 1][1], swaps[end - 1][0]) if end >= 1 else None
        for cycle, time in self.enable_writes():
            if reset <= cycle < swaps[end][0] and (start is None or time > start[0]):
                start = (time, None)
        return start

    def waited(self, swap_cycle):
        """A swap made within 8 cycles of a write that cleared hold is one that waited."""
        return any(address == CONTROL and not value & HOLD and 0 <= swap_cycle - cycle <= 8
                   for address, value, cycle, _ in self.log.writes.values())

    def follows(self, check, later, polarization):
        """Every block starts on the first capture written after the swap or enable write that started it,
        whether that swap waited or not."""
        b = self.blocks[later["name"]]
        if not isinstance(b[polarization], int):
            return
        start = self.start_of(later)
        if start is None:
            self.problem(check, f"{later['name']}: the swap or write that started the block is not known")
            return
        expected = self.first_after(polarization, start[0])
        if b[polarization] != expected:
            self.problem(check, f"{later['name']}: polarization {'AB'[polarization]} starts at capture "
                                f"{b[polarization]}, {expected} expected (the first written after the "
                                f"{'swap' if start[1] is not None else 'write that set enable'} at "
                                f"{start[0] / 1e6:.1f} us)")

    def whole(self, check, dumps, polarizations=(0, 1)):
        for dump in dumps:
            result = self.dump(check, dump)
            for polarization in polarizations:
                if not isinstance(result[polarization], int):
                    self.problem(check, f"{dump['name']}: polarization {'AB'[polarization]} {result[polarization]}")

    # steps

    def first_access(self, step):
        check = step["check"]
        values = [self.log.value(number) for number in step["reads"]]
        expected = [0, 0, sm.RANGE_RESET] + [0] * (len(values) - 3)
        first_cycle = self.log.cycle(step["reads"][0])
        resets = [cycle for cycle, _ in self.log.resets]
        release = None
        if step["reset"] is None:
            release = resets[0] if resets else None
        elif len(resets) > 1:
            release = resets[-1]
        if release is None or first_cycle is None or first_cycle != release:
            self.problem(check, f"first read not in the first cycle after the release ({first_cycle}, {release})")
        if values != expected:
            self.problem(check, f"read {['%08x' % v if v is not None else 'none' for v in values]}, expected "
                                f"{['%08x' % v for v in expected]}")
        self.detail(check, f"{len(values)} reads from the first cycle after a dp reset")

    def masks(self, step):
        check = step["check"]
        unit = sm.SpectrumMonitor()
        expected = []
        for (register, value), read in zip(step["writes"], [True, False, True, True, True]):
            unit.write(register, value)
            if read:
                expected.append(unit.read(register))
        values = [self.log.value(number) for number in step["reads"]]
        if values != expected:
            self.problem(check, f"MONITOR_RANGE and MONITOR_CONTROL read {values}, the model {expected}")
        others = [self.log.value(number) for number in step["others"]]
        if any(value != 0 for value in others):
            self.problem(check, f"addresses without a register read {others}")
        self.detail(check, "unused bits of MONITOR_RANGE and MONITOR_CONTROL, average codes up to 15, "
                           "0x0203 and 0x02ff")

    def blocks_step(self, step):
        check = step["check"]
        self.whole(check, step["dumps"])
        for later in step["dumps"][1:]:
            for polarization in (0, 1):
                self.follows(check, later, polarization)
        for number in step.get("empty", []):
            if self.log.value(number) != 0:
                self.problem(check, "a bin read non-zero before the first swap")
        self.detail(check, ", ".join(f"{dump['name']} (m {dump['m']}) captures "
                                     f"{self.blocks[dump['name']][0]} and {self.blocks[dump['name']][1]}"
                                     for dump in step["dumps"]))

    def fresh(self, step):
        """The chapter's rule that every spectrum is made from words taken after the last swap, on blocks
        whose swap did not wait."""
        check = step["check"]
        self.whole(check, step["dumps"])
        early = []
        for dump in step["dumps"]:
            start = self.start_of(dump)
            if start is None or start[1] is None:
                self.problem(check, f"{dump['name']}: the swap that started the block is not known")
                continue
            if self.waited(start[1]):
                self.problem(check, f"{dump['name']}: the swap that started the block waited under hold")
            for polarization in (0, 1):
                result = self.blocks[dump["name"]][polarization]
                if not isinstance(result, int):
                    continue
                capture = self.captures[polarization].good[result]
                if capture["time"] < start[0]:
                    early.append(f"{dump['name']} {'AB'[polarization]} {(start[0] - capture['time']) / 1e6:.1f} us")
        if early:
            self.problem(check, f"first capture written before the swap that started its block: {', '.join(early)}")
        self.detail(check, f"{len(step['dumps'])} blocks after swaps that did not wait")

    def hold(self, step):
        check = step["check"]
        held, deferred, after = step["dumps"]
        self.whole(check, step["dumps"])
        # no swap from the cycle after the hold write to the cycle of the write that clears it
        hold_start = self.log.writes[held["hold"]][2]
        hold_end = self.log.writes[held["release"]][2]
        inside = [irq for irq, _ in self.log.irqs if hold_start + 2 <= irq <= hold_end + 1]
        if inside:
            self.problem(check, f"interrupt at cycle {inside[0]} while hold was set")
        delay = next((irq - hold_end for irq, _ in self.log.irqs if irq > hold_end), None)
        fields = self.fields(held["after"])
        if not fields or not fields["waiting"]:
            self.problem(check, f"MONITOR_STATUS waiting not set after a hold of {hold_end - hold_start} cycles")
        if self.blocks[held["name"]]["deferred"] is None:
            self.problem(check, "the swap that waited was not made when hold was cleared")
        for polarization in (0, 1):
            self.follows(check, deferred, polarization)
            self.follows(check, after, polarization)
        self.detail(check, f"hold for {hold_end - hold_start} cycles, interrupt {delay} cycles after the request "
                           f"that cleared it; blocks {[self.blocks[d['name']][0] for d in step['dumps']]} "
                           f"and {[self.blocks[d['name']][1] for d in step['dumps']]}")

    def hold_abandoned(self, step):
        check = step["check"]
        waiting = self.fields(step["waiting"])
        after = self.fields(step["after"])
        if not waiting or not waiting["waiting"]:
            self.problem(check, "MONITOR_STATUS waiting not set before enable was cleared")
        if not after or after["waiting"] or after["swaps"] != waiting["swaps"]:
            self.problem(check, f"after enable was cleared MONITOR_STATUS reads {self.log.value(step['after'])}")
        start, end = self.log.cycle(step["waiting"]), self.log.cycle(step["after"])
        if any(start <= irq <= end for irq, _ in self.log.irqs):
            self.problem(check, "the waiting swap was made after enable was cleared")
        self.detail(check, f"MONITOR_STATUS {self.log.value(step['waiting']) or 0:08x} with the swap waiting, "
                           f"{self.log.value(step['after']) or 0:08x} {end - start} cycles after enable was cleared")

    def ranges(self, step):
        check = step["check"]
        dump = step["dump"]
        self.whole(check, [dump])
        full = {}
        for polarization in (0, 1):
            for peak in (False, True):
                for k in range(sm.BINS):
                    full[(polarization, peak, k)] = self.log.value(dump["reads"][(polarization, peak, k)])
        wrong = 0
        settings = set()
        for first, last, polarization, peak, k, number in step["reads"]:
            value = self.log.value(number)
            settings.add((first, last))
            if polarization is None:
                expected = (first | last << 16)
                if value != expected:
                    wrong += 1
                    self.problem(check, f"MONITOR_RANGE read {value} after ({first}, {last})")
                continue
            inside = first <= k <= last and k < sm.BINS
            expected = full[(polarization, peak, k)] if inside else 0
            if value != expected:
                wrong += 1
                if wrong <= 3:
                    self.problem(check, f"range ({first}, {last}) bin {k} of {'AB'[polarization]} "
                                        f"{'peak' if peak else 'average'} read {value}, {expected} expected")
        self.detail(check, f"{len(step['reads'])} reads over {len(settings)} range settings, {wrong} wrong")

    def glitch(self, step):
        check = step["check"]
        polarization = step["polarization"]
        other = 1 - polarization
        results = [self.dump(check, dump) for dump in step["dumps"]]
        glitches = self.log.glitches[polarization]
        if not glitches:
            self.problem(check, "no word was taken out of a capture")
            return
        latency = self.captures[polarization].latency or 0
        hit = [capture for capture in self.captures[polarization].all
               if capture["length"] == POINTS and capture["start"] <= glitches[0][0] + latency <= capture["end"]]
        if not hit or hit[0]["good"]:
            self.problem(check, "the capture with the word without ok was not seen as such")
        zero = [n for n, result in enumerate(results) if result[polarization] == "zero"]
        if len(zero) != 1:
            self.problem(check, f"{len(zero)} blocks of {'AB'[polarization]} read zero, one expected")
        self.whole(check, step["dumps"], (other,))
        for later in step["dumps"][1:]:
            self.follows(check, later, other)
            self.follows(check, later, polarization)
        self.detail(check, f"blocks of {'AB'[polarization]}: " +
                    ", ".join(str(result[polarization]) for result in results))

    def adc_reset(self, step):
        check = step["check"]
        polarization = step["polarization"]
        other = 1 - polarization
        results = [self.dump(check, dump) for dump in step["dumps"]]
        downs = [event for event in self.log.adc[polarization] if event[0] == 0]
        ups = [event for event in self.log.adc[polarization] if event[0] == 1 and downs and event[3] > downs[0][3]]
        if not ups:
            self.problem(check, "reset events missing from the log")
            return
        release_time = ups[0][3]
        self.whole(check, step["dumps"], (other,))
        for later in step["dumps"][1:]:
            self.follows(check, later, other)
            self.follows(check, later, polarization)
        if results[2][polarization] != "zero":
            self.problem(check, f"the block taken while {'AB'[polarization]} was down does not read zero")
        last = results[-1][polarization]
        if not isinstance(last, int):
            self.problem(check, f"{'AB'[polarization]} not back 3 blocks after its reset ended")
        else:
            used = self.captures[polarization].good[last:last + (1 << step["dumps"][-1]["m"])]
            early = [capture["start"] for capture in used if capture["time"] < release_time]
            if early:
                self.problem(check, f"capture from word {early[0]} before the reset ended is used")
        value = self.log.value(step["first_read"])
        if value is None or (value & 1, (value >> 8) & 0xFF) not in self.expected_status(step["first_read"]):
            self.problem(check, "MONITOR_STATUS read as the domain left reset is wrong")
        self.detail(check, f"blocks of {'AB'[polarization]}: " +
                    ", ".join(str(result[polarization]) for result in results) +
                    f"; of {'AB'[other]}: " + ", ".join(str(result[other]) for result in results))

    def enable(self, step):
        check = step["check"]
        self.whole(check, [step["before"], step["after"]])
        before = self.dump(check, step["before"])
        off = self.dump(check, step["off"])
        after = self.dump(check, step["after"])
        enable_time = self.log.writes[step["enabled"]][3]
        for polarization in (0, 1):
            if off[polarization] != before[polarization]:
                self.problem(check, f"front buffer of {'AB'[polarization]} changed after enable was cleared")
            if not isinstance(after[polarization], int):
                continue
            expected = self.first_after(polarization, enable_time)
            if after[polarization] != expected:
                self.problem(check, f"{'AB'[polarization]} block after enable starts at capture {after[polarization]}, "
                                    f"the first written after enable is {expected}")
        statuses = [self.status(number) for number in step["status"]]
        if statuses[0] != statuses[1]:
            self.problem(check, f"MONITOR_STATUS changed while disabled, {statuses}")
        quiet_start, quiet_end = self.log.cycle(step["status"][0]), self.log.cycle(step["status"][1])
        if any(quiet_start <= irq <= quiet_end for irq, _ in self.log.irqs):
            self.problem(check, "an interrupt while disabled")
        self.detail(check, f"blocks before {before[0]} {before[1]}, after {after[0]} {after[1]}")

    def after_reset(self, step):
        check = step["check"]
        self.whole(check, [step["dump"]])
        result = self.blocks[step["dump"]["name"]]
        release = self.log.resets[-1][1] if len(self.log.resets) > 1 else None
        for polarization in (0, 1):
            if not isinstance(result[polarization], int):
                continue
            reload = max((time for _, time in self.log.reloads[polarization] if release and time > release),
                         default=None)
            capture = self.captures[polarization].good[result[polarization]]
            if reload is None or capture["time"] < reload:
                self.problem(check, f"{'AB'[polarization]} uses a capture written before its reload request")
        if self.log.value(step["range_read"]) != step["range_value"]:
            self.problem(check, "MONITOR_RANGE written right after the reset did not read back")
        if result.get("swaps") != 1:
            self.problem(check, f"swap count {result.get('swaps')} at the first swap after the reset")
        self.detail(check, f"first block after the reset from captures {result[0]} and {result[1]}")

    def wrap(self, step):
        check = step["check"]
        wrong = 0
        for number in step["statuses"]:
            if self.status(number) not in self.expected_status(number):
                wrong += 1
        counts = [self.status(number) for number in step["statuses"]]
        if len(self.log.irqs) - self.log.irqs_before(self.log.resets[-1][0]) < 256:
            self.problem(check, "fewer than 256 swaps after the last reset")
        if wrong:
            self.problem(check, f"{wrong} MONITOR_STATUS reads differ from the interrupts counted")
        self.detail(check, f"{len(counts)} reads, last {counts[-1] if counts else None}")


def check(report, script, log_path, words):
    log = Log(log_path)
    checker = Checker(log, words)
    handlers = {"first_access": checker.first_access, "masks": checker.masks, "blocks": checker.blocks_step,
                "fresh": checker.fresh, "hold": checker.hold, "hold_abandoned": checker.hold_abandoned,
                "ranges": checker.ranges, "glitch": checker.glitch, "adc_reset": checker.adc_reset,
                "enable": checker.enable, "after_reset": checker.after_reset, "wrap": checker.wrap}

    # captures themselves
    faults = log.faults + checker.captures[0].faults + checker.captures[1].faults
    counts = [len(captures.all) for captures in checker.captures]
    good = [len(captures.good) for captures in checker.captures]
    latency = [captures.latency for captures in checker.captures]
    ok_bits = [captures.ok_bit for captures in checker.captures]
    ok = not faults and None not in latency and None not in ok_bits and min(good) > 0
    report.result("captures", ok, f"{counts[0]} and {counts[1]} captures written, {good[0]} and {good[1]} "
                                  f"complete with every word ok, port-to-write latency {latency}, ok bit {ok_bits}"
                                  + (f"; {faults[0]}" if faults else ""))
    if log.end is None:
        report.fail("finished", "the log has no end line")
    elif log.end[2]:
        report.fail("irq_pulse", f"monitor_irq high for two cycles in a row {log.end[2]} times")
    else:
        report.passed("irq_pulse", f"{log.end[1]} one-cycle pulses")

    for step in script.steps:
        try:
            handlers[step["kind"]](step)
        except (KeyError, TypeError, ValueError, IndexError) as error:
            checker.problem(step["check"], f"check could not run: {error!r}")
    for name in script.checks():
        problems = checker.problems.get(name, [])
        details = "; ".join(checker.details.get(name, []))
        if problems:
            report.fail(name, f"{problems[0]}" + (f" (+{len(problems) - 1} more)" if len(problems) > 1 else "")
                        + f"; {details}")
        else:
            report.passed(name, details)
