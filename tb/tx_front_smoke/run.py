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
from xpic import transmit_chain as tc  # noqa: E402
from xpic import waveform as wf  # noqa: E402

NAME = "tx_front_smoke"
COLUMNS = ("rst", "running", "allow", "request_a", "request_b", "frame_valid", "frame_good", "far_a", "far_b",
           "far_blank", "cap_a", "cap_b", "hold", "glitch", "stubborn")
RESET_CYCLES = 3

# a symbol start every 1,028 cycles when starts are allowed at once, and the chain's own pace otherwise
MAP_CYCLES = 1028
PACED_CYCLES = 1440


def column(name):
    return COLUMNS.index(name)


class Stimulus:
    def __init__(self, cycles):
        self.lines = np.zeros((cycles, len(COLUMNS)), dtype=np.int64)
        self.lines[:, column("running")] = 1
        self.lines[:, column("allow")] = 1
        self.lines[:, column("request_a")] = 2
        self.lines[:, column("request_b")] = 2
        self.lines[:RESET_CYCLES, column("rst")] = 1
        self.lines[-1200:, column("allow")] = 0

    def level(self, name, first, value, last=None):
        self.lines[first:last, column(name)] = value

    def good_frames(self, cycle):
        self.lines[cycle, column("frame_valid")] = 3
        self.lines[cycle, column("frame_good")] = 3


def symbol_cycle(n):
    return RESET_CYCLES + 2 + n * (MAP_CYCLES + 1)


def build_stimulus(quick):
    """Orders of 4-QAM until the frequency loop settles, a switch to 1024-QAM on A and 256-QAM on B, B blanked
    for a pilot cycle before it, companion pauses that leave filler symbols and a block waiting past the
    switch, symbol starts with the byte that completes a pair, out-of-place first bytes, a DAC stop, a
    stretch at the chain's own pace and a companion that keeps offering B blocks while B is blanked. The long
    run adds a second switch and a reset in traffic."""
    symbols = 150 if quick else 260
    stimulus = Stimulus(symbol_cycle(symbols) + 1500)

    stimulus.good_frames(20)
    stimulus.good_frames(40)
    stimulus.level("request_a", 60, 10)
    stimulus.level("request_b", 60, 8)
    stimulus.level("far_blank", symbol_cycle(70), 2, symbol_cycle(110))
    stimulus.level("stubborn", symbol_cycle(96) + 400, 1, symbol_cycle(110))

    # companion late, then late across the pilot-cycle boundary of the switch
    stimulus.level("hold", symbol_cycle(12), 1, symbol_cycle(12) + 9000)
    stimulus.level("hold", symbol_cycle(121) + 600, 1, symbol_cycle(125) + 300)
    # companion away for longer than the pairs waiting last, so that symbols go out as fillers
    stimulus.level("hold", symbol_cycle(128), 1, symbol_cycle(138))
    for n in (30, 95, 140):
        stimulus.lines[symbol_cycle(n) + 333, column("glitch")] = 1

    # symbol starts in the cycle of the byte that completes a pair, while the companion offers a byte in
    # every sixth cycle only
    slow = np.arange(symbol_cycle(12) + 9000, symbol_cycle(12) + 21000)
    stimulus.level("allow", slow[0] - 1100, 0, slow[0])
    stimulus.lines[slow, column("allow")] = 2
    stimulus.lines[slow, column("hold")] = slow % 6 != 0

    # dac domain in reset, and symbols at the chain's own pace
    stimulus.level("running", symbol_cycle(50) + 100, 0, symbol_cycle(50) + 3100)
    paced = np.arange(symbol_cycle(55), symbol_cycle(65))
    stimulus.lines[paced, column("allow")] = (paced % PACED_CYCLES) < 4

    if not quick:
        stimulus.level("request_a", symbol_cycle(130), 6)
        stimulus.level("far_blank", symbol_cycle(170), 1, symbol_cycle(215))
        stimulus.level("rst", symbol_cycle(240) + 700, 1, symbol_cycle(240) + 704)
        stimulus.good_frames(symbol_cycle(240) + 720)
        stimulus.good_frames(symbol_cycle(240) + 740)
    return stimulus


def read_rows(path):
    return [tuple(int(x) for x in line.split()) for line in Path(path).read_text().splitlines() if line.strip()]


