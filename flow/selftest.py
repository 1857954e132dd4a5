#!/usr/bin/env python3
import csv
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "top", "selftest")

GOOD_LOG = """Info: Max frequency for clock '$glbnet$dp_clk': 80.00 MHz (PASS at 70.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$dp_clk': 90.00 MHz (PASS at 70.00 MHz)
Info: Max frequency for clock '$glbnet$adc_a_sclk': 150.00 MHz (PASS at 112.01 MHz)
Info: Program finished normally.
"""


def good_report():
    step = {"cell": "x", "loc": [1, 1], "port": "Q"}
    return {
        "fmax": {
            "$glbnet$dp_clk": {"achieved": 90.0, "constraint": 70.0035},
            "$glbnet$adc_a_sclk": {"achieved": 150.0, "constraint": 112.0072},
        },
        "critical_paths": [
            {"from": "posedge $glbnet$adc_a_sclk", "to": "posedge $glbnet$dp_clk",
             "path": [{"delay": 0.5, "from": step, "to": step, "type": "clk-to-q"},
                      {"delay": 0.6, "from": step, "to": dict(step, cell="sync.stage_TRELLIS_FF_Q"),
                       "type": "routing"}]},
        ],
        "utilization": {},
    }


def good_crossings():
    return [{"net": f"fifo.wr_gray[{bit}]", "from_cell": f"fifo.wr_gray_TRELLIS_FF_Q_{bit}",
             "to_cell": f"fifo.wr_pointer_sync.stage_TRELLIS_FF_Q_{bit}", "port": "M",
             "from_clock": "$glbnet$adc_a_sclk", "to_clock": "$glbnet$dp_clk", "routed_ns": 0.5 + 0.1 * bit,
             "luts": 0} for bit in range(4)]


def write_run(folder, report, log, crossings):
    os.makedirs(folder, exist_ok=True)
    if report is not None:
        with open(os.path.join(folder, "report.json"), "w") as f:
            json.dump(report, f)
    if log is not None:
        with open(os.path.join(folder, "nextpnr.log"), "w") as f:
            f.write(log)
    if crossings is not None:
        with open(os.path.join(folder, "crossing_nets.json"), "w") as f:
            json.dump(crossings, f)
    return folder


