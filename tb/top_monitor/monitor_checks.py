from pathlib import Path

import numpy as np

import sim

sim.sys_path_model()
from xpic import spectrum_monitor as sm

IMAGE = 0x0001
INTERRUPT_STATUS = 0x0004
CONTROL = sm.MONITOR_CONTROL
RANGE = sm.MONITOR_RANGE
STATUS = sm.MONITOR_STATUS
ENABLE = 1
HOLD = 2
MONITOR_INTERRUPT = 1 << 9

# limits of the requirements
LINEARITY_DB = 1.0
POLARIZATION_MATCH_DB = 1.0
SPAN_DB = 50.0

# A block of one spectrum per polarization takes about 128 us (8,959 dp cycles in the unit testbench).
# The read that must meet a swap starts this long before the swap is due, from the period of the two
# swaps before it.
BLOCK_US = 128
STRADDLE_LEAD_US = 12

# Tones on both inputs, as bin positions and levels in dBFS. The first six span 50 dB at one offset
# from the bin centre, so that they share one scalloping loss. The others sit at the ends of the
# range where the bin rule holds and at offsets up to 0.45 bin.
LEVEL_TONES = [(40.25, -6.0), (120.25, -16.0), (200.25, -26.0), (290.25, -36.0), (380.25, -46.0), (460.25, -56.0)]
EDGE_TONES = [(2.55, -30.0), (17.3, -30.0), (255.55, -30.0), (340.45, -30.0), (509.45, -30.0)]
TONES = LEVEL_TONES + EDGE_TONES
RANGE_TONE = 255.55

# single-tone sweep of the full variant
SWEEP_POSITION = 28.0e6 / sm.BIN_SPACING + 0.3
SWEEP_LEVELS = np.arange(-1.0, -52.0, -1.0)
SWEEP_SEGMENT_US = 450
WORDS_PER_US = 112


def bin_of(position):
    return int(sm.tone_bin(position * sm.BIN_SPACING))


def address(polarization, k, peak=False):
    return sm.DATA_BASE + sm.POLARIZATION_STRIDE * polarization + (sm.PEAK_OFFSET if peak else 0) + k


def tones(count, components, rng, noise):
    n = np.arange(count)
    signal = rng.standard_normal(count) * noise
    for position, level in components:
        frequency = position * sm.BIN_SPACING / sm.SAMPLE_RATE
        signal += 32767 * 10 ** (level / 20) * np.cos(2 * np.pi * frequency * n + rng.uniform(0, 2 * np.pi))
    return np.clip(np.round(signal), -32768, 32767).astype(np.int64)


def range_settings(k):
    """Every side of both boundaries against the tone's bin, and the settings beyond bin 512."""
    combos = [(first, last) for first in (k - 1, k, k + 1) for last in (k - 1, k, k + 1)]
    return combos + [(0, 1023), (513, 1023), (1023, 0), (0, 512)]


class Prefixed:
    def __init__(self, report, prefix):
        self.report = report
        self.prefix = prefix

    def result(self, name, ok, reason=""):
        return self.report.result(self.prefix + name, ok, reason)


class Script:
    def __init__(self):
        self.lines = []

    def command(self, text):
        self.lines.append(text)
        return len(self.lines)

    def write(self, register, value):
        return self.command(f"write {register:04x} {value & 0xFFFFFFFF:08x}")

    def read(self, register):
        return self.command(f"read {register:04x}")

    def wait(self, microseconds):
        return self.command(f"wait {int(microseconds)}")

    def words(self, count):
        return self.command(f"words {int(count)}")

    def swaps(self, count, limit_us):
        return self.command(f"swaps {count} {int(limit_us)}")

    def straddle(self, lead_us, limit_us):
        return self.command(f"straddle {int(lead_us)} {int(limit_us)}")

    def save(self, path):
        Path(path).write_text("\n".join(self.lines) + "\n")