def replay(stimulus, taken, starts):
    """The service and chain models through the cycles of the run. Returns the records of every start, the
    cycles of the expected framing and discard pulses."""
    lines = stimulus.lines
    symbols = []
    framing = []
    discards = []
    together = 0
    chain = service = None
    for cycle, line in enumerate(lines):
        if line[column("rst")]:
            chain = tc.TransmitChain()
            service = sl.TxService()
            continue

        waiting = len(chain.pairs)
        if cycle in taken:
            first, value = taken[cycle]
            if chain.take_byte(value, first, service.in_force, service.blanks, service.schedule()):
                framing.append(cycle + 1)
        if cycle in starts:
            together += len(chain.pairs) > waiting
            started = service.symbol_start()
            _, record = chain.send_symbol(started.orders, started.frames, started.blanks)
            symbols.append((cycle, record, started))
            if record.discarded:
                discards.append(cycle + 1)

        previous = lines[cycle - 1]
        if not previous[column("rst")]:
            for pol in range(2):
                if (previous[column("frame_valid")] >> pol) & 1 and (previous[column("frame_good")] >> pol) & 1:
                    service.far_frame(pol, int(line[column(("far_a", "far_b")[pol])]))
        service.order_request = [int(line[column("request_a")]), int(line[column("request_b")])]
        service.far_blank = [bool(line[column("far_blank")] & 1), bool(line[column("far_blank")] & 2)]
        service.far_cap = [int(line[column("cap_a")]), int(line[column("cap_b")])]
    return symbols, framing, discards, together


def expected_words(record, started):
    words = []
    for pol in range(2):
        words.append(tc.map_symbol(pol, record.position, record.labels[pol], record.orders[pol],
                                   record.phase_states[pol], record.blanks[pol]))
    return words


