#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
import sim  # noqa: E402

sim.sys_path_model()
from xpic import service_link as sl  # noqa: E402
from xpic import waveform as wf  # noqa: E402

NAME = "tx_service_smoke"
COLUMNS = ("start", "request_a", "request_b", "erased", "survivor_a", "survivor_b", "frame_valid", "frame_good",
           "far_a", "far_b", "far_blank", "cap_a", "cap_b", "freq_valid", "freq", "rst")
RESET_CYCLES = 3


def column(name):
    return COLUMNS.index(name)


class Stimulus:
    """Cycle lines in the order of COLUMNS. Levels hold until changed, pulses last one cycle."""

    def __init__(self, rng, cycles, starts_per_cycle):
        self.rng = rng
        self.lines = np.zeros((cycles, len(COLUMNS)), dtype=np.int64)
        self.lines[:, column("request_a")] = 2
        self.lines[:, column("request_b")] = 2
        self.lines[:RESET_CYCLES, column("rst")] = 1
        self.starts = []
        cycle = RESET_CYCLES + 2
        while cycle < cycles - 8:
            self.starts.append(cycle)
            cycle += int(rng.integers(1, 2 * starts_per_cycle))
        self.lines[self.starts, column("start")] = 1

    def level(self, name, first, value):
        self.lines[first:, column(name)] = value

    def bit(self, name, first, bit, value):
        index = column(name)
        if value:
            self.lines[first:, index] |= 1 << bit
        else:
            self.lines[first:, index] &= ~(1 << bit)

    def far_frame(self, cycle, pol, good, freq, blank, cap):
        """frame_valid at cycle, and the far_* fields of a good frame from the cycle after, as the estimator
        gives them."""
        self.lines[cycle, column("frame_valid")] |= 1 << pol
        if good:
            self.lines[cycle, column("frame_good")] |= 1 << pol
            self.level(("far_a", "far_b")[pol], cycle + 1, freq & 0x3FFF)
            self.bit("far_blank", cycle + 1, pol, blank)
            self.level(("cap_a", "cap_b")[pol], cycle + 1, cap)

    def measurement(self, cycle, field):
        self.lines[cycle, column("freq_valid")] = 1
        self.lines[cycle, column("freq")] = field

    def reset(self, first, length):
        self.lines[first:first + length, column("rst")] = 1


def positions(stimulus):
    """Position of every symbol start, counted from each reset."""
    out = {}
    position = 0
    starts = set(stimulus.starts)
    for cycle in range(len(stimulus.lines)):
        if stimulus.lines[cycle, column("rst")]:
            position = 0
            continue
        if cycle in starts:
            out[cycle] = position
            position = (position + 1) % wf.PILOT_CYCLE
    return out


