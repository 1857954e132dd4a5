#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "top"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim
import monitor_checks as checks
import receive

HERE = Path(__file__).resolve().parent
HARNESS = ["tb_clock.sv", "adc_lane_driver.sv", "spi_host.sv", "ss_sink.sv", "cb_source.sv"]
PARTS = ("upgrade", "shipping", "receive")


def build_image(folder, image, plant=None):
    sources = sim.ecp5_models() + sim.rtl_files(*sim.rtl_units())
    if plant:
        sources = [path for path in sources if path.parent.name != "spectrum_monitor"]
        sources += sorted(Path(plant).resolve().glob("*.sv"))
    sources += [sim.COMMON / name for name in HARNESS] + [HERE / "top_monitor_tb.sv"]
    return sim.build_verilator("top_monitor_tb", sources, folder, includes=[sim.ROOT / "rtl" / "common"],
                               defines=[f"MONITOR_IMAGE={image}"], timeout=1200)


def run_part(report, build, name, image, plan, prefix, plant=None):
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    for polarization, words in enumerate(plan.words):
        sim.write_hex(folder / f"adc_{'ab'[polarization]}.hex", np.asarray(words) & 0xFFFF, 5)
    plan.script.save(folder / "commands.txt")
    try:
        binary = build_image(folder, image, plant)
        results, text = sim.simulate(binary, folder, [f"adc_a_file={folder / 'adc_a.hex'}",
                                                      f"adc_b_file={folder / 'adc_b.hex'}",
                                                      f"commands={folder / 'commands.txt'}",
                                                      f"log={folder / 'monitor.log'}",
                                                      f"limit_us={plan.limit_us}"], timeout=3600)
    except sim.SimError as error:
        for check in plan.checks:
            report.fail(prefix + check, error)
        return
    for status, result, reason in results:
        report.result(prefix + result, status == "PASS", reason)
    if "DONE" not in text:
        for check in plan.checks:
            report.fail(prefix + check, "simulation ended without its DONE line")
        return
    plan.check(checks.Prefixed(report, prefix), folder / "monitor.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--part", action="append", choices=PARTS, help="run only these parts")
    parser.add_argument("--plant", help="a copy of rtl/spectrum_monitor to test instead of the committed one")
    args = parser.parse_args()

    report = sim.Report()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    parts = args.part or list(PARTS)

    # result names carry the part only when more than one part runs
    def prefix(part):
        return f"{part}/" if len(parts) > 1 else ""

    if "upgrade" in parts:
        run_part(report, build, "upgrade", 2, checks.UpgradePlan(full=not args.quick), prefix("upgrade"),
                 args.plant)
    if "shipping" in parts:
        run_part(report, build, "shipping", 1, checks.ShippingPlan(), prefix("shipping"), args.plant)
    if "receive" in parts:
        receive.run(report, build / "receive", quick=args.quick, prefix=prefix("receive"))
    report.exit()


if __name__ == "__main__":
    main()
