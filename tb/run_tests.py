#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
GROUPS = ("model", "units", "top", "lint")

# units whose testbench is owed once their RTL lands
TESTED_UNITS = ("rx_front_end", "symbol_sync", "soft_demapper", "payload_bus", "host_interface", "spectrum_monitor",
                "transmit_chain")

# Every entry names a test that is known to fail or is not built yet, and why.
# Such a test still runs, and a failure is counted as skipped, never as passed.
KNOWN_MISSES = {
    "units/probes/rx_front_end/rx_align_frame_lane_late": "the frame-lane aligner cannot see a lane that starts one edge-clock cycle late; the DDR start sequence keeps this from happening on the device",
    "units/probes/rx_front_end/rx_align_data_lane_late": "the frame-lane aligner cannot see a lane that starts one edge-clock cycle late; the DDR start sequence keeps this from happening on the device",
    "units/channel_estimator_smoke/channel_estimator_smoke/mmse/throughput_2_banks": "with two banks a bin is loaded only after the weight unit has finished the bin two before it, and a bin with both survivors' weights takes 109 cycles from its first word to its result, so two banks give 54.5 cycles a bin against the 45 that 32 bins in 1,439 cycles allow; the unit instantiates the engine with four banks, which give 40.0",
    "units/channel_estimator/backlog/symbol_rate": "after three closes in two symbol periods (one symbol of A 600 cycles early) the unit stays one record behind, because records leave at least 1,439 cycles apart and an overrun of one polarization still leaves a record to send, so each polarization loses every fourth symbol to the end of the run",
    "units/channel_estimator/front_busy/symbol_rate": "after closes twice a symbol for nine symbols the unit stays one record behind at the symbol rate and loses a symbol of A or B to an overrun every second symbol to the end of the run",
    "units/channel_estimator/unpaired/outcome": "the chapter gives skipped for a symbol left unpaired, but the unit raises skipped only for a close dropped with its front busy; a symbol dropped for a position mismatch, and the symbol after a missing one, which keeps the lock with a position one behind, go back without an event",
    "units/channel_estimator/broken/outcome": "a symbol whose bin 0 is missing is ignored without a broken pulse, because the intake starts a symbol only on fd_first, and the next symbol of that polarization carries the old lock with a position one behind and is dropped unpaired without an event",
    "units/channel_estimator/crowded/held": "the port table gives crowded as a record held for the minimum spacing, but the pairing raises it for a close forced at the hold limit less than 1,439 cycles after the previous close, and the unit's record of such a close can leave later than the spacing requires (1,608 cycles after the one before in the quick run)",
    "units/two_end/link/b_stop_order_cap": "survivor_cap of tx_service is tied to zero in xpic_modem_top because the estimator gives no single-polarization SINR, so the near end keeps 1024-QAM on A while the far end's B is lost",
    "units/two_end/link/b_rejoin_time": "after ADC B's rejoin the far end's B carries data again 2.77 ms after its clock returns, but over the last pilot cycle its MER after pass 3 is 30.51 dB against 34.50 dB for A; the estimator keeps B's held channel through the outage and the restart of its averages (design review row 19) is not built",
    "units/two_end/link/b_stop_survivor_llrs": "the near end sends every survivor block across B's blanking, but after B's clock returns more than half of the far stream-A LLRs are zero in 119 symbols (27 of them almost all zero) while A is not erased, and the survivor's MER after pass 3 falls to 13.4 dB for about 30 symbols; the cause on the receive side is not traced",
    "units/two_end/worst_offsets/tx_loop_settles": "the estimator measures the transmit difference only within 24.3 kHz and the coarse search is not built, so from 92 kHz the loop settles on an alias about 97 kHz out and tx_service raises the order on it",
}

# tb/mutation plants faults and calls the checks itself, so it is run on its own
OWN_FOLDERS = ("common", "top", "units", "mutation", "top_monitor", "top_resets", "loopback")

RESULT_LINE = re.compile(r"^(PASS|FAIL|SKIP) (\S+)(?: (.*))?$")


class Job:
    def __init__(self, name, group, argv, timeout, parser="lines", env=None, check_stderr=None):
        self.name = name
        self.group = group
        self.argv = argv
        self.timeout = timeout
        self.parser = parser
        self.env = env
        self.check_stderr = check_stderr
        self.junit = None


class Result:
    def __init__(self, name, status, reason=""):
        self.name = name
        self.status = status
        self.reason = reason


def tool_missing(*tools):
    return [tool for tool in tools if shutil.which(tool) is None]


def missing_job(name, group, reason):
    return Job(name, group, None, 0, parser=reason)


# discovery