def build_stimulus(rng, pilot_cycles, reset_cycle):
    """A link that starts, settles its frequency loop, raises the orders, loses receiver B and gets it back,
    with far-end blanking and caps, random order requests, bad frames and one reset in traffic."""
    spacing = 3
    cycles = pilot_cycles * wf.PILOT_CYCLE * spacing + 200
    stimulus = Stimulus(rng, cycles, spacing)
    starts = stimulus.starts
    place = positions(stimulus)
    cycle_starts = [cycle for cycle in starts if place.get(cycle) == 0]

    def start_of(cycle_index, position):
        first = cycle_starts[min(cycle_index, len(cycle_starts) - 1)]
        index = starts.index(first) + position
        return starts[min(index, len(starts) - 1)]

    # far frames of both polarizations, each at its own phase, and the far end's measurements
    phases = rng.integers(0, wf.PILOT_CYCLE, 2)
    for k in range(pilot_cycles):
        for pol in range(2):
            cycle = start_of(k, int(phases[pol])) + int(rng.integers(0, 3))
            if k < 3:
                freq = int(rng.choice([1500, -700, sl.FREQ_NONE]))
            elif k % 9 == 7:
                freq = int(rng.choice([60, -45, -8192 + 1]))
            elif k % 2 == 0:
                freq = int(rng.integers(-sl.RESIDUAL_FIELD, sl.RESIDUAL_FIELD + 1))
            else:
                freq = sl.FREQ_NONE
            # A's first corrections run what is owed into its limit
            if pol == 0 and k < 3:
                freq = sl.FREQ_LIMIT
            blank = pol == 1 and 6 <= k < 9 or bool(rng.random() < 0.08)
            cap = int(rng.choice([4, 6, 8])) if (pol == 0 and 6 <= k < 10) or rng.random() < 0.1 else 0
            good = rng.random() > 0.1
            stimulus.far_frame(cycle, pol, good, freq, blank, cap)

        # own measurements at the receive cycle's end, with the field limit now and then
        cycle = start_of(k, int(rng.integers(0, wf.PILOT_CYCLE)))
        stimulus.measurement(cycle, int(rng.choice([int(rng.integers(-400, 401)), -8192, 8191, 0])))

    # order requests
    for k in range(1, pilot_cycles):
        pol = int(rng.integers(0, 2))
        stimulus.level(("request_a", "request_b")[pol], start_of(k, int(rng.integers(0, 42))),
                       int(rng.choice(wf.ORDERS)))
    stimulus.level("request_a", start_of(2, 5), 10)
    stimulus.level("request_b", start_of(2, 9), 8)

    # B lost one cycle before the third start ahead of bit 31 and back later, then lost at that start, and an
    # erased flag over two starts only
    first_seen = wf.REQUEST_FIRST - sl.LOST_STARTS
    stimulus.bit("erased", start_of(5, first_seen) - 1, 1, 1)
    stimulus.level("survivor_a", start_of(5, 3), 4)
    stimulus.bit("erased", start_of(8, 20), 1, 0)
    stimulus.bit("erased", start_of(10, first_seen), 1, 1)
    stimulus.level("survivor_a", start_of(10, 3), 8)
    stimulus.bit("erased", start_of(12, 2), 1, 0)
    stimulus.bit("erased", start_of(13, 7), 0, 1)
    stimulus.bit("erased", start_of(13, 39), 0, 0)
    stimulus.bit("erased", start_of(4, first_seen + 1) - 1, 0, 1)
    stimulus.bit("erased", start_of(4, first_seen + 2), 0, 0)

    if reset_cycle is not None:
        stimulus.reset(start_of(reset_cycle, 22) + 1, 4)
    return stimulus, {"same_frame": start_of(5, wf.REQUEST_FIRST), "next_frame": start_of(10, wf.REQUEST_FIRST),
                      "glitch": start_of(4, wf.REQUEST_FIRST)}


def model_starts(stimulus):
    """What the model gives at every symbol start, by cycle, and how many far corrections met the limit of
    what is owed or were taken with a symbol start while a ramp ran."""
    lines = stimulus.lines
    out = {}
    model = None
    limited = 0
    together = 0
    for cycle, line in enumerate(lines):
        if line[column("rst")]:
            model = sl.TxService()
            continue
        if line[column("start")]:
            blank_next = model.blank_next()
            started = model.symbol_start()
            out[cycle] = (started, blank_next)
            ramping = started.freq_load
        else:
            ramping = False

        # a good frame acts the cycle after frame_valid, with the fields the estimator then holds
        previous = lines[cycle - 1]
        if cycle and not previous[column("rst")]:
            for pol in range(2):
                if (previous[column("frame_valid")] >> pol) & 1 and (previous[column("frame_good")] >> pol) & 1:
                    raw = int(line[column(("far_a", "far_b")[pol])])
                    model.far_frame(pol, raw - (1 << 14) if raw >= 1 << 13 else raw)
                    together += ramping and raw != sl.FREQ_NONE & 0x3FFF
                    limited += model.owed[pol] in (-(1 << (sl.OWED_BITS - 1)), (1 << (sl.OWED_BITS - 1)) - 1)
        if line[column("freq_valid")]:
            model.measurement(int(line[column("freq")]))

        model.order_request = [int(line[column("request_a")]), int(line[column("request_b")])]
        model.erased = [bool(line[column("erased")] & 1), bool(line[column("erased")] & 2)]
        model.survivor_cap = [int(line[column("survivor_a")]), int(line[column("survivor_b")])]
        model.far_blank = [bool(line[column("far_blank")] & 1), bool(line[column("far_blank")] & 2)]
        model.far_cap = [int(line[column("cap_a")]), int(line[column("cap_b")])]
    return out, limited, together