class Log:
    def __init__(self, path):
        self.reads, self.writes, self.swaps, self.words, self.irq_rises = {}, {}, {}, {}, []
        self.booted = None
        self.periods = []
        self.end = None
        self.faults = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            try:
                if fields[0] == "R":
                    self.reads[int(fields[1])] = (int(fields[2], 16), int(fields[3], 16), int(fields[4]),
                                                  int(fields[5]))
                elif fields[0] == "W":
                    self.writes[int(fields[1])] = int(fields[4])
                elif fields[0] == "S":
                    self.swaps[int(fields[1])] = (fields[2] == "1", int(fields[3], 16), int(fields[4]))
                elif fields[0] == "N":
                    self.words[int(fields[1])] = min(int(fields[2]), int(fields[3]))
                elif fields[0] == "Q":
                    self.irq_rises.append(int(fields[1]))
                elif fields[0] == "T":
                    self.periods.append(int(fields[2]))
                elif fields[0] == "B":
                    self.booted = fields[1] == "1"
                elif fields[0] == "E":
                    self.end = int(fields[3])
                elif fields[0] != "M":
                    self.faults.append(f"line {number} unparsed")
            except (IndexError, ValueError):
                self.faults.append(f"line {number} unparsed")

    def value(self, number):
        return self.reads[number][1] if number in self.reads else None


def status_fields(value):
    if value is None:
        return None
    return {"front": value & 1, "waiting": (value >> 1) & 1, "full": (value >> 2) & 3, "swaps": (value >> 8) & 0xFF,
            "m": (value >> 16) & 0xF}


class Results:
    def __init__(self, report):
        self.report = report
        self.problems = {}
        self.details = {}

    def problem(self, check, text):
        self.problems.setdefault(check, []).append(text)

    def detail(self, check, text):
        self.details.setdefault(check, []).append(text)

    def finish(self, names):
        for name in names:
            problems = self.problems.get(name, [])
            details = "; ".join(self.details.get(name, []))
            if problems:
                more = f" (+{len(problems) - 1} more)" if len(problems) > 1 else ""
                self.report.result(name, False, problems[0] + more + (f"; {details}" if details else ""))
            else:
                self.report.result(name, True, details)