def run(report, build, quick, simulator, rtl):
    stimulus = build_stimulus(quick)
    folder = Path(build).resolve() / simulator
    folder.mkdir(parents=True, exist_ok=True)
    paths = {name: folder / f"{name}.txt" for name in ("stimulus", "bytes", "beats", "events", "writes")}
    np.savetxt(paths["stimulus"], stimulus.lines, fmt="%d")
    rtl = Path(rtl).resolve()
    sources = [sim.ROOT / "rtl" / "common" / "xpic_pkg.sv", rtl / "tx_service.sv", rtl / "tx_levels_rom.sv",
               rtl / "tx_intake.sv", rtl / "tx_symbol.sv", HERE / "tx_front_tb.sv"]
    prefix = f"{NAME}/{simulator}"
    try:
        if simulator == "verilator":
            image = sim.build_verilator("tx_front_tb", sources, folder)
        else:
            image = sim.build_icarus("tx_front_tb", sources, folder)
        _, text = sim.simulate(image, folder, [f"{name}={path}" for name, path in paths.items()], timeout=900)
    except (sim.SimError, OSError) as error:
        report.fail(f"{prefix}/simulation", str(error))
        return

    summary = [line for line in text.splitlines() if line.startswith("tx_front_tb:")]
    if len(summary) != 1:
        report.fail(f"{prefix}/summary", "no summary line")
        return
    fields = summary[0].replace(",", "").split()
    unknown, overfull, ready_stopped, most, stalls = (int(fields[i]) for i in (3, 5, 7, 11, 13))
    report.result(f"{prefix}/known_outputs", unknown == 0, f"{unknown} cycles with unknown outputs")
    report.result(f"{prefix}/fifo_bound", overfull == 0 and 0 < most <= 1024 and ready_stopped == 0,
                  f"highest fill {most} of 1,024 bytes, {ready_stopped} cycles of cb_ready with the dac domain "
                  f"stopped, {stalls} stall cycles")

    try:
        byte_rows = read_rows(paths["bytes"])
        taken = {row[0]: (row[1], row[2]) for row in byte_rows}
        writes = read_rows(paths["writes"])
        beats = read_rows(paths["beats"])
        events = [line.split() for line in paths["events"].read_text().splitlines() if line.strip()]
    except (OSError, ValueError, IndexError) as error:
        report.fail(f"{prefix}/outputs", str(error))
        return
    starts = {int(cycle) for cycle, kind in events if kind == "start"}
    rtl_framing = [int(cycle) for cycle, kind in events if kind == "framing"]
    rtl_discards = [int(cycle) for cycle, kind in events if kind == "discard"]
    symbols, framing, discards, together = replay(stimulus, taken, starts)

    # beats grouped by symbol, each group after its start
    groups = []
    for row in beats:
        if row[1]:
            groups.append([])
        if groups:
            groups[-1].append(row)
    resets = [cycle for cycle in range(1, len(stimulus.lines))
              if stimulus.lines[cycle, column("rst")] and not stimulus.lines[cycle - 1, column("rst")]]
    wrong = []
    compared = 0
    late = 0
    index = 0
    for cycle, record, started in symbols:
        cut = any(cycle < reset < cycle + 1040 for reset in resets)
        group = groups[index] if index < len(groups) else None
        if group is None or group[0][0] < cycle:
            wrong.append(f"symbol {record.count} at cycle {cycle} has no beats")
            break
        if group[0][0] > cycle + 8:
            late += 1
        index += 1
        if cut:
            continue
        if len(group) != wf.FFT_SIZE or any(b[0] - a[0] != 2 for a, b in zip(group, group[1:])):
            wrong.append(f"symbol {record.count}: {len(group)} beats, not one every second cycle")
            continue
        if not all(row[9] for row in group):
            wrong.append(f"symbol {record.count}: map_busy low during its beats")
        header = group[0][2:5]
        if header != (record.count & 0xFFFF, record.position, int(record.filler)):
            wrong.append(f"symbol {record.count}: count, position and filler {header}, model "
                         f"{(record.count, record.position, int(record.filler))}")
        want = expected_words(record, started)
        got = np.array([row[5:9] for row in group])
        for pol in range(2):
            for rail in range(2):
                bad = np.flatnonzero(got[:, 2 * pol + rail] != want[pol][rail])
                if len(bad):
                    wrong.append(f"symbol {record.count} pol {'AB'[pol]} {'IQ'[rail]}: {len(bad)} words differ, first "
                                 f"at k = {bad[0] - 256}, rtl {got[bad[0], 2 * pol + rail]} model "
                                 f"{want[pol][rail][bad[0]]}")
        compared += 1
    report.result(f"{prefix}/map_stream", not wrong and compared > 0 and index == len(groups) and late == 0,
                  f"{compared} symbols of 512 beats bit exact with the model" if not wrong and late == 0
                  else (wrong[0] if wrong else f"{late} streams began more than 8 cycles after their start, "
                        f"{len(groups)} groups for {index} starts"))

    report.result(f"{prefix}/framing_error", rtl_framing == framing,
                  f"{len(rtl_framing)} framing_error pulses, model {len(framing)}"
                  + ("" if rtl_framing == framing else f", first difference near cycle "
                     f"{next((a for a, b in zip(rtl_framing + [-1] * 9, framing + [-1] * 9) if a != b), -1)}"))
    report.result(f"{prefix}/order_discard", rtl_discards == discards,
                  f"{len(rtl_discards)} order_discard pulses at cycles {rtl_discards[:4]}, model {discards[:4]}")

    # pairs of a stubborn companion that began with B blanked: the A block goes to A and the B block nowhere
    written = {}
    for line, pol, value in writes:
        written.setdefault(line, []).append((pol, value))
    pulses = set(rtl_framing)
    kept, dropped, misplaced, counted = 0, 0, 0, 0
    blanked_pair = False
    for line, first, value, stubborn, block, blank_b in byte_rows:
        if first:
            blanked_pair = bool(stubborn and blank_b)
        if not blanked_pair:
            continue
        if block == 0:
            kept += 1
            misplaced += written.get(line) != [(0, value)] or line + 1 in pulses
        else:
            dropped += 1
            misplaced += line in written
            counted += line + 1 in pulses
    report.result(f"{prefix}/blanked_b_blocks", kept > 0 and dropped > 0 and misplaced == 0 and counted == dropped,
                  f"{kept} A bytes and {dropped} B bytes offered while B was blanked, {misplaced} written to the "
                  f"wrong FIFO or miscounted, {counted} framing_error pulses for the dropped B bytes")

    # what the run went through
    records = [record for _, record, _ in symbols]
    fillers = sum(record.filler for record in records)
    blanked = sum(any(started.blanks) for _, _, started in symbols)
    orders = {tuple(record.orders) for record in records if not record.filler}
    ok = (fillers >= 3 and blanked >= 10 and len(orders) >= 2 and len(framing) >= 2 and len(discards) >= 1
          and together >= 3)
    report.result(f"{prefix}/coverage", ok,
                  f"{len(records)} symbols, {fillers} filler, {blanked} with a blanked polarization, data at orders "
                  f"{sorted(orders)}, {len(framing)} framing errors, {len(discards)} discards, {together} starts "
                  f"with the byte that completes a pair, {len(taken)} bytes")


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
