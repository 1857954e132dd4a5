#!/usr/bin/env python3
import argparse
import json
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
import sim  # noqa: E402

NAME = "dsp_product"
MODEL = sim.ROOT / "sim" / "ecp5" / "mult18x18d.v"
BLACKBOX = sim.ROOT / "flow" / "ecp5_blackbox.sv"

# a width, a signed, b width, b signed, product width (None keeps the default), input registers
CASES = [
    (18, 1, 18, 1, None, 0),
    (18, 1, 18, 1, None, 1),
    (16, 0, 18, 0, None, 0),
    (16, 0, 18, 0, None, 1),
    (18, 1, 16, 0, None, 0),
    (12, 0, 18, 1, 30, 1),
    (1, 1, 1, 1, None, 0),
    (1, 0, 1, 0, None, 1),
    (1, 1, 18, 0, None, 0),
    (1, 0, 36, 1, None, 0),
    (19, 1, 18, 1, None, 0),
    (18, 0, 19, 0, None, 1),
    (36, 1, 17, 1, None, 0),
    (25, 0, 18, 1, None, 1),
    (19, 1, 19, 1, None, 0),
    (36, 1, 36, 1, None, 0),
    (36, 0, 36, 0, None, 1),
    (27, 1, 33, 0, None, 0),
    (36, 0, 20, 1, None, 1),
    (18, 1, 18, 1, 20, 0),
    (36, 1, 36, 1, 40, 1),
    (25, 0, 30, 1, 17, 0),
    (7, 1, 5, 0, 1, 0),
    (24, 1, 12, 1, 36, 0),
    (18, 1, 18, 1, 48, 0),
    (16, 0, 18, 0, 40, 1),
    (20, 1, 30, 1, 72, 0),
    (13, 1, 9, 0, 72, 1),
    (35, 0, 36, 1, 72, 0),
    (1, 1, 1, 1, 8, 1),
]


class Case:
    def __init__(self, index, a_width, a_signed, b_width, b_signed, p_width, input_registers):
        self.index = index
        self.a_width = a_width
        self.a_signed = a_signed
        self.b_width = b_width
        self.b_signed = b_signed
        self.default_width = p_width is None
        self.p_width = a_width + b_width if p_width is None else p_width
        self.input_registers = input_registers
        self.latency = 2 if input_registers else 1
        kind = "s" if a_signed else "u"
        other = "s" if b_signed else "u"
        width = "pdef" if self.default_width else f"p{self.p_width}"
        self.name = f"{kind}{a_width}x{other}{b_width}_{width}_r{input_registers}"
        self.pieces = (2 if a_width > 18 else 1) * (2 if b_width > 18 else 1)


def value(word, width, signed):
    if signed and word >> (width - 1):
        return word - (1 << width)
    return word


def corners(width, signed):
    ones = (1 << width) - 1
    words = {0, 1, ones, ones - 1, 1 << (width - 1), (1 << (width - 1)) - 1}
    if width > 18:
        words |= {1 << 17, (1 << 18) - 1, 1 << 18, ones >> 18 << 18, (1 << 18) | 1}
    return sorted(word & ones for word in words)


def operands(case, count, rng):
    pairs = [(a, b) for a in corners(case.a_width, case.a_signed) for b in corners(case.b_width, case.b_signed)]
    rng.shuffle(pairs)
    while len(pairs) < count:
        pairs.append((rng.getrandbits(case.a_width), rng.getrandbits(case.b_width)))
    return pairs


def expected(case, pairs, latency):
    mask = (1 << case.p_width) - 1
    words = []
    for k in range(len(pairs)):
        if k < latency:
            words.append(0)
            continue
        a, b = pairs[k - latency]
        words.append(value(a, case.a_width, case.a_signed) * value(b, case.b_width, case.b_signed) & mask)
    return words


def write_stimulus(folder, cases, stimulus):
    for case in cases:
        pairs = stimulus[case.index]
        (folder / f"a_{case.index}.hex").write_text("".join(f"{a:x}\n" for a, _ in pairs))
        (folder / f"b_{case.index}.hex").write_text("".join(f"{b:x}\n" for _, b in pairs))


