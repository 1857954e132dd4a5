#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "common"))
import sim

sim.sys_path_model()
from xpic import host_interface as model

HARNESS = ["tb_clock.sv", "spi_host.sv"]
CHECKS = ["register_map", "order_fields", "spi_cs_rise_after_last_edge", "spi_no_false_second_request",
          "spi_short_frame_no_request", "spi_miso_low_outside_data", "counter_read_against_increment",
          "interrupt_clear_against_event", "snapshot_capture", "adc_a_reset_reload", "adc_b_reset_reload",
          "counter_clear_against_increment", "dp_reset_in_traffic", "snapshot_zero_until_written",
          "monitor_port_shipping"]

# inputs that the testbench holds constant, as the registers chapter maps them
INPUT_REGISTERS = {0x0020: 0xFF876543, 0x0021: 0x00012345, 0x0022: 0xFFFFFC00, 0x0013: 0x0005A864}


def operations(path, seed, count):
    rng = random.Random(seed)
    registers = model.RegisterFile()
    quiet = {"STATUS", "SNAPSHOT_STATUS", "INTERRUPT_STATUS"}
    addresses = [register.address for register in model.REGISTERS if register.name not in quiet]
    addresses += [model.COUNTER_BASE + n for n in range(32)]
    addresses += [0x0006, 0x000F, 0x0034, 0x0200, 0x0201, 0x0202, 0x4000, 0x4400, 0x7FFF]
    lines = []
    for _ in range(count):
        address = rng.choice(addresses)
        if rng.random() < 0.5:
            data = rng.choice([rng.getrandbits(32), 0xFFFFFFFF, 0, rng.choice([2, 4, 6, 8, 10]) * 0x11,
                               0x03FF0011])
            if address == 0x0040:
                data &= ~1
            registers.write(address, data)
            lines.append(f"W {address:04x} {data:08x}")
        else:
            expected = INPUT_REGISTERS.get(address, registers.read(address))
            lines.append(f"R {address:04x} {expected:08x}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--operations", help="use this operation file instead of the model's")
    args = parser.parse_args()

    report = sim.Report()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    here = Path(__file__).resolve().parent

    ops = Path(args.operations).resolve() if args.operations else build / "operations.txt"
    if not args.operations:
        operations(ops, 5, 120 if args.quick else 600)
    try:
        sources = sim.rtl_files("host_interface") + [sim.COMMON / name for name in HARNESS]
        sources.append(here / "host_interface_tb.sv")
        image = sim.build_verilator("host_interface_tb", sources, build / "verilator",
                                    includes=[sim.ROOT / "rtl" / "common"])
        results, text = sim.simulate(image, build / "verilator", [f"operations={ops}"], timeout=900)
        upgrade = sim.build_verilator("host_interface_tb", sources, build / "upgrade",
                                      includes=[sim.ROOT / "rtl" / "common"], defines=["UPGRADE_IMAGE"])
        upgrade_results, upgrade_text = sim.simulate(upgrade, build / "upgrade", [], timeout=300)
    except sim.SimError as error:
        for check in CHECKS + ["monitor_port_upgrade"]:
            report.fail(check, error)
        report.exit()
    sim.forward(report, results, CHECKS)
    sim.forward(report, upgrade_results, ["monitor_port_upgrade"])
    if "DONE" not in text or "DONE" not in upgrade_text:
        report.fail("finished", "simulation ended without its DONE line")
    report.exit()


if __name__ == "__main__":
    main()
