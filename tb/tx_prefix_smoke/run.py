#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
import sim  # noqa: E402

sim.sys_path_model()
from xpic import transmit_chain as tc  # noqa: E402
from xpic import waveform as wf  # noqa: E402

NAME = "tx_prefix_smoke"
SAMPLES = wf.SYMBOL_SAMPLES
SHIFT_TOP = tc.SHIFT_LIMIT

# the writer stops at 12 entries, and the testbench's dac_fill shows a write from the next cycle
FILL_LIMIT = 12

# symbol k starts two cycles after the rotator begins symbol k - 2, whose first write comes eight cycles after
# the begin
START_BEFORE_WRITE = (-8, 0)


def bit_reversed(count):
    return [int(f"{b:09b}"[::-1], 2) for b in range(count)]


class Plan:
    """Symbols of random data, filler and constant bytes (which saturate the rotator), freq loads that drive
    both shift words into their limits, the symbol whose ifft output carries an fft_saturated pulse, and the
    dac reset in the middle of a symbol."""

    def __init__(self, checked, rng):
        self.checked = checked
        self.count = checked + 3
        self.filler = {2, 7, checked - 2}
        self.constant = {3: 0xFF, 9: 0x00}
        self.loads = {1: (120, -120), 4: (8191, -8192), 5: (8191, -8192), 6: (-3000, 2500),
                      10: (-8192, 8191), 11: (-8192, 8191), 12: (-8192, 8191), 13: (5000, 0)}
        self.loads = {k: v for k, v in self.loads.items() if k < checked}
        self.lost = 5
        self.drop = self.lost * SAMPLES + 200
        self.inject = 8
        self.orders = [(wf.ORDERS[k % len(wf.ORDERS)], wf.ORDERS[(k + 2) % len(wf.ORDERS)])
                       for k in range(self.count)]
        self.rng = rng

    def model(self):
        """Samples, shifts, saturated symbols and ifft outputs of every symbol from TransmitChain."""
        chain = tc.TransmitChain()
        samples = [[], []]
        shifts = []
        saturated = []
        words = []
        fillers = 0
        for k in range(self.count):
            orders = self.orders[k]
            if k not in self.filler:
                for pol in range(2):
                    size = 50 * orders[pol]
                    if k in self.constant:
                        data = np.full(size, self.constant[k], dtype=np.uint8)
                    else:
                        data = self.rng.integers(0, 256, size)
                    chain.offer(pol, data)
            before = list(chain.saturations)
            fields = self.loads.get(k, (None, None))
            symbol, record = chain.send_symbol(orders, freq_fields=fields)
            fillers += record.filler
            shifts.append(tuple(chain.shifts))
            saturated.append(tuple(chain.saturations[pol] > before[pol] for pol in range(2)))

            outputs = []
            for pol in range(2):
                x_i, x_q = tc.map_symbol(pol, record.position, record.labels[pol], record.orders[pol],
                                         record.phase_states[pol])
                t_i, t_q, _ = tc.ifft512(x_i, x_q)
                outputs.append((t_i, t_q))
                samples[pol].append(symbol[pol])
            words.append(outputs)

        # the ifft outputs rebuild the first symbol, which has no shift
        first = tc.rotate(tc.add_prefix(words[0][0][0]), tc.add_prefix(words[0][0][1]), np.zeros(SAMPLES, np.int64))
        rebuilt = np.array_equal(first[0], samples[0][0][0]) and np.array_equal(first[1], samples[0][0][1])
        return samples, shifts, saturated, words, fillers, rebuilt


def pack(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def write_stimulus(folder, plan, words):
    order = bit_reversed(wf.FFT_SIZE)
    lines = []
    for outputs in words:
        for index in order:
            lines.append(f"{index} {outputs[0][0][index]} {outputs[0][1][index]} {outputs[1][0][index]} "
                         f"{outputs[1][1][index]}")
    (folder / "words.txt").write_text("\n".join(lines) + "\n")
    loads = []
    for k in range(plan.count):
        fields = plan.loads.get(k)
        loads.append("0 0 0" if fields is None else f"1 {fields[0] & 0x3FFF} {fields[1] & 0x3FFF}")
    (folder / "loads.txt").write_text("\n".join(loads) + "\n")


def parse_log(path):
    log = {"S": [], "B": [], "W": [], "T": [], "R": [], "D": []}
    for line in path.read_text().splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] not in log:
            raise ValueError(f"unparsed log line: {line}")
        log[parts[0]].append([int(x) for x in parts[1:]])
    return log


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >= 1 << (bits - 1) else value