class UpgradePlan:
    checks = ["image_register", "reset_values", "tone_bins", "range_settings", "linearity", "polarization_match",
              "hold_protocol", "swap_count_protocol", "interrupt"]

    def __init__(self, full):
        self.full = full
        self.script = Script()
        rng = np.random.default_rng(31)
        steady_us = 9000 if full else 2000
        self.steady_words = steady_us * WORDS_PER_US
        words = [tones(self.steady_words, TONES, rng, 3.0) for _ in (0, 1)]
        self.sweep_starts = []
        if full:
            for level in SWEEP_LEVELS:
                self.sweep_starts.append(self.steady_words + len(self.sweep_starts) * SWEEP_SEGMENT_US * WORDS_PER_US)
                for polarization in (0, 1):
                    words[polarization] = np.concatenate(
                        (words[polarization], tones(SWEEP_SEGMENT_US * WORDS_PER_US, [(SWEEP_POSITION, level)], rng, 1.0)))
        self.words = words
        self.limit_us = (steady_us + len(self.sweep_starts) * SWEEP_SEGMENT_US) + 500
        self.build()

    def build(self):
        s = self.script
        self.image = s.read(IMAGE)
        self.reset_reads = [s.read(CONTROL), s.read(RANGE), s.read(STATUS)]
        s.write(CONTROL, ENABLE)
        s.swaps(2, 4 * BLOCK_US)

        # one held block, read tone by tone and over the range settings
        s.write(CONTROL, ENABLE | HOLD)
        self.held_status = s.read(STATUS)
        self.tone_reads = {}
        for position, _ in TONES:
            k = bin_of(position)
            span = range(max(k - 3, 0), min(k + 3, 512) + 1) if self.full else range(k - 1, k + 2)
            for polarization in (0, 1):
                for b in span:
                    self.tone_reads[(polarization, b)] = s.read(address(polarization, b))
        if self.full:
            for polarization in (0, 1):
                for b in list(range(sm.BINS)) + [513, 777, 1023]:
                    if (polarization, b) not in self.tone_reads:
                        self.tone_reads[(polarization, b)] = s.read(address(polarization, b))
        self.range_reads = []
        range_tones = [RANGE_TONE, 2.55, 509.45] if self.full else [RANGE_TONE]
        for position in range_tones:
            k = bin_of(position)
            settings = range_settings(k) if position == RANGE_TONE or self.full else \
                [(k, k), (k + 1, 512), (0, k), (0, k - 1)]
            for first, last in settings:
                s.write(RANGE, first | last << 16)
                for polarization in ((0, 1) if self.full else (0,)):
                    for b in sorted({k - 1, k, k + 1} | ({512, 513} if last > 512 else set())):
                        self.range_reads.append((position, first, last, polarization, b,
                                                 s.read(address(polarization, b))))
        s.write(RANGE, 512 << 16)
        self.held_again = s.read(STATUS)
        k = bin_of(RANGE_TONE)
        self.reread = {(0, b): s.read(address(0, b)) for b in (k - 1, k, k + 1)}
        self.interrupt = s.read(INTERRUPT_STATUS)
        self.release = s.write(CONTROL, ENABLE)
        self.released = s.read(STATUS)

        # a range read with hold at 0, checked by the swap count around it and a held read after it
        self.protocol = []
        span = range(k - 4, k + 5)
        for kind in (("clean", "straddle") * (3 if self.full else 1)):
            if kind == "straddle":
                s.straddle(STRADDLE_LEAD_US, 3 * BLOCK_US)
            else:
                s.swaps(1, 3 * BLOCK_US)
            before = s.read(STATUS)
            free = [s.read(address(0, b)) for b in span]
            s.write(CONTROL, ENABLE | HOLD)
            after = s.read(STATUS)
            held = [s.read(address(0, b)) for b in span]
            s.write(CONTROL, ENABLE)
            self.protocol.append((kind, before, free, after, held))

        # Single-tone sweep. A capture is taken about one block ahead of its spectrum, so the block that
        # ends at the third swap after the first word of a level is the first one wholly inside it.
        self.sweep = []
        for level, start in zip(SWEEP_LEVELS, self.sweep_starts):
            k = bin_of(SWEEP_POSITION)
            waited = s.words(start + 2000)
            s.swaps(3, 4 * BLOCK_US)
            s.write(CONTROL, ENABLE | HOLD)
            reads = [s.read(address(polarization, k)) for polarization in (0, 1)]
            s.write(CONTROL, ENABLE)
            self.sweep.append((level, reads, waited, start))
        s.command("mark end")

    def check(self, report, log_path):
        log = Log(log_path)
        results = Results(report)
        value = log.value

        if not log.booted:
            results.problem("image_register", "IDENTITY never read after the host reset")
        image = value(self.image)
        if image != 0x02:
            results.problem("image_register", f"IMAGE read {image}")
        results.detail("image_register", f"IMAGE {image}")

        reset = [value(number) for number in self.reset_reads]
        if reset != [0, sm.RANGE_RESET, 0]:
            results.problem("reset_values", f"MONITOR_CONTROL, _RANGE and _STATUS read {reset} after the host reset")
        results.detail("reset_values", "MONITOR_CONTROL, MONITOR_RANGE and MONITOR_STATUS after the host reset")

        # tones in their bins
        readings = {key: value(number) for key, number in self.tone_reads.items()}
        if None in readings.values():
            results.problem("tone_bins", "reads missing from the log")
            results.finish(self.checks)
            return
        lost = 0
        for position, level in TONES:
            k = bin_of(position)
            for polarization in (0, 1):
                around = {b: readings[(polarization, b)] for b in range(k - 3, k + 4) if (polarization, b) in readings}
                largest = max(around, key=around.get)
                if largest != k or sum(1 for v in around.values() if v == around[k]) > 1:
                    lost += 1
                    results.problem("tone_bins", f"tone at bin {position} of {'AB'[polarization]} reads largest in bin "
                                                 f"{largest}, {k} computed ({around})")
        if self.full:
            for polarization in (0, 1):
                spectrum = np.array([readings[(polarization, b)] for b in range(sm.BINS)])
                strongest = bin_of(max(TONES, key=lambda tone: tone[1])[0])
                if int(np.argmax(spectrum)) != strongest:
                    results.problem("tone_bins", f"{'AB'[polarization]} reads largest in bin {int(np.argmax(spectrum))}")
                if any(readings[(polarization, b)] for b in (513, 777, 1023)):
                    results.problem("tone_bins", "offsets above 512 read non-zero")
        results.detail("tone_bins", f"{len(TONES)} tones from bin {min(t[0] for t in TONES)} to "
                                    f"{max(t[0] for t in TONES)} on both inputs, {lost} outside their computed bin")

        # range settings, against the reads at the default range of the same held block
        wrong = 0
        for position, first, last, polarization, b, number in self.range_reads:
            got = value(number)
            inside = first <= b <= last and b < sm.BINS
            expected = readings.get((polarization, b), None) if inside else 0
            if expected is None:
                expected = "in range"
                ok = got is not None and got > 0
            else:
                ok = got == expected
            if not ok:
                wrong += 1
                if wrong <= 2:
                    results.problem("range_settings", f"range ({first}, {last}) bin {b} of {'AB'[polarization]} read "
                                                      f"{got}, {expected} expected")
        for position in {entry[0] for entry in self.range_reads}:
            k = bin_of(position)
            for first, last in {(entry[1], entry[2]) for entry in self.range_reads if entry[0] == position}:
                for polarization in (0, 1):
                    inside = {entry[4]: value(entry[5]) for entry in self.range_reads
                              if entry[:4] == (position, first, last, polarization) and first <= entry[4] <= last}
                    if inside and first <= k <= last and max(inside, key=inside.get) != k:
                        results.problem("range_settings", f"range ({first}, {last}) puts the tone of bin {k} in "
                                                          f"bin {max(inside, key=inside.get)}")
        settings = {(entry[0], entry[1], entry[2]) for entry in self.range_reads}
        results.detail("range_settings", f"{len(self.range_reads)} reads over {len(settings)} range settings around "
                                         f"bins {sorted({bin_of(p) for p, _, _ in settings})}, {wrong} wrong")

        # linearity and the two polarizations
        errors = {}
        for polarization in (0, 1):
            measured = np.array([sm.to_db(readings[(polarization, bin_of(p))]) for p, _ in LEVEL_TONES])
            levels = np.array([level for _, level in LEVEL_TONES])
            errors[polarization] = measured - levels
            deviation = np.abs(errors[polarization] - errors[polarization][0])
            if deviation.max() > LINEARITY_DB:
                results.problem("linearity", f"{'AB'[polarization]}: {deviation.max():.2f} dB from the line of the "
                                             f"{levels[0]:.0f} dBFS tone")
            results.detail("linearity", f"{'AB'[polarization]} largest deviation {deviation.max():.2f} dB over "
                                        f"{levels[0] - levels[-1]:.0f} dB (six tones in one block)")
        match = np.abs(errors[0] - errors[1])
        if match.max() > POLARIZATION_MATCH_DB:
            results.problem("polarization_match", f"A and B differ by {match.max():.2f} dB")
        results.detail("polarization_match", f"largest difference {match.max():.2f} dB over six tones")
        if self.sweep:
            self.check_sweep(results, log)

        # hold
        held = status_fields(value(self.held_status))
        again = status_fields(value(self.held_again))
        released = status_fields(value(self.released))
        if None in (held, again, released):
            results.problem("hold_protocol", "MONITOR_STATUS reads missing")
        else:
            held_us = (log.reads[self.held_again][2] - log.reads[self.held_status][2]) / 1e6
            if (held["front"], held["swaps"]) != (again["front"], again["swaps"]):
                results.problem("hold_protocol", f"swap under hold, {held} then {again}")
            if not again["waiting"]:
                results.problem("hold_protocol", f"no swap waiting after {held_us:.0f} us of hold")
            if released["swaps"] != (again["swaps"] + 1) & 0xFF or released["waiting"]:
                results.problem("hold_protocol", f"MONITOR_STATUS {released} after hold was cleared")
            changed = [b for (p, b), number in self.reread.items() if value(number) != readings[(p, b)]]
            if changed:
                results.problem("hold_protocol", f"bins {changed} changed under hold")
            results.detail("hold_protocol", f"{held_us:.0f} us of hold over {len(self.tone_reads) + len(self.range_reads)}"
                                            f" reads, swap count {held['swaps']} to {released['swaps']} at the release")

        # swap count
        straddles = 0
        clean = 0
        for kind, before, free, after, held_reads in self.protocol:
            first, last = status_fields(value(before)), status_fields(value(after))
            free_values = [value(number) for number in free]
            held_values = [value(number) for number in held_reads]
            if first is None or last is None:
                results.problem("swap_count_protocol", "reads missing")
                continue
            if first["swaps"] == last["swaps"]:
                clean += 1
                if free_values != held_values:
                    results.problem("swap_count_protocol", f"{kind} read with an unchanged swap count differs from the "
                                                           f"held buffer")
            else:
                straddles += 1
            if kind == "straddle" and first["swaps"] == last["swaps"]:
                results.problem("swap_count_protocol", "the read meant to meet a swap did not")
        if not clean:
            results.problem("swap_count_protocol", "no read without a swap")
        periods = ", ".join(f"{period / 1e6:.1f}" for period in log.periods)
        results.detail("swap_count_protocol", f"{clean} reads with an unchanged swap count equal the held buffer, "
                                              f"{straddles} met a swap and were flagged by the count (block period "
                                              f"{periods} us)")

        interrupt = value(self.interrupt)
        if interrupt is None or not interrupt & MONITOR_INTERRUPT:
            results.problem("interrupt", f"INTERRUPT_STATUS {interrupt} after swaps")
        results.detail("interrupt", f"INTERRUPT_STATUS {interrupt:08x}" if interrupt is not None else "")
        results.finish(self.checks + (["linearity_sweep", "polarization_sweep"] if self.sweep else []))

    def check_sweep(self, results, log):
        values = np.array([[log.value(number) or 0 for number in reads] for _, reads, _, _ in self.sweep],
                          dtype=float)
        levels = np.array([level for level, _, _, _ in self.sweep])
        late = [level for level, _, waited, start in self.sweep
                if log.words.get(waited, start + 10 ** 9) > start + 2000 + 50 * WORDS_PER_US]
        if late:
            results.problem("linearity_sweep", f"the reads fell behind the level segments from {late[0]:.0f} dBFS")
        for polarization in (0, 1):
            error = sm.to_db(values[:, polarization]) - levels
            deviation = np.abs(error - error[0])
            if deviation.max() > LINEARITY_DB:
                worst = int(np.argmax(deviation))
                results.problem("linearity_sweep", f"{'AB'[polarization]} at {levels[worst]:.0f} dBFS is "
                                                   f"{deviation[worst]:.2f} dB off the line")
            results.detail("linearity_sweep", f"{'AB'[polarization]} largest deviation {deviation.max():.2f} dB, "
                                              f"{levels[0]:.0f} to {levels[-1]:.0f} dBFS in 1 dB steps")
        match = np.abs(sm.to_db(values[:, 0]) - sm.to_db(values[:, 1]))
        if match.max() > POLARIZATION_MATCH_DB:
            results.problem("polarization_sweep", f"A and B differ by {match.max():.2f} dB at "
                                                  f"{levels[int(np.argmax(match))]:.0f} dBFS")
        results.detail("polarization_sweep", f"largest difference {match.max():.2f} dB")