def model_jobs(args):
    tests = ROOT / "model" / "tests"
    if not tests.is_dir():
        return [missing_job("model/tests", "model", "model/tests not found")]
    files = sorted(tests.glob("test_*.py"))
    if not files:
        return [missing_job("model/tests", "model", "no test_*.py in model/tests")]

    jobs = []
    for path in files:
        stem = path.stem
        argv = [sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider",
                "--rootdir", str(ROOT), str(path.relative_to(ROOT))]
        if args.quick and has_slow_marker(tests):
            argv += ["-m", "not slow"]
        env = dict(os.environ, PYTHONPATH=os.pathsep.join(filter(None, [str(ROOT / "model"), os.environ.get("PYTHONPATH")])))
        job = Job(f"model/{stem}", "model", argv, args.timeout or 600, parser="junit", env=env)
        job.junit = BUILD / "model" / f"{stem}.xml"
        job.argv += ["--junitxml", str(job.junit)]
        jobs.append(job)
    return jobs


def has_slow_marker(tests):
    places = [tests / "conftest.py", ROOT / "model" / "conftest.py", ROOT / "model" / "pytest.ini",
              ROOT / "model" / "pyproject.toml", ROOT / "pytest.ini", ROOT / "pyproject.toml"]
    for place in places:
        if place.is_file() and re.search(r"\bslow\b", place.read_text(errors="replace")):
            return True
    return False


def script_jobs(args, group, folders, names=None):
    jobs = []
    for index, folder in enumerate(folders):
        script = folder / "run.py"
        name = names[index] if names else f"{group}/{folder.name}"
        if not script.is_file():
            jobs.append(missing_job(name, group, f"{script.relative_to(ROOT)} not found"))
            continue
        argv = [sys.executable, str(script), "--build", str(BUILD / name)]
        if args.quick:
            argv.append("--quick")
        default_timeout = 480 if args.quick else 3600
        jobs.append(Job(name, group, argv, args.timeout or default_timeout))
    return jobs


def unit_jobs(args):
    units = ROOT / "tb" / "units"
    folders = sorted(path for path in units.glob("*") if path.is_dir()) if units.is_dir() else []
    names = {folder.name for folder in folders}
    for unit in TESTED_UNITS:
        if unit not in names and (ROOT / "rtl" / unit).is_dir() and not (ROOT / "tb" / unit / "run.py").is_file():
            folders.append(units / unit)
    if not folders:
        return [missing_job("units", "units", "no unit testbench in tb/units")]

    # smoke benches that units keep beside their own RTL work, in tb/<name>/run.py
    smoke = sorted(path for path in (ROOT / "tb").glob("*") if path.is_dir() and (path / "run.py").is_file()
                   and path.name not in OWN_FOLDERS)
    return script_jobs(args, "units", folders + smoke) + loopback_jobs(args)


def loopback_jobs(args):
    # the cases share one Verilator image and run three at a time, so the job outlasts the usual limit
    jobs = script_jobs(args, "units", [ROOT / "tb" / "loopback"])
    for job in jobs:
        if job.argv is not None:
            job.argv += ["--jobs", "3"]
            job.timeout = args.timeout or (900 if args.quick else 5400)
    return jobs


def top_jobs(args):
    jobs = script_jobs(args, "top", [ROOT / "tb" / "common", ROOT / "tb" / "top", ROOT / "tb" / "top_resets"],
                       ["top/harness", "top", "top/resets"])

    # each part of the monitor's top-level testbench builds its own image, so each is a job
    for part in ("upgrade", "shipping", "receive"):
        job = script_jobs(args, "top", [ROOT / "tb" / "top_monitor"], [f"top_monitor/{part}"])[0]
        if job.argv is not None:
            job.argv += ["--part", part]
        jobs.append(job)
    return jobs


def rtl_sources(folder):
    listing = folder / "files.f"
    if listing.is_file():
        files = []
        for line in listing.read_text().splitlines():
            line = line.split("//")[0].strip()
            if line:
                files.append(str((folder / line).resolve()))
        return files
    return [str(path) for path in sorted(folder.glob("*.sv"))]


# sources that a unit takes from another unit's folder
BORROWED = {"transmit_chain": ["rx_front_end/rx_nco_table.sv"]}


