#!/usr/bin/env python3
import argparse
import csv
import random
import subprocess
import sys
from pathlib import Path

from operators import CONSTRAINT_OPERATORS, RTL_OPERATORS

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("table.tsv")
CHECKS = Path(__file__).with_name("checks.tsv")
FIELDS = ["id", "file", "line", "operator", "original", "check", "status"]


def load_checks():
    rows = []
    with open(CHECKS) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row and not row[0].startswith("#"):
                rows.append((row[0], row[1]))
    return rows


def check_for(path, checks):
    for prefix, command in checks:
        if path.startswith(prefix):
            return command
    return None


def candidates(files, operators):
    found = []
    for path in files:
        lines = (ROOT / path).read_text().splitlines()
        if path.endswith(".sv") and lines and "generated" in lines[0].lower():
            continue
        for number, text in enumerate(lines, 1):
            stripped = text.strip()
            if not stripped or stripped.startswith(("//", "#", "`", "import", "module", "input", "output", "parameter", "localparam")):
                continue
            usable = [name for name, operator in operators.items() if operator(text) not in (None, text)]
            if usable:
                found.append((path, number, text, usable))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--rtl", type=int, default=2)
    parser.add_argument("--constraints", type=int, default=1)
    parser.add_argument("--under", help="draw the RTL rows from files below this path only")
    args = parser.parse_args()

    checks = load_checks()
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    rtl_files = sorted(p for p in tracked if p.endswith(".sv") and check_for(p, checks) and p.startswith("rtl/"))
    if args.under:
        rtl_files = [p for p in rtl_files if p.startswith(args.under)]
    constraint_files = sorted(p for p in tracked if p.endswith(".lpf") and check_for(p, checks))
    if (args.rtl and not rtl_files) or (args.constraints and not constraint_files):
        sys.exit("draw: no tracked design or constraint file has a check in checks.tsv")

    rows = []
    if TABLE.exists():
        with open(TABLE) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(args.seed)

    for files, operators, count in ((rtl_files, RTL_OPERATORS, args.rtl), (constraint_files, CONSTRAINT_OPERATORS, args.constraints)):
        pool = [c for c in candidates(files, operators) if (c[0], str(c[1])) not in taken]
        for path, number, text, usable in generator.sample(pool, count):
            rows.append({
                "id": f"m{len(rows) + 1:02d}",
                "file": path,
                "line": str(number),
                "operator": generator.choice(usable),
                "original": text.strip(),
                "check": check_for(path, checks),
                "status": "active",
            })

    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"table has {len(rows)} rows")


if __name__ == "__main__":
    main()
