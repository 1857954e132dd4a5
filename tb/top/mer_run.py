import concurrent.futures
import json
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

import sim
import soft_chain as sc
import soft_check
from xpic import waveform as wf

# tb/top/run.py, which calls main with itself
run = None

CASES = {"four_oscillators": [], "no_phase_noise": ["--no-phase-noise"]}
MODEL_ORDERS = (10, 10)


def build_image(folder, threads):
    """The top-level testbench with the probes, built for speed rather than for a short compile."""
    sim.need_tool("verilator")
    sources = sim.ecp5_models() + sim.rtl_files(*sim.rtl_units())
    sources += [sim.COMMON / name for name in run.HARNESS] + [Path(__file__).parent / name for name in run.TOP]
    folder.mkdir(parents=True, exist_ok=True)
    argv = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "xpic_modem_top_tb",
            "-Wno-fatal", "-Wno-ZERODLY", "-Wno-WIDTH", "-Wno-TIMESCALEMOD", "-CFLAGS", "-O2",
            "-Mdir", folder / "obj", "-o", "xpic_modem_top_tb", "+define+SOFT_PROBES",
            f"-I{sim.ROOT / 'rtl' / 'common'}"]
    if threads > 1:
        argv += ["--threads", str(threads)]
    argv += sources
    if sim.command(argv, folder, folder / "verilator_build.log", 1800) != 0:
        raise sim.SimError(f"verilator build failed: {sim.log_tail(folder / 'verilator_build.log')}")
    return folder / "obj" / "xpic_modem_top_tb"


def start_case(image, build, name, params, symbols):
    folder = build / name
    vectors = build / f"vectors_{name}"
    steps = params["final_nco_step"]
    fd_symbols = min(params["records"]) - 8
    adc_ppm = params["config"]["adc_ppm"]
    plusargs = ["rx_only", "rx_vectors", "rx_mer", f"adc_ppm_a={round(adc_ppm[0])}", f"adc_ppm_b={round(adc_ppm[1])}",
                f"adc_a_file={vectors / 'adc_a.hex'}", f"adc_b_file={vectors / 'adc_b.hex'}",
                f"lead_a={run.LEAD_WORDS[0]}", f"lead_b={run.LEAD_WORDS[1]}", f"fd_symbols={fd_symbols}",
                f"freq_a={steps[0] & 0xFFFFFF:06x}", f"freq_b={steps[1] & 0xFFFFFF:06x}",
                f"fd_a_file={folder / 'fd_a.txt'}", f"fd_b_file={folder / 'fd_b.txt'}",
                f"limit_us={2500 + 25 * symbols}"] + run.soft_plusargs(folder)
    log = open(folder / "sim.log", "w")
    process = subprocess.Popen([str(image)] + [f"+{arg}" for arg in plusargs], cwd=folder, stdout=log,
                               stderr=subprocess.STDOUT)
    return process, log, fd_symbols


def stage_table(mer):
    return ", ".join(f"{name} {value:.2f}" for name, value in mer.items())