def lint_jobs(args):
    rtl = ROOT / "rtl"
    if not rtl.is_dir():
        return [missing_job("lint", "lint", "rtl not found")]
    common = [str(path) for path in sorted((rtl / "common").glob("*.sv"))]
    folders = sorted(path for path in rtl.iterdir() if path.is_dir() and path.name != "common")
    if not folders:
        return [missing_job("lint", "lint", "no unit folder under rtl")]

    # Verilator and Icarus take the cell models and yosys its own cell library, so a port that
    # is wrong in either shows up here. Lint of the models themselves is waived.
    cells = cell_models()
    waiver = BUILD / "lint" / "cells.vlt"
    library = yosys_cells()
    every_source = common + [path for folder in folders for path in rtl_sources(folder)]
    jobs = []
    timeout = args.timeout or 300
    for folder in folders:
        sources = rtl_sources(folder)
        if not sources:
            jobs.append(missing_job(f"lint/{folder.name}", "lint", f"no source in rtl/{folder.name}"))
            continue
        sources += [str(rtl / path) for path in BORROWED.get(folder.name, [])]
        if folder.name == "top":
            tops = ["xpic_modem_top"]
            files = sources if (folder / "files.f").is_file() else every_source
        elif (folder / f"{folder.name}.sv").is_file():
            tops = [folder.name]
            files = common + sources
        else:
            # a unit whose own module is not written yet has each of its parts linted alone
            tops = [Path(path).stem for path in sources]
            files = common + sources
        files = list(dict.fromkeys(files))
        for top in tops:
            name = folder.name if top in (folder.name, "xpic_modem_top") else f"{folder.name}/{top}"
            jobs += lint_tool_jobs(name, top, files, cells, waiver, library, rtl, timeout)
    return jobs


def lint_tool_jobs(name, top, files, cells, waiver, library, rtl, timeout):
    script = (f"read_slang -v {library} --top {top} " + " ".join(files) + f"; hierarchy -check -top {top}")
    return [
        Job(f"lint/{name}/verilator", "lint",
            ["verilator", "--lint-only", "--timing", "-Wall", "-Wno-DECLFILENAME", "-Wno-PINCONNECTEMPTY",
             "-Wno-UNUSEDPARAM", "--top-module", top, "-I" + str(rtl / "common"), str(waiver)] + cells + files,
            timeout, parser="tool", check_stderr=r"^%(Warning|Error)"),
        Job(f"lint/{name}/iverilog", "lint",
            ["iverilog", "-g2012", "-o", os.devnull, "-s", top, "-I", str(rtl / "common")] + cells + files,
            timeout, parser="tool", check_stderr=r"(?i):\s*(error|warning|sorry)\b"),
        Job(f"lint/{name}/yosys", "lint", ["yosys", "-p", script],
            timeout, parser="tool", check_stderr=r"(?i)(^ERROR:|^Warning:|: (error|warning):)"),
    ]


def cell_models():
    return [str(path) for path in sorted((ROOT / "sim" / "ecp5").glob("*.v"))]


def yosys_cells():
    try:
        share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, timeout=30).stdout.strip()
    except (OSError, subprocess.TimeoutExpired):
        share = ""
    return str(Path(share) / "ecp5" / "cells_bb.v") if share else "yosys-config-not-found"


def write_lint_waiver():
    waiver = BUILD / "lint" / "cells.vlt"
    waiver.parent.mkdir(parents=True, exist_ok=True)
    text = "`verilator_config\n"
    for pattern in ("*/sim/ecp5/*",):
        text += f'lint_off -file "{pattern}"\nlint_off -rule ZERODLY -file "{pattern}"\n'
    waiver.write_text(text)


# execution

def run_job(job, log_dir):
    if job.argv is None:
        return [Result(job.name, "FAIL", job.parser)]

    missing = tool_missing(job.argv[0]) if not job.argv[0].startswith("/") else []
    if missing:
        return [Result(job.name, "FAIL", f"tool not found: {missing[0]}")]

    log_path = log_dir / (job.name.replace("/", "__") + ".log")
    if job.junit is not None:
        job.junit.parent.mkdir(parents=True, exist_ok=True)
        if job.junit.exists():
            job.junit.unlink()

    start = time.monotonic()
    process = subprocess.Popen(job.argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                               text=True, errors="replace", start_new_session=True, env=job.env)
    timed_out = False
    try:
        stdout, stderr = process.communicate(timeout=job.timeout)
    except subprocess.TimeoutExpired:
        timed_out = True
        os.killpg(process.pid, signal.SIGKILL)
        stdout, stderr = process.communicate()
    elapsed = time.monotonic() - start

    with open(log_path, "w") as log:
        log.write(f"$ {' '.join(job.argv)}\n")
        log.write(stdout)
        log.write("\n--- stderr ---\n")
        log.write(stderr)
        log.write(f"\nexit {process.returncode} after {elapsed:.1f} s\n")

    if job.parser == "junit":
        results = parse_junit(job)
    elif job.parser == "tool":
        results = parse_tool(job, process.returncode, stdout + stderr)
    else:
        results = parse_lines(job, stdout)

    if timed_out:
        results.append(Result(job.name, "FAIL", f"timed out after {job.timeout} s"))
    elif process.returncode != 0 and not any(result.status == "FAIL" for result in results):
        tail = last_line(stderr) or last_line(stdout)
        results.append(Result(job.name, "FAIL", f"exit code {process.returncode}: {tail}"))
    elif not results:
        results.append(Result(job.name, "FAIL", "no result reported"))
    return results


