#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
import sim

sim.sys_path_model()
from xpic import decision_pass as dp
from xpic import waveform as wf

import vectors

RTL = sim.ROOT / "rtl" / "decision_pass"
PERIOD = None


def product_sources():
    """dsp_product and the MULT18X18D model that it instantiates."""
    return sim.ecp5_models() + [sim.ROOT / "rtl" / "common" / "dsp_product.sv"]


def rtl_sources():
    """The package, dsp_product and the files of rtl/decision_pass/files.f, taken from RTL."""
    names = [line.split("//")[0].strip() for line in (RTL / "files.f").read_text().splitlines()]
    return ([sim.ROOT / "rtl" / "common" / "xpic_pkg.sv"] + product_sources() +
            [(RTL / name).resolve() for name in names if name])


def build(simulator, top, sources, folder):
    return build_with(simulator, top, sources, folder, [])


def build_with(simulator, top, sources, folder, defines):
    if simulator == "verilator":
        return sim.build_verilator(top, sources, folder, defines=defines)
    return sim.build_icarus(top, sources, folder, defines=defines)


def read_rows(path):
    return [tuple(int(word) for word in line.split()) for line in Path(path).read_text().splitlines() if line.strip()]


def first_difference(got, want):
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return f"first difference at row {index}: {a} against {b}"
    if len(got) != len(want):
        return f"{len(got)} rows against {len(want)}"
    return ""


# slicer