def evaluate(report, build, name, fd_symbols, warmup):
    """Bit-exact comparison and MER of one case. Returns the figures for the run record."""
    folder = build / name
    vectors = build / f"vectors_{name}"
    text = (folder / "sim.log").read_text()
    results = [match.groups() for match in map(sim.RESULT.match, text.splitlines()) if match]
    sim.forward(report, [result for result in results if result[0] != "SKIP"],
                ["rx_configured", "rx_lead_words", "rx_sync_lock", "rx_freq_offset_registers"], prefix=f"{name}/")
    if "DONE" not in text:
        report.fail(f"{name}/finished", "simulation ended without its DONE line")
    prefixed = run.PrefixedReport(report, f"{name}/")
    for polarization in run.POLARIZATIONS:
        run.compare_records(prefixed, folder / f"fd_{polarization}.txt", vectors, polarization, fd_symbols)

    kept = {}
    results = soft_check.compare(folder, vectors, text, warmup, keep=kept)
    _, ok, detail = results[0]
    report.result(f"{name}/rx_soft_symbols", ok, detail)
    if not kept:
        report.fail(f"{name}/mer", "no records to measure")
        return None
    entries, rtl, passes = kept["entries"], kept["rtl"], kept["passes"]
    data = np.load(vectors / "data.npy")

    # RTL stages from the captured passes, beside the aligned bit-exact model
    stages = []
    for index, record in enumerate(rtl):
        captures = [passes[number][index]["rows"] for number in range(3)]
        stages.append(sc.rtl_stages(captures, soft_check.rtl_header(record)["gains"]))
    try:
        rtl_mer, counted = sc.stage_mer(entries, data, warmup, stages)
        aligned_mer, _ = sc.stage_mer(entries, data, warmup)
    except ValueError as error:
        report.fail(f"{name}/mer", error)
        return None
    measured = [entry["sent"] for entry in entries[warmup:] if entry["header"]["erased"] == (0, 0)]
    bit_errors, bits = pin_bit_errors(entries[warmup:], data)
    orders = sorted(set(entry["header"]["orders"] for entry in entries[warmup:]))

    # the model run as receive_chain.soft_symbols runs it, from the first symbol both polarizations
    # delivered and with 1024-QAM in force from the start, over the same transmitted symbols
    params = json.loads((vectors / "params.json").read_text())
    records = [sc.read_records(vectors / f"fd_{p}.txt") for p in ("a", "b")]
    sent = [{entry["sent"]: int(symbol) for symbol, entry in params["truth"][r].items()} for r in range(2)]
    both = sorted(set(sent[0]) & set(sent[1]))[0]
    first = (sent[0][both], sent[1][both])
    pairs = sc.pair_symbols(records, params["truth"], [set(records[0]), set(records[1])], first)
    pairs = [pair for pair in pairs if pair["sent"] <= measured[-1]]
    model_warmup = next(index for index, pair in enumerate(pairs) if pair["sent"] >= measured[0])
    original = sc.ServiceFrames.in_force
    sc.ServiceFrames.in_force = lambda self: MODEL_ORDERS
    try:
        model_entries, _, _ = sc.run_chain(pairs, passes_from=model_warmup)
    finally:
        sc.ServiceFrames.in_force = original
    model_mer, model_counted = sc.stage_mer(model_entries, data, model_warmup)

    detail = (f"RTL {stage_table(rtl_mer)} dB over {counted} records from record {warmup} (transmitted symbols "
              f"{measured[0]} to {measured[-1]}, orders {orders}), {bit_errors} bit errors in {bits} bits from the "
              f"soft-symbol signs at the pins; aligned model {stage_table(aligned_mer)}; model "
              f"from its first pair with 1024-QAM from the start {stage_table(model_mer)} over {model_counted}")
    same = all(abs(rtl_mer[stage] - aligned_mer[stage]) < 0.005 for stage in sc.STAGES)
    report.result(f"{name}/mer", counted > 0 and orders == [MODEL_ORDERS] and same, detail)
    return {"rtl_db": rtl_mer, "aligned_model_db": aligned_mer, "model_db": model_mer, "records_measured": counted,
            "warmup_records": warmup, "sent_first": measured[0], "sent_last": measured[-1],
            "model_warmup_records": model_warmup, "model_first_sent": model_entries[0]["sent"],
            "rtl_first_sent": entries[0]["sent"], "records_captured": len(rtl), "bit_exact": ok,
            "soft_detail": detail, "orders": [list(o) for o in orders], "bit_errors": bit_errors, "bits": bits}