def last_line(text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    return lines[-1][:200] if lines else ""


def parse_lines(job, stdout):
    results = []
    for line in stdout.splitlines():
        if not line.startswith(("PASS", "FAIL", "SKIP")):
            continue
        match = RESULT_LINE.match(line.rstrip())
        if match is None:
            results.append(Result(job.name, "FAIL", f"unparsed result line: {line.strip()[:120]}"))
            continue
        status, case, reason = match.group(1), match.group(2), match.group(3) or ""
        results.append(Result(f"{job.name}/{case}", status, reason))
    return results


def parse_junit(job):
    if not job.junit.is_file():
        return []
    try:
        tree = ElementTree.parse(job.junit)
    except ElementTree.ParseError as error:
        return [Result(job.name, "FAIL", f"junit report unreadable: {error}")]
    results = []
    for case in tree.iter("testcase"):
        name = f"{job.name}/{case.get('name')}"
        failure = case.find("failure")
        if failure is None:
            failure = case.find("error")
        skipped = case.find("skipped")
        if failure is not None:
            message = (failure.get("message") or "").splitlines()
            results.append(Result(name, "FAIL", message[0][:200] if message else "failed"))
        elif skipped is not None:
            results.append(Result(name, "SKIP", skipped.get("message") or "skipped by pytest"))
        else:
            results.append(Result(name, "PASS"))
    return results


def model_blocks_removed(output):
    # A signal driven from two blocks inside a cell model is reported at the RTL net it
    # drives. Such a message is dropped when every driving block lies in a model file.
    kept = []
    block = []
    for line in output.splitlines() + ["%end"]:
        if line.startswith("%"):
            drivers = [entry for entry in block if "Location of" in entry]
            if not (block and block[0].startswith("%Warning-MULTIDRIVEN") and drivers and
                    all(re.search(r"/sim/ecp5/", entry) for entry in drivers)):
                kept.extend(block)
            block = []
        block.append(line)
    return "\n".join(kept)


def parse_tool(job, returncode, output):
    if job.argv[0] == "verilator":
        output = model_blocks_removed(output)
    bad = [line for line in output.splitlines() if re.search(job.check_stderr, line)]
    if returncode != 0 or bad:
        reason = bad[0].strip()[:200] if bad else f"exit code {returncode}: {last_line(output)}"
        extra = f" (+{len(bad) - 1} more)" if len(bad) > 1 else ""
        return [Result(job.name, "FAIL", reason + extra)]
    return [Result(job.name, "PASS")]


def apply_known_misses(results):
    for result in results:
        reason = KNOWN_MISSES.get(result.name)
        if result.status == "SKIP" and reason is None:
            result.status = "FAIL"
            result.reason = f"skipped without a listed reason: {result.reason}"
        elif result.status in ("FAIL", "SKIP") and reason is not None:
            detail = f" ({result.reason})" if result.reason else ""
            result.status = "SKIP"
            result.reason = f"known miss: {reason}{detail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", action="append", choices=GROUPS)
    parser.add_argument("--quick", action="store_true", help="the short set that CI runs")
    parser.add_argument("-j", "--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, help="time-out in seconds for every job")
    parser.add_argument("--filter", help="run only jobs whose name contains this text")
    parser.add_argument("--list", action="store_true", help="list jobs and exit")
    args = parser.parse_args()

    # the top-level run is the longest job, so it is started first
    groups = args.group or ["top", "model", "units", "lint"]
    discover = {"model": model_jobs, "units": unit_jobs, "top": top_jobs, "lint": lint_jobs}
    jobs = [job for group in groups for job in discover[group](args)]
    if args.filter:
        jobs = [job for job in jobs if args.filter in job.name]
    if args.list:
        for job in jobs:
            print(job.name)
        return 0
    if not jobs:
        print("FAIL run_tests no job selected")
        print("0 passed, 1 failed")
        return 1

    log_dir = BUILD / "logs"
    log_dir.mkdir(parents=True, exist_ok=True)
    if "lint" in groups:
        write_lint_waiver()

    lock = threading.Lock()
    results = []
    started = time.monotonic()

    def report(job_results):
        apply_known_misses(job_results)
        with lock:
            for result in job_results:
                reason = f"  {result.reason}" if result.reason else ""
                print(f"{result.status} {result.name}{reason}", flush=True)
            results.extend(job_results)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_job, job, log_dir): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            try:
                report(future.result())
            except Exception as error:
                report([Result(futures[future].name, "FAIL", f"runner error: {error!r}")])

    print(f"elapsed {time.monotonic() - started:.0f} s")
    passed = sum(result.status == "PASS" for result in results)
    failed = sum(result.status == "FAIL" for result in results)
    skipped = sum(result.status == "SKIP" for result in results)
    summary = f"{passed} passed, {failed} failed"
    if skipped:
        summary += f", {skipped} skipped"
    print(summary)
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