def run(report, build, quick, simulator, rtl):
    rng = np.random.default_rng(31)
    plan = Plan(12 if quick else 16, rng)
    samples, shifts, saturated, words, fillers, rebuilt = plan.model()
    prefix = f"{NAME}/{simulator}"
    report.result(f"{prefix}/model_rebuilt", rebuilt, "ifft outputs of the first symbol rebuild its samples"
                  if rebuilt else "ifft outputs do not rebuild the model's first symbol")

    folder = Path(build).resolve() / simulator
    folder.mkdir(parents=True, exist_ok=True)
    write_stimulus(folder, plan, words)
    log_path = folder / "log.txt"
    if log_path.exists():
        log_path.unlink()

    # the stream written: every checked symbol, except the part of the lost one after the reset
    streams = []
    for pol in range(2):
        i = np.concatenate([s[0] for s in samples[pol][:plan.checked]])
        q = np.concatenate([s[1] for s in samples[pol][:plan.checked]])
        keep = np.r_[0:plan.drop, (plan.lost + 1) * SAMPLES:len(i)]
        streams.append([pack(a, b) for a, b in zip(i[keep], q[keep])])
    target = len(streams[0])

    def symbol_of(position):
        if position < plan.drop:
            return position // SAMPLES, position % SAMPLES
        later = position - plan.drop
        return plan.lost + 1 + later // SAMPLES, later % SAMPLES

    rtl = Path(rtl).resolve()
    sources = sim.ecp5_models() + [sim.ROOT / "rtl" / "common" / "dsp_product.sv"]
    sources += [sim.ROOT / "rtl" / "rx_front_end" / "rx_nco_table.sv", rtl / "tx_prefix_buffer.sv",
               rtl / "tx_prefix_rotator.sv", rtl / "tx_prefix.sv", HERE / "tx_prefix_tb.sv"]
    plusargs = [f"symbols={plan.count}", f"target={target}", f"drop={plan.drop}", "drop_length=3000",
                f"fast_from={3 * SAMPLES}", f"inject={plan.inject}", "enable_at=20", "running_at=300",
                f"limit={(plan.checked + 6) * 1500 + 3000}", f"words={folder / 'words.txt'}",
                f"loads={folder / 'loads.txt'}", f"log={log_path}"]
    try:
        if simulator == "verilator":
            image = sim.build_verilator("tx_prefix_tb", sources, folder)
        else:
            image = sim.build_icarus("tx_prefix_tb", sources, folder)
        _, text = sim.simulate(image, folder, plusargs, timeout=600)
        log = parse_log(log_path)
    except (sim.SimError, OSError, ValueError) as error:
        report.fail(f"{prefix}/simulation", str(error))
        return
    if len(log["D"]) != 1:
        report.fail(f"{prefix}/simulation", "no summary line in the log")
        return
    cycles, writes, underflows, overflows, max_level, late_writes, late_starts, unknown, reads = log["D"][0]
    summary = [line for line in text.splitlines() if line.startswith("tx_prefix_tb:")]
    report.result(f"{prefix}/known_outputs", unknown == 0 and len(summary) == 1,
                  f"{unknown} cycles with an unknown output, {cycles} cycles")

    # samples
    rtl_words = [(row[1], row[2]) for row in log["W"]]
    mismatches = []
    for position, got in enumerate(rtl_words[:target]):
        for pol in range(2):
            if got[pol] != streams[pol][position]:
                mismatches.append((position, pol, got[pol], streams[pol][position]))
    if not mismatches and len(rtl_words) == target:
        report.passed(f"{prefix}/samples", f"{target} samples of each polarization bit exact with send_symbol, "
                      f"symbol {plan.lost} cut after {plan.drop % SAMPLES} samples")
    elif not mismatches:
        report.fail(f"{prefix}/samples", f"{len(rtl_words)} samples written, {target} expected")
    else:
        position, pol, got, want = mismatches[0]
        symbol, offset = symbol_of(position)
        report.fail(f"{prefix}/samples", f"{len(mismatches)} wrong words, first symbol {symbol} sample {offset} "
                    f"pol {pol}: rtl I {signed(got >> 16, 16)} Q {signed(got, 16)}, model I "
                    f"{signed(want >> 16, 16)} Q {signed(want, 16)}")

    # shift words at the first write of each symbol
    wrong_shift = []
    for position, row in enumerate(log["W"][:target]):
        symbol, offset = symbol_of(position)
        if offset == 0:
            got = (signed(row[3], 18), signed(row[4], 18))
            if got != shifts[symbol]:
                wrong_shift.append((symbol, got, shifts[symbol]))
    limits = sum(1 for s in shifts[:plan.checked] for v in s if v in (SHIFT_TOP, -SHIFT_TOP - 1))
    report.result(f"{prefix}/shift_words", not wrong_shift and limits >= 4,
                  f"{len(wrong_shift)} symbols with a wrong shift word{' first ' + str(wrong_shift[0]) if wrong_shift else ''}, "
                  f"{limits} symbol words at the s18 limits")

    # loads taken by the intended starts
    taken = {row[1]: (row[2], signed(row[3], 14), signed(row[4], 14)) for row in log["S"]}
    wrong_load = [k for k in range(plan.checked)
                  if taken.get(k) != ((1, *plan.loads[k]) if k in plan.loads else (0, 0, 0))]
    report.result(f"{prefix}/loads", not wrong_load, f"{len(plan.loads)} freq loads, starts that took a wrong "
                  f"load {wrong_load}")

    # saturation pulses, by the symbol of the write they came with
    pulses = sorted((pol, symbol_of(count - 1)[0]) for _, pol, count in log["T"])
    want = sorted([(pol, k) for k in range(plan.checked) for pol in range(2) if saturated[k][pol] and k != plan.lost]
                  + [(0, plan.inject - 1)])
    report.result(f"{prefix}/saturation", pulses == want and len(want) >= 3,
                  f"pulses (pol, symbol) {pulses}, expected {want}")

    # pacing
    starts = {row[1]: row[0] for row in log["S"]}
    falls = [row[0] for row in log["B"]]
    first_write = {}
    for position, row in enumerate(log["W"][:target]):
        symbol, offset = symbol_of(position)
        if offset == 0 or (symbol == plan.lost and symbol not in first_write):
            first_write.setdefault(symbol, row[0])
    errors = []
    if 1 not in starts or not falls or starts[1] - falls[0] > 2:
        errors.append("symbol 1 did not follow symbol 0 back to back")
    paced = 0
    for k in range(2, plan.checked + 2):
        if k in starts and k - 2 in first_write:
            gap = starts[k] - first_write[k - 2]
            paced += 1
            if not START_BEFORE_WRITE[0] <= gap <= START_BEFORE_WRITE[1]:
                errors.append(f"symbol {k} started {gap} cycles from the first write of symbol {k - 2}")
    report.result(f"{prefix}/pacing", not errors and paced >= plan.checked - 1 and late_starts == 0,
                  f"{paced} starts checked against the rotator, {late_starts} starts while mapping, without "
                  f"dac_running or enable. " + "; ".join(errors[:3]))

    # dac fifo
    resets = log["R"]
    ok = (underflows == 0 and overflows == 0 and max_level <= FILL_LIMIT and late_writes == 0 and len(resets) == 1
          and reads > 0)
    report.result(f"{prefix}/fifo", ok, f"{underflows} underflows, {overflows} overflows, highest level "
                  f"{max_level} against {FILL_LIMIT}, {late_writes} writes without dac_running, {len(resets)} dac "
                  f"resets, {reads} reads")

    # what the run went through
    covered = fillers >= 2 and plan.drop % SAMPLES != 0 and sum(any(s) for s in saturated[:plan.checked]) >= 2
    report.result(f"{prefix}/coverage", covered, f"{fillers} filler symbols, {len(plan.loads)} loads, "
                  f"{sum(any(s) for s in saturated[:plan.checked])} symbols saturated in the rotator, "
                  f"dac reset after {plan.drop % SAMPLES} samples of symbol {plan.lost}")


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
