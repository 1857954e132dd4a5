#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

PIN_TABLE = Path(__file__).resolve().parent / "pin_table.csv"
IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "DELAYG"}
CLOCK_TYPES = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF"}
IGNORED = {"src", "hdlname", "module_not_derived", "keep"}


def load(path):
    """Placement and settings of every I/O and clock cell, by cell name."""
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    top = next((module for module in modules.values() if module.get("attributes", {}).get("top")), None)
    if top is None:
        if len(modules) != 1:
            raise ValueError("no top module marked")
        top = next(iter(modules.values()))

    cells = {}
    for name, cell in top["cells"].items():
        if cell["type"] not in IO_TYPES | CLOCK_TYPES:
            continue
        settings = {f"attribute {key}": value for key, value in cell.get("attributes", {}).items()
                    if key not in IGNORED}
        settings.update({f"parameter {key}": value for key, value in cell.get("parameters", {}).items()})
        cells[name] = (cell["type"], settings)
    return cells


def banks():
    with open(PIN_TABLE) as handle:
        return {row["site"]: row["bank"] for row in csv.DictReader(handle)}


def site(settings):
    return settings.get("attribute LOC", "")


def main():
    parser = argparse.ArgumentParser(description="compare pins, banks, I/O settings and clock cells of two images")
    parser.add_argument("shipping", help="packed or routed netlist of the shipping image")
    parser.add_argument("upgrade", help="packed or routed netlist of the upgrade image")
    args = parser.parse_args()

    try:
        shipping = load(args.shipping)
        upgrade = load(args.upgrade)
        bank_of = banks()
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL image_check: cannot read the netlists: {error}")
        return 1

    failures = []
    for kind, types in (("I/O", IO_TYPES), ("clock", CLOCK_TYPES)):
        if not any(cell_type in types for cell_type, _ in shipping.values()):
            failures.append(f"no {kind} cell in {args.shipping}")

    for name in sorted(set(shipping) | set(upgrade)):
        if name not in upgrade:
            failures.append(f"{name} is only in the shipping image")
            continue
        if name not in shipping:
            failures.append(f"{name} is only in the upgrade image")
            continue
        (shipping_type, before), (upgrade_type, after) = shipping[name], upgrade[name]
        if shipping_type != upgrade_type:
            failures.append(f"{name} is {shipping_type} in the shipping image and {upgrade_type} in the upgrade image")
        for key in sorted(set(before) | set(after)):
            if before.get(key) != after.get(key):
                failures.append(f"{name} {key}: {before.get(key, 'unset')} against {after.get(key, 'unset')}")
        bank_before = bank_of.get(site(before), "unknown")
        bank_after = bank_of.get(site(after), "unknown")
        if site(before) != site(after) and bank_before != bank_after:
            failures.append(f"{name} bank: {bank_before} against {bank_after}")

    pins = sum(1 for cell_type, _ in shipping.values() if cell_type == "TRELLIS_IO")
    clocks = sum(1 for cell_type, _ in shipping.values() if cell_type in CLOCK_TYPES)
    for failure in failures:
        print(f"FAIL image_check: {failure}")
    if failures:
        return 1
    print(f"PASS image_check: {pins} pins and {len(shipping) - pins - clocks} other I/O cells with the same sites "
          f"and settings, {clocks} clock cells with the same parameters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