def slicer_inputs(rng, count):
    orders = rng.choice([2, 4, 6, 8, 10], count)
    samples = rng.integers(-32768, 32768, (2, count))

    # both sides of every decision threshold of every order
    edges = []
    for order in (2, 4, 6, 8, 10):
        gain = dp.slice_gain(order)
        side = dp.side_of(order)
        for index in range(-side // 2 - 1, side // 2 + 2):
            threshold = -((-index << (dp.S_FRAC + dp.SLICE_FRAC)) // gain)
            for offset in (-1, 0):
                x = threshold + offset
                if -32768 <= x < 32768:
                    edges.append((order, x, -x if -x < 32768 else 32767))
    extremes = [(order, x, y) for order in (2, 4, 6, 8, 10) for x in (-32768, 32767, 0, -1) for y in (-32768, 32767)]
    rows = edges + extremes + list(zip(orders.tolist(), samples[0].tolist(), samples[1].tolist()))

    # orders outside the set slice as order 2
    rows += [(order, int(x), int(y)) for order, x, y in zip((0, 1, 3, 12, 15), samples[0][:5], samples[1][:5])]
    return rows


def slicer_expected(rows):
    want = []
    for tag, (order, x, y) in enumerate(rows):
        used = order if order in (2, 4, 6, 8, 10) else 2
        side = dp.side_of(used)
        levels = []
        for axis in (x, y):
            index = (axis * dp.slice_gain(used)) >> (dp.S_FRAC + dp.SLICE_FRAC)
            levels.append(int(np.clip(2 * index + 1, -(side - 1), side - 1)))
        value_i, value_q = dp.integer_slice((np.array([x]), np.array([y])), used)
        value_i, value_q = int(value_i[0]), int(value_q[0])
        want.append((tag, levels[0], levels[1], value_i, value_q, x - 16 * value_i, y - 16 * value_q))
    return want


def run_slicer(report, simulator, folder, quick):
    rng = np.random.default_rng(11)
    rows = slicer_inputs(rng, 2000 if quick else 20000)
    source = folder / "slicer_in.txt"
    output = folder / "slicer_out.txt"
    source.write_text("".join(f"{order} {x} {y}\n" for order, x, y in rows))
    sources = product_sources() + [RTL / "decision_slicer.sv", HERE / "slicer_tb.sv"]
    image = build(simulator, "slicer_tb", sources, folder / "slicer")
    sim.simulate(image, folder / "slicer", [f"input={source}", f"output={output}", "gaps=1"], timeout=600,
                 log_name="slicer.log")
    got = read_rows(output)
    want = slicer_expected(rows)
    difference = first_difference(got, want)
    report.result(f"{simulator}/slicer", not difference, difference or f"{len(got)} decisions equal to the model")


# multipliers

MULTIPLIER_CASES = [
    # name, A width, B width, LUT form
    ("serial", 17, 17, 0),
    ("serial_16", 17, 16, 0),
    ("serial_10", 17, 10, 0),
    ("lut_12x10", 12, 10, 1),
]


def multiplier_inputs(rng, count, a_width, b_width):
    a_low, a_high = -(1 << (a_width - 1)), (1 << (a_width - 1)) - 1
    b_low, b_high = -(1 << (b_width - 1)), (1 << (b_width - 1)) - 1
    a_values = [a_low, a_high, 0, 1, -1]
    b_values = [b_low, b_high, 0, 1, -1]
    rows = [(a, c, b, d) for a in a_values for c in a_values for b in b_values for d in b_values]
    a = rng.integers(a_low, a_high + 1, (2, count))
    b = rng.integers(b_low, b_high + 1, (2, count))
    rows += list(zip(a[0].tolist(), a[1].tolist(), b[0].tolist(), b[1].tolist()))
    return [tuple(int(v) for v in row) for row in rows]


def run_multipliers(report, simulator, folder, quick):
    rng = np.random.default_rng(12)
    for name, a_width, b_width, lut in MULTIPLIER_CASES:
        rows = multiplier_inputs(rng, 1000 if quick else 10000, a_width, b_width)
        case = folder / name
        case.mkdir(parents=True, exist_ok=True)
        source = case / "in.txt"
        output = case / "out.txt"
        source.write_text("".join(" ".join(str(v) for v in row) + "\n" for row in rows))
        defines = [f"A_WIDTH={a_width}", f"B_WIDTH={b_width}", f"LUT_MULT={lut}"]
        sources = product_sources() + [RTL / "decision_serial_mult.sv", RTL / "decision_lut_mult.sv",
                                       HERE / "complex_mult_tb.sv"]
        image = build_with(simulator, "complex_mult_tb", sources, case, defines)
        sim.simulate(image, case, [f"input={source}", f"output={output}", "gaps=1"], timeout=600)
        want = [(tag, a_i * b_i - a_q * b_q, a_i * b_q + a_q * b_i) for tag, (a_i, a_q, b_i, b_q) in enumerate(rows)]
        got = read_rows(output)
        difference = first_difference(got, want)
        report.result(f"{simulator}/multiplier/{name}", not difference,
                      difference or f"{len(got)} products equal to the reference")


# solver

def solver_cases(rng, count, span):
    pairs = dp.kernel_offsets(span)
    cases = []
    for number in range(count):
        scale = [1 << 12, 1 << 16, 1 << 19, 1 << 21, (1 << 23) - 1][number % 5]
        sums = rng.integers(-scale, scale, (len(pairs), 2))
        previous = rng.integers(-(1 << 16), 1 << 16, 4)
        if number % 7 == 3:
            previous[:] = 0
            for index, (t, v, m) in enumerate(pairs):
                if t == v and m == 0:
                    sums[index] = rng.integers(-(1 << 8), 1 << 8, 2)
        if number % 11 == 5:
            previous[:] = [-(1 << 16), (1 << 16) - 1, (1 << 16) - 1, -(1 << 16)]
        common = int(number % 4 == 1)
        orders = [int(o) for o in rng.choice(wf.ORDERS, 2)]
        pilots = int(rng.integers(0, 4)) if number % 3 == 0 else 0
        cases.append((number, common, pilots, orders, [int(v) for v in previous],
                      [tuple(int(v) for v in s) for s in sums]))
    return cases


def solver_expected(case, span):
    number, common, pilots, orders, previous, sums = case
    saturate = dp.Saturation()
    pairs = [(0, 0, 0), (1, 1, 0)] if common else dp.kernel_offsets(span)
    order = dp.kernel_offsets(span)
    if common:
        recip = [(dp.RECIP_PILOTS, dp.RECIP_PILOTS_FRAC)] * 2
    else:
        recip = [(dp.RECIP_PILOTS, dp.RECIP_PILOTS_FRAC) if (pilots >> v) & 1 else (dp.RECIP[orders[v]], dp.RECIP_FRAC)
                 for v in range(2)]
    correlations = {pair: sums[order.index(pair)] for pair in pairs}
    previous_gain = (np.array([previous[0], previous[2]]), np.array([previous[1], previous[3]]))
    taps, centre = solve_like_model(correlations, previous_gain, recip, saturate)
    gain = dp.integer_gain(centre, saturate)
    rows = [("tap", number, order.index(pair), tap[0], tap[1]) for pair, tap in taps.items()]
    total = sum(saturate.counts.values())
    rows.append(("gain", number, int(centre[0][0]), int(centre[1][0]), int(centre[0][1]), int(centre[1][1]),
                 int(gain[0][0]), int(gain[1][0]), int(gain[0][1]), int(gain[1][1]), total))
    return rows


def solve_like_model(correlations, previous_gain, recip, saturate):
    """The solve at the end of the model's integer_kernels, restated for given correlation sums."""
    taps = {}
    centre_re = np.array(previous_gain[0], dtype=np.int64)
    centre_im = np.array(previous_gain[1], dtype=np.int64)
    for (t, v, m), (r_re, r_im) in correlations.items():
        value, frac = recip[v]
        drop = dp.CORRELATION_DROP - (dp.RECIP_FRAC - frac)
        if drop:
            r_re = dp.rnd(r_re, drop)
            r_im = dp.rnd(r_im, drop)
        r_re = int(saturate("correlation", r_re, dp.CORRELATION_BITS))
        r_im = int(saturate("correlation", r_im, dp.CORRELATION_BITS))
        if t == v and m == 0:
            shift = dp.E_FRAC - dp.CORRELATION_DROP + dp.RECIP_FRAC - dp.GAIN_FRAC
            centre_re[t] += dp.rnd(r_re * value, shift)
            centre_im[t] += dp.rnd(r_im * value, shift)
        else:
            shift = dp.E_FRAC - dp.CORRELATION_DROP + dp.RECIP_FRAC - dp.TAP_FRAC
            taps[(t, v, m)] = (int(saturate("tap", dp.rnd(r_re * value, shift), dp.TAP_BITS)),
                               int(saturate("tap", dp.rnd(r_im * value, shift), dp.TAP_BITS)))
    centre = (saturate("centre", centre_re, dp.GAIN_BITS), saturate("centre", centre_im, dp.GAIN_BITS))
    return taps, centre


def run_solver(report, simulator, folder, quick):
    rng = np.random.default_rng(14)
    for name, span in (("three", dp.THREE_TAP), ("five", dp.FIVE_TAP)):
        if quick and name == "five":
            continue
        cases = solver_cases(rng, 100 if quick else 600, span)
        case_folder = folder / f"solver_{name}"
        case_folder.mkdir(parents=True, exist_ok=True)
        source = case_folder / "in.txt"
        output = case_folder / "out.txt"
        lines = []
        for number, common, pilots, orders, previous, sums in cases:
            lines.append(f"{number} {common} {pilots} {orders[0] + 16 * orders[1]} " +
                         " ".join(str(v) for v in previous))
            lines += [f"{a} {b}" for a, b in sums]
        source.write_text("\n".join(lines) + "\n")
        defines = [f"CO_HALF={span[0]}", f"CROSS_HALF={span[1]}"]
        sources = product_sources() + [RTL / "decision_solver.sv", HERE / "solver_tb.sv"]
        image = build_with(simulator, "solver_tb", sources, case_folder, defines)
        sim.simulate(image, case_folder, [f"input={source}", f"output={output}"], timeout=600)
        got = []
        cycles = []
        for line in output.read_text().splitlines():
            word = line.split()
            row = (word[0],) + tuple(int(v) for v in word[1:])
            if word[0] == "gain":
                cycles.append(row[-1])
                row = row[:-1]
            got.append(row)
        want = [row for case in cases for row in solver_expected(case, span)]
        difference = first_difference(got, want)
        report.result(f"{simulator}/solver/{name}", not difference,
                      difference or f"{len(cases)} solves equal to the model, {min(cycles)} to {max(cycles)} cycles")

        # every solve of a pass takes the same time whatever its sums, so records keep their spacing
        lengths = {}
        for case, length in zip(cases, cycles):
            lengths.setdefault("pass 1" if case[1] else "passes 2 and 3", set()).add(length)
        fixed = len(cycles) == len(cases) and all(len(values) == 1 for values in lengths.values())
        report.result(f"{simulator}/solver/{name}/latency", fixed,
                      ", ".join(f"{kind} {sorted(values)} cycles" for kind, values in sorted(lengths.items())))


# sweep 1 and the solve against the model's integer_kernels

def kernel_case_lines(number, stage):
    s_re, s_im = stage["s"]
    x_re, x_im = stage["x"]
    gain = stage["gain"]
    pilots = int(stage["blanked"][0]) + 2 * int(stage["blanked"][1])
    orders = stage["orders"][0] + 16 * stage["orders"][1]
    lines = [f"{number} {int(stage['number'] == 1)} {gain[0][0]} {gain[1][0]} {gain[0][1]} {gain[1][1]} "
             f"{pilots} {orders}"]
    for u in range(wf.USED_BINS):
        lines.append(f"{s_re[0][u]} {s_im[0][u]} {s_re[1][u]} {s_im[1][u]} {x_re[0][u]} {x_im[0][u]} "
                     f"{x_re[1][u]} {x_im[1][u]} {int(stage['data'][u])}")
    return lines


def model_recip(stage):
    pilots = (dp.RECIP_PILOTS, dp.RECIP_PILOTS_FRAC)
    if stage["number"] == 1:
        return [pilots, pilots]
    return [pilots if b else (dp.RECIP[o], dp.RECIP_FRAC) for o, b in zip(stage["orders"], stage["blanked"])]


def kernel_expected(number, stage, span):
    saturate = dp.Saturation()
    common = stage["number"] == 1
    known = ~stage["data"] if common else np.ones(wf.USED_BINS, dtype=bool)
    correlations, taps, centre = dp.integer_kernels(stage["s"], stage["x"], known, stage["gain"],
                                                    None if common else span, model_recip(stage), saturate)
    sweep = saturate.counts.get("error", 0)
    gain = dp.integer_gain(centre, saturate)
    order = dp.kernel_offsets(span)
    rows = [("sweep", number, min(sweep, 255))]
    rows += [("sum", number, order.index(pair), value[0], value[1]) for pair, value in correlations.items()]
    rows += [("tap", number, order.index(pair), tap[0], tap[1]) for pair, tap in taps.items()]
    solver = sum(count for name, count in saturate.counts.items() if name != "error")
    rows.append(("gain", number, int(centre[0][0]), int(centre[1][0]), int(centre[0][1]), int(centre[1][1]),
                 int(gain[0][0]), int(gain[1][0]), int(gain[0][1]), int(gain[1][1]), solver))
    return rows


def run_kernels(report, simulator, folder, quick):
    configurations = [("pass1", 1, dp.THREE_TAP), ("three", 0, dp.THREE_TAP), ("five", 0, dp.FIVE_TAP)]
    for name, common, span in configurations:
        stages = []
        for record in vectors.records(3 if quick else 8, (10, 6), seed=21):
            stages += [stage for stage in vectors.pass_inputs(record, span) if (stage["number"] == 1) == bool(common)]
        case = folder / f"kernels_{name}"
        case.mkdir(parents=True, exist_ok=True)
        source = case / "in.txt"
        output = case / "out.txt"
        lines = []
        for number, stage in enumerate(stages):
            lines += kernel_case_lines(number, stage)
        source.write_text("\n".join(lines) + "\n")
        defines = [f"COMMON_ONLY={common}", f"CO_HALF={span[0]}"]
        image = build_with(simulator, "kernels_tb", rtl_sources() + [HERE / "kernels_tb.sv"], case, defines)
        sim.simulate(image, case, [f"input={source}", f"output={output}"], timeout=900)
        got = []
        cycles = []
        wanted_sums = set()
        want = []
        for number, stage in enumerate(stages):
            rows = kernel_expected(number, stage, span)
            want += rows
            wanted_sums |= {(row[1], row[2]) for row in rows if row[0] == "sum"}
        for line in output.read_text().splitlines():
            word = line.split()
            row = (word[0],) + tuple(int(v) for v in word[1:])
            if word[0] == "sweep":
                cycles.append(row[-1])
                row = row[:-1]
            if word[0] == "sum" and (row[1], row[2]) not in wanted_sums:
                continue
            got.append(row)
        key = {"sweep": 0, "sum": 1, "tap": 2, "gain": 3}
        got.sort(key=lambda row: (row[1], key[row[0]], row[2] if row[0] in ("sum", "tap") else 0))
        want.sort(key=lambda row: (row[1], key[row[0]], row[2] if row[0] in ("sum", "tap") else 0))
        difference = first_difference(got, want)
        report.result(f"{simulator}/kernels/{name}", not difference,
                      difference or f"{len(stages)} symbols equal to the model, sweep of "
                                    f"{min(cycles)} to {max(cycles)} cycles")


# the three passes against the model's integer passes

def stress_records(count):
    """Orders 4 and 256 with a blanked, an erased and a filler symbol, and received bins scaled up
    until the separation, the errors and the equalized values saturate."""
    records = vectors.records(count, (4, 8), seed=41, xpd_db=15.0)
    for index, record in enumerate(records):
        record["blanked"] = (False, index % 4 == 1)
        record["erased"] = (index % 4 == 2, False)
        record["filler"] = index % 4 == 3
        if index % 2 == 1:
            scaled = [np.clip(part * 3, -32768, 32767) for part in record["y"]]
            record["y"] = (scaled[0], scaled[1])
    return records


# streams that go from live to erased and back, and to blanked, at the estimator's record spacing
CHANGES = ["live", "live", "erased_b", "erased_b", "live", "blanked_b", "blanked_b", "live", "erased_a_cold",
           "erased_a_cold", "live", "live"]

PASS_CASES = [
    # name, span, records, period in cycles, quick
    ("changes", dp.THREE_TAP, lambda quick: vectors.changing_records(CHANGES, (8, 2), seed=51), 1439, True),
    ("three", dp.THREE_TAP, lambda quick: vectors.records(4 if quick else 10, (10, 6), seed=31), 1437, True),
    ("five", dp.FIVE_TAP, lambda quick: vectors.records(10, (10, 6), seed=31), 1437, False),
    ("stress", dp.THREE_TAP, lambda quick: stress_records(8), 1437, False),
    ("stress_five", dp.FIVE_TAP, lambda quick: stress_records(8), 1437, False),
]


def run_passes(report, simulator, folder, quick):
    for name, span, make_records, period, in_quick in PASS_CASES:
        if quick and not in_quick:
            continue
        case = folder / f"passes_{name}"
        case.mkdir(parents=True, exist_ok=True)
        records = make_records(quick)
        lines = []
        rows = []
        totals = [0, 0, 0]
        for record in records:
            lines += vectors.estimator_lines(record)
            symbol_rows, saturations = vectors.expected_passes(record, span)
            rows += symbol_rows
            totals = [a + b for a, b in zip(totals, saturations)]
        source = case / "in.txt"
        output = case / "out.txt"
        source.write_text("\n".join(lines) + "\n")
        sources = rtl_sources() + [HERE / "decision_pass_tb.sv"]
        # a shorter period than the rule's, for margin runs, lowers the spacing that the passes assert
        defines = [f"CO_HALF={span[0]}"]
        if PERIOD and PERIOD < 1437:
            defines.append(f"SPACING={PERIOD}")
        image = build_with(simulator, "decision_pass_tb", sources, case, defines)
        results, _ = sim.simulate(image, case, [f"input={source}", f"output={output}", f"period={PERIOD or period}"],
                                  timeout=1800)
        sim.forward(report, results, ["ram_order", "solve_order"], prefix=f"{simulator}/passes/{name}/")
        got = {"G": [], "R": [], "E": [], "S": []}
        for line in output.read_text().splitlines():
            word = line.split()
            got[word[0]].append((word[0],) + tuple(number(v) for v in word[1:]))
        for kind, label in (("G", "header"), ("R", "record"), ("E", "equalized")):
            want = [row for row in rows if row[0] == kind]
            if kind in "GR":
                got_kind = sorted(got[kind], key=lambda row: row[1:4])
                want = sorted(want, key=lambda row: row[1:4])
            else:
                got_kind = got[kind]
            difference = first_difference(got_kind, want)
            report.result(f"{simulator}/passes/{name}/{label}", not difference,
                          difference or f"{len(got_kind)} rows of {len(records)} symbols equal to the model")
        saturations = [row[2] for row in sorted(got["S"])]
        report.result(f"{simulator}/passes/{name}/saturations", saturations == totals,
                      f"{saturations} against {totals}")


def number(text):
    """An integer, or the text itself when the simulator printed an unknown value."""
    try:
        return int(text)
    except ValueError:
        return text


PIECES = {
    "slicer": run_slicer,
    "multiplier": run_multipliers,
    "solver": run_solver,
    "kernels": run_kernels,
    "passes": run_passes,
}

# The kernels testbench did not finish under Verilator within its 900 s time-out, so it runs in
# Icarus only. The passes testbench covers the same logic in both simulators.
ICARUS_ONLY = ("kernels",)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(sim.ROOT / "build" / "decision_pass" / "smoke"))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--simulator", action="append", choices=("verilator", "icarus"))
    parser.add_argument("--piece", action="append", choices=sorted(PIECES))
    parser.add_argument("--rtl", help="a copy of rtl/decision_pass to test instead, for planted faults")
    parser.add_argument("--period", type=int, help="symbol period in cycles for every pass case")
    args = parser.parse_args()

    global RTL, PERIOD
    if args.rtl:
        RTL = Path(args.rtl).resolve()
    PERIOD = args.period

    report = sim.Report()
    build_folder = Path(args.build).resolve()
    simulators = args.simulator or (["verilator"] if args.quick else ["verilator", "icarus"])
    for simulator in simulators:
        for name in args.piece or sorted(PIECES):
            if simulator != "icarus" and name in ICARUS_ONLY:
                continue
            folder = build_folder / simulator
            folder.mkdir(parents=True, exist_ok=True)
            try:
                PIECES[name](report, simulator, folder, args.quick)
            except sim.SimError as error:
                report.fail(f"{simulator}/{name}", error)
    report.exit()


if __name__ == "__main__":
    main()