def write_top(folder, cases, cycles):
    lines = ["`timescale 1ns / 1ps", "", "module dsp_product_tb;", "",
             "  logic clk = 1'b0;", f"  logic [{len(cases) - 1}:0] done;", "",
             "  always #5 clk = ~clk;", ""]
    for case in cases:
        lines.append(f"  dsp_product_bench #(.INDEX({case.index}), .CYCLES({cycles}), .A_WIDTH({case.a_width}), "
                     f".B_WIDTH({case.b_width}), .A_SIGNED({case.a_signed}), .B_SIGNED({case.b_signed}), "
                     f".P_WIDTH({case.p_width}), .DEFAULT_WIDTH({int(case.default_width)}), "
                     f".INPUT_REGISTERS({case.input_registers})) case_{case.index} (.clk, .done(done[{case.index}]));")
    lines += ["", "  initial begin", "    wait (&done);",
              f"    $display(\"dsp_product_tb: {len(cases)} cases of {cycles} cycles\");", "    $finish;", "  end",
              "", "  initial begin", f"    #{10 * cycles + 100};", "    $fatal(1, \"dsp_product_tb: time-out\");",
              "  end", "", "endmodule", ""]
    path = folder / "dsp_product_tb.sv"
    path.write_text("\n".join(lines))
    return path


def read_products(path, count):
    words = []
    for line in path.read_text().split():
        if any(digit in line for digit in "xXzZ"):
            words.append(None)
        else:
            words.append(int(line, 16))
    if len(words) != count:
        raise ValueError(f"{path.name} holds {len(words)} products, {count} expected")
    return words


def describe(case, pair):
    a, b = pair
    return (f"a {value(a, case.a_width, case.a_signed)} (0x{a:x}) b {value(b, case.b_width, case.b_signed)} "
            f"(0x{b:x})")


def check_case(report, prefix, case, pairs, got):
    name = f"{prefix}/{case.name}"
    want = expected(case, pairs, case.latency)
    unknown = sum(word is None for word in got)

    # zero start
    early = got[:case.latency + 1]
    zero_ok = early[:case.latency] == [0] * case.latency and None not in early
    report.result(f"{name}/zero_start", zero_ok, f"products after 0 to {case.latency} edges: "
                  + ", ".join("x" if word is None else f"0x{word:x}" for word in early))

    # latency, by the shift that explains most products
    scores = {}
    for shift in range(4):
        shifted = expected(case, pairs, shift)
        scores[shift] = sum(got[k] == shifted[k] for k in range(4, len(got)))
    best = max(scores, key=lambda shift: (scores[shift], shift == case.latency))
    runner_up = max(score for shift, score in scores.items() if shift != best)
    latency_ok = best == case.latency and scores[best] > runner_up
    report.result(f"{name}/latency", latency_ok, f"products match latency {best} on {scores[best]} of "
                  f"{len(got) - 4} cycles and no other latency on more than {runner_up}, latency {case.latency} "
                  f"expected")

    # values
    wrong = [k for k in range(len(got)) if got[k] != want[k]]
    if not wrong:
        report.passed(f"{name}/values", f"{len(got)} products, {case.pieces} multipliers")
        return
    k = wrong[0]
    operand = describe(case, pairs[k - case.latency]) if k >= case.latency else "before the first load"
    shown = "x" if got[k] is None else f"0x{got[k]:x}"
    report.fail(f"{name}/values", f"{len(wrong)} of {len(got)} products wrong, {unknown} unknown, first at cycle {k} "
                f"for {operand}: got {shown}, expected 0x{want[k]:x}")


def simulate(report, build, rtl, cases, stimulus, cycles, simulator):
    prefix = f"{NAME}/{simulator}"
    folder = Path(build).resolve() / simulator
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("products_*.txt"):
        stale.unlink()
    write_stimulus(folder, cases, stimulus)
    top = write_top(folder, cases, cycles)
    sources = [MODEL, rtl, HERE / "dsp_product_bench.sv", top]
    try:
        if simulator == "verilator":
            image = sim.build_verilator("dsp_product_tb", sources, folder)
        else:
            image = sim.build_icarus("dsp_product_tb", sources, folder)
        _, text = sim.simulate(image, folder, timeout=120)
        if f"dsp_product_tb: {len(cases)} cases" not in text:
            raise sim.SimError("the simulation did not reach its end")
        products = {case.index: read_products(folder / f"products_{case.index}.txt", cycles) for case in cases}
    except (sim.SimError, OSError, ValueError) as error:
        report.fail(f"{prefix}/simulation", str(error))
        return
    for case in cases:
        check_case(report, prefix, case, stimulus[case.index], products[case.index])