def pin_bit_errors(entries, data):
    """Pre-FEC bit errors of the 2x2 records from the signs of the soft-symbol words captured at the pins. An LLR of
    zero counts as an error."""
    errors = bits = 0
    for entry in entries:
        header = entry["header"]
        if header["erased"] != (0, 0):
            continue
        words = entry.get("pin_words", [])
        if len(words) < 2 * wf.DATA_BINS:
            raise ValueError(f"record of transmitted symbol {entry['sent']} has {len(words)} words at the pins")
        for t in range(2):
            order = header["orders"][t]
            sent = data[t, entry["sent"], wf.data_bins(t, header["position"])]
            sent_bits = wf.labels_to_bits(wf.qam_demap_hard(sent, order), order)
            stream = np.array(words[t * wf.DATA_BINS:(t + 1) * wf.DATA_BINS], dtype=np.int64)
            llr = (stream[:, None] >> (3 * np.arange(order))) & 7
            llr = np.where(llr > 3, llr - 8, llr)
            errors += int(np.count_nonzero((llr <= 0) != (sent_bits == 1)))
            bits += sent_bits.size
    return errors, bits


class Lines:
    """Result lines of one case, kept for the parent process."""

    def __init__(self):
        self.lines = []

    def result(self, name, ok, reason=""):
        self.lines.append(("PASS" if ok else "FAIL", name, str(reason)))
        return ok

    def fail(self, name, reason):
        return self.result(name, False, reason)

    def skip(self, name, reason):
        self.lines.append(("SKIP", name, str(reason)))


def evaluate_case(build, name, fd_symbols, warmup):
    lines = Lines()
    try:
        figures = evaluate(lines, build, name, fd_symbols, warmup)
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        lines.fail(f"{name}/mer", f"evaluation failed: {error!r}")
        figures = None
    return lines.lines, figures


def main(args, runner):
    global run
    run = runner
    report = sim.Report()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    began = time.time()
    cases = {name: extra for name, extra in CASES.items() if not (args.no_phase_noise and extra == [])}
    if not run.estimator_wired():
        for name in cases:
            report.fail(f"{name}/mer", "xpic_modem_top has no channel_estimator estimator and decision_chain passes")
        report.exit()

    ppm = ["--adc-ppm", *(str(value) for value in args.adc_ppm)] if args.adc_ppm else []
    params = {}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {name: pool.submit(run.vectors, build / f"vectors_{name}", args.symbols, run.LEAD_WORDS, extra + ppm)
                    for name, extra in cases.items()}
            params = {name: job.result() for name, job in jobs.items()}
        image = build_image(build / "verilator", args.threads)
    except (sim.SimError, OSError, ValueError) as error:
        for name in cases:
            report.fail(f"{name}/mer", error)
        report.exit()
    prepared = time.time()

    running = {}
    for name in cases:
        (build / name).mkdir(parents=True, exist_ok=True)
        running[name] = start_case(image, build, name, params[name], args.symbols)
    finished = []
    for name, (process, log, fd_symbols) in running.items():
        try:
            process.wait(timeout=7200)
            finished.append((name, fd_symbols))
        except subprocess.TimeoutExpired:
            process.kill()
            report.fail(f"{name}/mer", "simulation timed out after 7,200 s")
        finally:
            log.close()
    simulated = time.time()

    # both cases are evaluated at once, each in its own process
    figures = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        jobs = {name: pool.submit(evaluate_case, build, name, fd_symbols, args.warmup) for name, fd_symbols in finished}
        for name, job in jobs.items():
            lines, figures[name] = job.result()
            for status, line, reason in lines:
                if status == "SKIP":
                    report.skip(line, reason)
                else:
                    report.result(line, status == "PASS", reason)
    summary = {"symbols": args.symbols, "warmup_records": args.warmup, "threads": args.threads,
               "adc_ppm": [params[name]["config"]["adc_ppm"] for name in params][:1],
               "prepare_seconds": round(prepared - began), "simulate_seconds": round(simulated - prepared),
               "total_seconds": round(time.time() - began),
               "cases": figures}
    (build / "mer.json").write_text(json.dumps(summary, indent=1, default=float) + "\n")
    print(f"INFO mer summary in {build / 'mer.json'}, {summary['total_seconds']} s", flush=True)
    report.exit()