def run(command):
    result = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def pin_table_with(change):
    with open(os.path.join(ROOT, "flow", "pin_table.csv"), newline="") as f:
        rows = list(csv.DictReader(f))
    change(rows)
    path = os.path.join(WORK, f"pins_{len(os.listdir(WORK))}.csv")
    with open(path, "w", newline="") as f:
        writer = csv.DictWriter(f, fieldnames=list(rows[0].keys()), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return path


def set_site(port, site, bank=None):
    def change(rows):
        for row in rows:
            if row["port"] == port:
                row["site"] = site
                if bank is not None:
                    row["bank"] = bank
    return change


def drop_port(port):
    def change(rows):
        rows[:] = [row for row in rows if row["port"] != port]
    return change


DSP_SOURCE = """module dsp_leaf (input logic clk, a, b, output logic p);
  MULT18X18D #(.REG_OUTPUT_CLK("CLK0")) multiplier (.CLK0(clk), .A0(a), .B0(b), .P0(p));
endmodule

module dsp_pair (input logic clk, input logic [2:0] a, b, output logic [2:0] p);
  dsp_leaf first (.clk, .a(a[0]), .b(b[0]), .p(p[0]));
  dsp_leaf second (.clk, .a(a[1]), .b(b[1]), .p(p[1]));
  MULT18X18D #(.REG_OUTPUT_CLK("CLK0"), .REG_INPUTA_CLK("CLK0")) direct (.CLK0(clk), .A0(a[2]), .B0(b[2]), .P0(p[2]));
endmodule
"""


def dsp_netlist():
    source = os.path.join(WORK, "dsp_pair.sv")
    with open(source, "w") as f:
        f.write(DSP_SOURCE)
    path = os.path.join(WORK, "dsp_pair.json")
    blackbox = os.path.join(ROOT, "flow", "ecp5_blackbox.sv")
    subprocess.run(["yosys", "-q", "-p", f"read_slang {blackbox} {source} --top dsp_pair --keep-hierarchy; "
                    f"hierarchy -top dsp_pair; write_json {path}"], cwd=WORK, capture_output=True, text=True)
    return path


def dsp_netlist_with(good, name, change):
    with open(good) as f:
        design = json.load(f)
    change(design["modules"])
    path = os.path.join(WORK, f"dsp_{name}.json")
    with open(path, "w") as f:
        json.dump(design, f)
    return path


def multipliers_of(modules, prefix):
    # read_slang names each kept instance's module after its path (dsp_leaf$dsp_pair.first)
    return [cell for name, module in modules.items() if name.split("$")[0] == prefix
            for cell in module.get("cells", {}).values() if cell["type"] == "MULT18X18D"]


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    lpf = os.path.join(WORK, "out.lpf")
    cases = []

    # pin plan
    cases.append(("pins as committed", ["flow/pinplan.py", "--lpf", lpf], 0, "PASS"))
    for name, change, expected in [
        ("lvds output on a C pin", set_site("dac_lane[4]", "R21"), "true LVDS output needs an A/B pair"),
        ("pll clock off its input", set_site("adc_a_clk", "D4"), "not the dedicated input of PLL ULC"),
        ("3.3 V port in a 1.8 V bank", set_site("spi_miso", "A23", "1"), "needs VCCIO 3.3 V"),
        ("port in the flash bank", set_site("cb_data[0]", "AA2", "8"), "kept for the configuration flash"),
        ("pair on its complement pin", set_site("adc_b_frame", "W1"), "a pair must be given by its true pin"),
        ("port without a pin", drop_port("host_irq"), "top-level port has no pin"),
    ]:
        table = pin_table_with(change)
        cases.append((name, ["flow/pinplan.py", "--pins", table, "--lpf", lpf], 1, expected))

    # timing report
    good = write_run(os.path.join(WORK, "good"), good_report(), GOOD_LOG, good_crossings())
    cases.append(("timing as good", ["flow/timing_report.py", good], 0, "PASS"))
    slow = good_report()
    slow["fmax"]["$glbnet$dp_clk"]["achieved"] = 65.0
    cases.append(("setup miss", ["flow/timing_report.py", write_run(os.path.join(WORK, "slow"), slow, GOOD_LOG, None)],
                  1, "65.00 MHz against 70.00 MHz"))
    cases.append(("hold violation", ["flow/timing_report.py", write_run(
        os.path.join(WORK, "hold"), good_report(),
        GOOD_LOG.replace("Info: Program", "Info: 2 Hold/min time violations (showing 10 worst paths):\nInfo: Program"),
        None)], 1, "2 hold violations"))
    no_fmax = good_report()
    del no_fmax["fmax"]
    cases.append(("report without fmax", ["flow/timing_report.py", write_run(
        os.path.join(WORK, "no_fmax"), no_fmax, GOOD_LOG, None)], 1, "no fmax section"))
    cases.append(("log cut before routing", ["flow/timing_report.py", write_run(
        os.path.join(WORK, "cut"), good_report(), GOOD_LOG.split("Info: Routing")[0], None)], 1,
        "no completed routing"))
    cases.append(("missing report", ["flow/timing_report.py", os.path.join(WORK, "absent")], 1, "cannot read"))
    unknown = good_report()
    unknown["fmax"]["$glbnet$stray"] = {"achieved": 200.0, "constraint": 12.0}
    cases.append(("default 12 MHz clock", ["flow/timing_report.py", write_run(
        os.path.join(WORK, "stray"), unknown, GOOD_LOG, None)], 1, "none of the image's clocks"))
    cases.append(("other seeds all fail", ["flow/timing_report.py", good, os.path.join(WORK, "slow")], 1,
                  "0 of 1 other seeds passed"))

    # crossings
    cases.append(("crossings as good", ["flow/crossing_report.py", good], 0, "PASS"))
    long_net = good_crossings()
    long_net[2]["routed_ns"] = 9.5
    cases.append(("crossing longer than the source period", ["flow/crossing_report.py", write_run(
        os.path.join(WORK, "long"), good_report(), GOOD_LOG, long_net)], 1, "against 8.93 ns"))
    cases.append(("crossing list missing", ["flow/crossing_report.py", os.path.join(WORK, "slow")], 1,
                  "cannot read the crossings"))
    cases.append(("crossing list empty", ["flow/crossing_report.py", write_run(
        os.path.join(WORK, "empty"), good_report(), GOOD_LOG, [])], 1, "no crossing connection"))

    # multiplier output registers
    good_dsp = dsp_netlist() if shutil.which("yosys") else os.path.join(WORK, "no_yosys.json")
    cases.append(("multipliers registered", ["flow/dsp_registers.py", good_dsp], 0,
                  "PASS dsp_registers: 0 of 3 MULT18X18D in dsp_pair"))

    def unregister(module, value):
        def change(modules):
            for cell in multipliers_of(modules, module):
                if value is None:
                    del cell["parameters"]["REG_OUTPUT_CLK"]
                else:
                    cell["parameters"]["REG_OUTPUT_CLK"] = value
        return change

    def strip_multipliers(modules):
        for module in modules.values():
            module["cells"] = {name: cell for name, cell in module.get("cells", {}).items()
                               if cell["type"] != "MULT18X18D"}

    def unmark_top(modules):
        modules["dsp_pair"]["attributes"].pop("top")

    for name, change, extra, expected in [
        ("multiplier without output register", unregister("dsp_pair", "NONE"), [],
         "unregistered direct REG_OUTPUT_CLK NONE"),
        ("inferred multipliers without parameters", unregister("dsp_leaf", None), [],
         "2 of 3 MULT18X18D in dsp_pair without an output register"),
        ("netlist without multipliers", strip_multipliers, [], "no MULT18X18D in dsp_pair"),
        ("top module missing", lambda modules: None, ["--top", "modem"], "no module modem"),
        ("no top module marked", unmark_top, [], "0 modules are marked as top"),
    ]:
        try:
            path = dsp_netlist_with(good_dsp, name.replace(" ", "_"), change)
        except (OSError, ValueError, KeyError) as error:
            path = os.path.join(WORK, "unplanted.json")
            print(f"cannot plant '{name}': {error}")
        cases.append((name, ["flow/dsp_registers.py", path] + extra, 1, expected))
    cut = os.path.join(WORK, "dsp_cut.json")
    if os.path.isfile(good_dsp):
        with open(good_dsp) as f, open(cut, "w") as out:
            out.write(f.read()[:400])
    cases.append(("netlist cut short", ["flow/dsp_registers.py", cut], 1, "cannot read"))
    cases.append(("one of two netlists unregistered", ["flow/dsp_registers.py", good_dsp, os.path.join(
        WORK, "dsp_multiplier_without_output_register.json")], 1, "1 of 3 MULT18X18D"))

    failed = 0
    for name, command, expected_code, expected_text in cases:
        code, output = run(command)
        ok = (code == 0) == (expected_code == 0) and expected_text in output
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {code}, {'found' if expected_text in output else 'missing'} "
              f"'{expected_text}'")
        if not ok:
            print(output)
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