def frame_word(bits):
    return sum(int(bit) << i for i, bit in enumerate(bits))


def expected_row(cycle, started, blank_next):
    return (cycle, started.position, *started.orders, *(int(b) for b in started.blanks),
            *(frame_word(f) for f in started.frames), int(started.freq_load),
            *(f & 0x3FFF for f in started.freq_fields), started.schedule, blank_next)


def sent_frames(rows):
    """Frames as sent, bit p from the start at position p, with the rows of each cycle."""
    frames = []
    current = None
    for index, row in enumerate(rows):
        position = row[1]
        if position == 0:
            current = {"bits": [[], []], "rows": [], "first": index}
        if current is None or len(current["rows"]) != position:
            current = None
            continue
        current["rows"].append(row)
        for pol in range(2):
            current["bits"][pol].append((row[6 + pol] >> position) & 1)
        if position == wf.PILOT_CYCLE - 1:
            frames.append(current)
            current = None
    return frames


def run(report, build, quick, simulator, rtl):
    rng = np.random.default_rng(23)
    pilot_cycles = 16 if quick else 48
    stimulus, marks = build_stimulus(rng, pilot_cycles, 14)
    folder = Path(build).resolve() / simulator
    folder.mkdir(parents=True, exist_ok=True)
    stimulus_path = folder / "stimulus.txt"
    outputs = folder / "outputs.txt"
    np.savetxt(stimulus_path, stimulus.lines, fmt="%d")
    sources = [sim.ROOT / "rtl" / "common" / "xpic_pkg.sv", Path(rtl).resolve() / "tx_service.sv",
               HERE / "tx_service_tb.sv"]
    prefix = f"{NAME}/{simulator}"
    try:
        if simulator == "verilator":
            image = sim.build_verilator("tx_service_tb", sources, folder)
        else:
            image = sim.build_icarus("tx_service_tb", sources, folder)
        _, text = sim.simulate(image, folder, [f"stimulus={stimulus_path}", f"outputs={outputs}"], timeout=300)
    except (sim.SimError, OSError) as error:
        report.fail(f"{prefix}/simulation", str(error))
        return

    unknown = [line for line in text.splitlines() if line.startswith("tx_service_tb:")]
    report.result(f"{prefix}/known_outputs", len(unknown) == 1 and unknown[0].endswith(" 0 unknown"),
                  unknown[0] if unknown else "no summary line")
    try:
        rows = [tuple(int(x) for x in line.split()) for line in outputs.read_text().splitlines() if line.strip()]
    except (OSError, ValueError) as error:
        report.fail(f"{prefix}/outputs", str(error))
        return

    # every start against the model
    model, limited, together = model_starts(stimulus)
    want = [expected_row(cycle, *value) for cycle, value in sorted(model.items())]
    names = ("cycle", "position", "order_a", "order_b", "blank_a", "blank_b", "frame_a", "frame_b", "freq_load",
             "freq_a", "freq_b", "order_schedule", "blank_next")
    wrong = next(((index, got, exp) for index, (got, exp) in enumerate(zip(rows, want)) if got != exp), None)
    if wrong is None and len(rows) == len(want):
        report.passed(f"{prefix}/starts", f"{len(rows)} symbol starts bit exact with the model")
    elif wrong is None:
        report.fail(f"{prefix}/starts", f"{len(rows)} starts from the RTL against {len(want)} from the model")
    else:
        index, got, exp = wrong
        fields = [f"{n} rtl {g} model {e}" for n, g, e in zip(names, got, exp) if g != e]
        report.fail(f"{prefix}/starts", f"start {index} at cycle {got[0]}: " + ", ".join(fields))

    # blank_next at the last start of a pilot cycle is the blanking of the cycle after the boundary
    announced, changes, early = 0, 0, 0
    for row, after in zip(rows, rows[1:]):
        if row[1] != wf.PILOT_CYCLE - 1 or after[1] != 0:
            continue
        announced += 1
        changes += row[12] != row[4] | row[5] << 1
        early += row[12] != after[4] | after[5] << 1
    report.result(f"{prefix}/blank_next", announced > 0 and changes >= 2 and early == 0,
                  f"{announced} boundaries, {changes} announcing a change of blanking, {early} where blank_a and "
                  f"blank_b after the boundary differ from blank_next before it")

    # the bits of a frame never change once sent
    changed = 0
    taken = {}
    for row in rows:
        position = row[1]
        if position == 0:
            taken = {}
        for pol in range(2):
            for bit, value in taken.get(pol, {}).items():
                changed += ((row[6 + pol] >> bit) & 1) != value
            taken.setdefault(pol, {})[position] = (row[6 + pol] >> position) & 1
    report.result(f"{prefix}/sent_bits_held", changed == 0, f"{changed} sent bits changed later in their frame")

    # every frame as sent decodes, and announces what the orders in force then do
    frames = sent_frames(rows)
    bad, broken, checked = 0, 0, 0
    for index, frame in enumerate(frames):
        for pol in range(2):
            message = wf.parse_service_frame(frame["bits"][pol])
            if message is None:
                bad += 1
                continue
            if any(row[2 + pol] != message.order for row in frame["rows"]):
                broken += 1
            if message.countdown:
                later = frames[index + message.countdown] if index + message.countdown < len(frames) else None
                if later is not None and later["first"] == frame["first"] + message.countdown * wf.PILOT_CYCLE:
                    checked += 1
                    broken += later["rows"][0][2 + pol] != message.next_order
    report.result(f"{prefix}/frames", bad == 0 and broken == 0 and checked > 0 and len(frames) >= pilot_cycles - 3,
                  f"{len(frames)} whole frames, {bad} failing sync or crc, {broken} with an order or change that "
                  f"the orders in force do not follow, {checked} changes followed to their boundary")

    # a loss seen before bit 31 is sent goes in the same frame, one seen at the start of bit 31 in the next
    def request_at(cycle, pol, offset):
        for index, frame in enumerate(frames):
            if any(row[0] == cycle for row in frame["rows"]) and index + offset < len(frames):
                bits = frames[index + offset]["bits"][pol]
                return int("".join(str(b) for b in bits[wf.REQUEST_FIRST:wf.CRC_FIRST]), 2)
        return None

    same = request_at(marks["same_frame"], 1, 0)
    held = request_at(marks["next_frame"], 1, 0)
    after = request_at(marks["next_frame"], 1, 1)
    glitch = request_at(marks["glitch"], 0, 0)
    report.result(f"{prefix}/late_request", same == wf.REQUEST_BLANK and held != wf.REQUEST_BLANK
                  and after == wf.REQUEST_BLANK and glitch == wf.REQUEST_NONE,
                  f"request of B's frame {same} for a loss seen from the third start before bit 31, {held} and then "
                  f"{after} for one seen a start later, request of A's frame {glitch} for two erased starts")

    # what the run went through
    switches = sum(1 for a, b in zip(rows, rows[1:]) if a[2:4] != b[2:4] and b[1] == 0)
    blanks = sum(1 for a, b in zip(rows, rows[1:]) if a[4:6] != b[4:6])
    loads = sum(row[8] for row in rows)
    steps = [(row[9 + pol] ^ 0x2000) - 0x2000 for row in rows for pol in range(2)]
    ramped = sum(abs(step) == sl.RAMP_FIELD for step in steps)
    partial = sum(0 < abs(step) < sl.RAMP_FIELD for step in steps)
    measured = sum(1 for f in frames for pol in (0,)
                   if wf.frame_fields(f["bits"][pol])[3] != sl.FREQ_NONE & 0x3FFF)
    caps = sum(1 for f in frames if 1 <= wf.frame_fields(f["bits"][0])[4] <= 5)
    highest = max(max(row[2:4]) for row in rows)
    ok = (switches >= 3 and blanks >= 2 and loads >= 5 and measured >= 2 and caps >= 1 and highest >= 8
          and ramped >= 5 and partial >= 2 and limited >= 1 and together >= 1)
    report.result(f"{prefix}/coverage", ok, f"{switches} order switches (highest {highest}), {blanks} blanking "
                  f"changes, {loads} starts with freq_load, {ramped} shift steps at the ramp limit and {partial} "
                  f"below it, {limited} corrections that met the limit of what is owed and {together} taken "
                  f"with a start while a ramp ran, {measured} frames with a measurement, {caps} with a cap")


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
