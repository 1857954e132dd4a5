#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import shutil
import subprocess
import sys
from pathlib import Path

from operators import OPERATORS

ROOT = Path(__file__).resolve().parents[2]
TABLE = Path(__file__).with_name("table.tsv")


def plant(row, work):
    if work.exists():
        shutil.rmtree(work)
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for path in tracked:
        target = work / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if (ROOT / path).is_file():
            shutil.copy2(ROOT / path, target)
    (work / "build").mkdir()
    if row is None:
        return None

    source = work / row["file"]
    lines = source.read_text().splitlines(keepends=True)
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].strip() != row["original"]:
        raise RuntimeError(f"{row['id']}: line {number} of {row['file']} is no longer the drawn line")
    mutated = OPERATORS[row["operator"]](lines[number - 1])
    if mutated is None or mutated == lines[number - 1]:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} does not apply to the drawn line")
    lines[number - 1] = mutated
    source.write_text("".join(lines))
    return mutated.strip()


def run_check(command, work, timeout):
    try:
        return subprocess.run(command, shell=True, cwd=work, capture_output=True, text=True, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None


def control(index, command, timeout):
    work = ROOT / "build" / "mutation" / f"control{index}"
    plant(None, work)
    return run_check(command, work, timeout)


def try_row(row, timeout):
    work = ROOT / "build" / "mutation" / row["id"]
    try:
        mutated = plant(row, work)
    except (RuntimeError, KeyError) as error:
        return "FAIL", str(error)
    code = run_check(row["check"], work, timeout)
    if code is None:
        return "FAIL", f"check timed out after {timeout} s"
    if code == 0:
        return "FAIL", f"not caught by '{row['check']}' ({row['file']}:{row['line']} {row['operator']}: {mutated})"
    return "PASS", f"caught ({row['file']}:{row['line']} {row['operator']})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    with open(TABLE) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    drawn = [row for row in rows if row["status"] == "active"]
    active = [row for row in drawn if not args.only or row["id"] in args.only]
    listed = [row for row in rows if row["status"] != "active"]
    if len(drawn) < 3:
        print(f"mutation: {len(drawn)} active rows, at least three are required")
        return 1

    # every check must pass on the tree as it is, or a catch means nothing
    commands = sorted({row["check"] for row in active})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        controls = list(pool.map(lambda item: control(item[0], item[1], args.timeout), enumerate(commands)))
    missed = 0
    for command, code in zip(commands, controls):
        if code != 0:
            print(f"FAIL control: '{command}' does not pass without a planted fault (exit {code})")
            missed += 1
    if missed:
        print(f"mutation: {missed} checks fail on the unchanged tree")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda row: try_row(row, args.timeout), active))
    caught = 0
    for row, (status, text) in zip(active, outcomes):
        print(f"{status} {row['id']}: {text}")
        if status == "PASS":
            caught += 1
        else:
            missed += 1
    for row in listed:
        print(f"note {row['id']}: {row['status']} ({row['file']}:{row['line']} {row['operator']})")
    print(f"mutation: {caught} caught, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