def structure(report, build, rtl, cases):
    """Multiplier count and register settings of each case as yosys elaborates it."""
    folder = Path(build).resolve() / "yosys"
    folder.mkdir(parents=True, exist_ok=True)
    script = []
    for case in cases:
        overrides = (f"-G A_WIDTH={case.a_width} -G B_WIDTH={case.b_width} -G A_SIGNED={case.a_signed} "
                     f"-G B_SIGNED={case.b_signed} -G INPUT_REGISTERS={case.input_registers}")
        if not case.default_width:
            overrides += f" -G P_WIDTH={case.p_width}"
        script += [f"read_slang {BLACKBOX} {rtl} --top dsp_product {overrides}", "hierarchy -top dsp_product",
                   "flatten", f"write_json case_{case.index}.json", "design -reset"]
    try:
        sim.need_tool("yosys")
        (folder / "cases.ys").write_text("\n".join(script) + "\n")
        log = folder / "yosys.log"
        if sim.command(["yosys", "-q", "-s", "cases.ys"], folder, log, 300) != 0:
            raise sim.SimError(f"yosys failed: {sim.log_tail(log)}")
    except (sim.SimError, OSError) as error:
        report.fail(f"{NAME}/yosys/elaboration", str(error))
        return

    for case in cases:
        name = f"{NAME}/yosys/{case.name}/multipliers"
        try:
            design = json.loads((folder / f"case_{case.index}.json").read_text())
            cells = [cell for cell in design["modules"]["dsp_product"]["cells"].values()
                     if cell["type"] == "MULT18X18D"]
        except (OSError, ValueError, KeyError) as error:
            report.fail(name, f"cannot read the netlist: {error}")
            continue
        input_clock = "CLK0" if case.input_registers else "NONE"
        faults = []
        if len(cells) != case.pieces:
            faults.append(f"{len(cells)} MULT18X18D, {case.pieces} expected")
        for cell in cells:
            settings = cell.get("parameters", {})
            seen = {key: settings.get(key, "NONE").strip() for key in
                    ("REG_OUTPUT_CLK", "REG_INPUTA_CLK", "REG_INPUTB_CLK")}
            want = {"REG_OUTPUT_CLK": "CLK0", "REG_INPUTA_CLK": input_clock, "REG_INPUTB_CLK": input_clock}
            faults += [f"{key} {seen[key]}, {want[key]} expected" for key in want if seen[key] != want[key]]
            connections = cell["connections"]
            if connections.get("CE0") != ["1"]:
                faults.append(f"CE0 {connections.get('CE0')}, tied to 1 expected")
            for port in ("CE1", "CE2", "CE3"):
                if connections.get(port, ["0"]) not in (["0"], ["1"]):
                    faults.append(f"{port} driven by a signal")
            for port in ("RST0", "RST1", "RST2", "RST3"):
                if connections.get(port, ["0"]) != ["0"]:
                    faults.append(f"{port} {connections[port]}, tied to 0 expected")
        report.result(name, not faults, "; ".join(sorted(set(faults))) or
                      f"{len(cells)} MULT18X18D, output register CLK0, input registers {input_clock}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(sim.ROOT / "build" / NAME))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--simulator", action="append", choices=("verilator", "icarus"))
    parser.add_argument("--rtl", default=str(sim.ROOT / "rtl" / "common" / "dsp_product.sv"),
                        help="file that replaces rtl/common/dsp_product.sv, to run a changed copy")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cycles = 400 if args.quick else 3000
    cases = [Case(index, *row) for index, row in enumerate(CASES)]
    stimulus = {case.index: operands(case, cycles, rng) for case in cases}
    if any(len(pairs) > cycles for pairs in stimulus.values()):
        print(f"FAIL {NAME}/stimulus more corner pairs than the {cycles} cycles")
        sys.exit(1)

    report = sim.Report()
    rtl = Path(args.rtl).resolve()
    for simulator in args.simulator or ("verilator", "icarus"):
        simulate(report, args.build, rtl, cases, stimulus, cycles, simulator)
    structure(report, args.build, rtl, cases)
    report.exit()


if __name__ == "__main__":
    main()