class ShippingPlan:
    checks = ["image_register", "monitor_addresses"]

    def __init__(self):
        self.script = Script()
        rng = np.random.default_rng(32)
        self.words = [tones(500 * WORDS_PER_US, TONES, rng, 3.0) for _ in (0, 1)]
        self.limit_us = 1200
        s = self.script
        self.image = s.read(IMAGE)
        addresses = [CONTROL, RANGE, STATUS, 0x02FF, address(0, 0), address(0, 256), address(0, 5, True),
                     address(1, 512), address(1, 40, True), sm.DATA_END]
        self.before = [s.read(a) for a in addresses]
        s.write(CONTROL, ENABLE | 2 << 8)
        s.write(RANGE, 5 | 300 << 16)
        s.wait(2 * BLOCK_US)
        self.after = [s.read(a) for a in addresses]
        self.interrupt = s.read(INTERRUPT_STATUS)
        s.command("mark end")

    def check(self, report, log_path):
        log = Log(log_path)
        results = Results(report)
        image = log.value(self.image)
        if not log.booted or image != 0x01:
            results.problem("image_register", f"IMAGE read {image}")
        results.detail("image_register", f"IMAGE {image}")
        values = [log.value(number) for number in self.before + self.after]
        interrupt = log.value(self.interrupt)
        if any(v != 0 for v in values):
            results.problem("monitor_addresses", f"monitor addresses read {[hex(v) if v is not None else v for v in values]}")
        if interrupt is None or interrupt & MONITOR_INTERRUPT:
            results.problem("monitor_addresses", f"INTERRUPT_STATUS {interrupt}")
        results.detail("monitor_addresses", f"{len(values)} reads of monitor registers and data before and after "
                                            f"writes to MONITOR_CONTROL and MONITOR_RANGE read zero, INTERRUPT_STATUS "
                                            f"{interrupt:08x}" if interrupt is not None else "")
        results.finish(self.checks)
