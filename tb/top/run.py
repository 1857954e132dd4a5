#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim
import soft_check
import tx_check

HARNESS = ["tb_clock.sv", "adc_lane_driver.sv", "spi_host.sv", "ss_sink.sv", "cb_source.sv", "dac_lane_capture.sv"]
TOP = ["adc_lead_probe.sv", "fd_capture.sv", "soft_capture.sv", "record_capture.sv", "pass_capture.sv",
       "tx_capture.sv", "xpic_modem_top_tb.sv"]
SOFT_CHECKS = ["rx_soft_symbols", "adc_reset_soft_symbols"]
CHECKS = ["reset_ports_idle", "spi_identity", "spi_registers", "spi_back_to_back", "spi_miso_idle", "dac_idle",
          "adc_a_reset_alone", "adc_b_reset_alone", "dac_reset_alone",
          "dp_reset_early_read_dropped", "dp_reset_late_read_taken", "dp_reset_early_write_dropped",
          "dp_reset_late_write_taken", "dp_reset_first_cycle_read", "spi_minimum_timing"]
RX_CHECKS = ["rx_configured", "rx_lead_words", "rx_sync_lock", "rx_freq_offset_registers",
             "rx_a_kept_during_b_loss", "rx_b_rejoin"]
TX_CHECKS = ["coded_bits", "dac_capture"]
POLARIZATIONS = ("a", "b")

# transmit symbols captured after the DAC reset check, and the 4-QAM block pairs offered for them
TX_SYMBOLS = 16
TX_PAIRS = 24
USED_BINS = 432

# chance in percent that the companion model starts a ss_ready stall of up to seven cycles at an edge
SS_STALL_PERCENT = 5

# Idle words ahead of the first file word, long enough for the host port set-up after the reset. B's lead is
# longer by the far-end time between the first words of the two files (ADC_START, 1203.5 and 517.25), because
# otherwise B's symbols reach the pairing 6.1 us ahead of A's, beyond its deadline.
LEAD_WORDS = (8192, 8878)

# model symbols in the ADC files, fd symbols compared per polarization, soft-symbol records wanted before the
# ADC B stop and the time given to the rejoin
QUICK = {"symbols": 100, "fd_symbols": 30, "records": 25, "rejoin_us": 0, "drifts": ("up",)}
LONG = {"symbols": 260, "fd_symbols": 150, "records": 140, "rejoin_us": 600, "drifts": ("up", "down")}


def vectors(folder, symbols, leads, extra=()):
    folder.mkdir(parents=True, exist_ok=True)
    argv = [sys.executable, str(Path(__file__).parent / "link_vectors.py"), "--out", str(folder), "--symbols",
            str(symbols), "--lead-words", str(leads[0]), str(leads[1]), *extra]
    if sim.command(argv, sim.ROOT, folder / "vectors.log", 600) != 0:
        raise sim.SimError(f"vectors failed: {sim.log_tail(folder / 'vectors.log')}")
    return json.loads((folder / "params.json").read_text())


def model_records(path):
    records = []
    for line in Path(path).read_text().splitlines():
        symbol, u, i, q, ok, slip = (int(field) for field in line.split())
        if u == 0:
            records.append({"symbol": symbol, "ok": ok, "slip": slip, "i": [], "q": []})
        records[-1]["i"].append(i)
        records[-1]["q"].append(q)
    return records


def model_pairs(path):
    return [tuple(int(field) for field in line.split()) for line in Path(path).read_text().splitlines()]


def captured(path):
    """fd records, state and step changes and the sample count of one fd_capture file."""
    records, states, steps, end, faults = [], [], [], None, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields[0] == "fd" and len(fields) == 8:
            symbol, u, i, q, ok, slip, first = (int(field) for field in fields[1:])
            if first:
                records.append({"symbol": symbol, "ok": ok, "slip": slip, "i": [], "q": [], "bad": 0})
            if not records:
                faults.append(f"line {number}: bin {u} before the first fd_first")
                continue
            record = records[-1]
            if u != len(record["i"]) or symbol != record["symbol"] or ok != record["ok"] or slip != record["slip"]:
                record["bad"] += 1
            record["i"].append(i)
            record["q"].append(q)
        elif fields[0] in ("state", "nco") and len(fields) == 3:
            (states if fields[0] == "state" else steps).append((int(fields[1]), int(fields[2])))
        elif fields[0] == "end" and len(fields) == 2:
            end = int(fields[1])
        else:
            faults.append(f"line {number} unparsed: {line[:60]}")
    for record in records:
        if len(record["i"]) != USED_BINS:
            record["bad"] += 1
    return records, states, steps, end, faults


def compare_records(report, rtl_path, model_folder, polarization, wanted):
    try:
        rtl, states, steps, end, faults = captured(rtl_path)
        model = model_records(model_folder / f"fd_{polarization}.txt")
        model_states = model_pairs(model_folder / f"state_{polarization}.txt")
        model_steps = model_pairs(model_folder / f"nco_{polarization}.txt")
    except (OSError, ValueError, IndexError) as error:
        report.fail(f"rx_fd_{polarization}", f"capture or vectors unreadable: {error}")
        report.fail(f"rx_nco_steps_{polarization}", f"capture or vectors unreadable: {error}")
        return
    if end is None:
        faults.append("no end line, the capture was not closed")

    lock = next((n for n, state in states if state == 2), None)
    model_lock = next((n for n, state in model_states if state == 2), None)
    matched = 0
    first_miss = ""
    for index, record in enumerate(rtl):
        if index >= len(model):
            break
        expected = model[index]
        got = np.array(record["i"]) + 1j * np.array(record["q"])
        want = np.array(expected["i"]) + 1j * np.array(expected["q"])
        same_bins = len(got) == len(want) and np.array_equal(got, want)
        if (record["bad"] == 0 and same_bins and record["symbol"] == expected["symbol"] and
                record["ok"] == expected["ok"] and record["slip"] == expected["slip"]):
            matched += 1
        elif not first_miss:
            if len(got) == len(want):
                differ = int(np.sum(got != want))
                largest = int(np.max(np.abs(np.concatenate([got.real - want.real, got.imag - want.imag]))))
                turn = np.degrees(np.angle(np.vdot(want, got)))
                first_miss = (f"first miss at record {index} (fd_symbol {record['symbol']}, model "
                              f"{expected['symbol']}, ok {record['ok']}/{expected['ok']}, slip "
                              f"{record['slip']}/{expected['slip']}): {differ} of {USED_BINS} bins differ, "
                              f"largest difference {largest}, turned {turn:.2f} degrees from the model")
            else:
                first_miss = f"first miss at record {index}: {len(got)} bins captured"
    compared = min(len(rtl), len(model))
    detail = (f"{matched} of {compared} symbols match bit for bit ({len(rtl)} captured, {len(model)} in the model, "
              f"{wanted} wanted), lock after sample {lock} (model {model_lock})")
    if first_miss:
        detail += f"; {first_miss}"
    if faults:
        detail += f"; {len(faults)} capture faults, {faults[0]}"
    report.result(f"rx_fd_{polarization}", not faults and compared >= wanted and matched == compared, detail)

    # step changes, in order, up to the last sample the capture saw
    values = [step for _, step in steps]
    expected_values = [step for _, step in model_steps]
    due = sum(1 for n, _ in model_steps if end is not None and n < end - 600)
    lags = [n - model_n for (n, _), (model_n, _) in zip(steps, model_steps)]
    same = values == expected_values[:len(values)]
    detail = (f"{len(values)} nco_step changes captured, {due} due from the model, "
              f"{'same values' if same else 'values differ'}")
    if lags:
        detail += f", sample lag {min(lags)} to {max(lags)}"
    if not same:
        at = next(k for k, (a, b) in enumerate(zip(values, expected_values + [None] * len(values))) if a != b)
        detail += f", first difference at change {at}: {values[at]} against " \
                  f"{expected_values[at] if at < len(expected_values) else 'none'}"
    report.result(f"rx_nco_steps_{polarization}", end is not None and same and len(values) >= due and due > 0,
                  detail)


def estimator_wired():
    top = (sim.ROOT / "rtl" / "top" / "xpic_modem_top.sv").read_text()
    return re.search(r"^\s*channel_estimator\s+estimator\s*\(", top, re.M) is not None and \
        re.search(r"^\s*decision_chain\s+passes\s*\(", top, re.M) is not None


def soft_plusargs(folder):
    return [f"soft_file={folder / 'soft.txt'}", f"record_file={folder / 'records.txt'}"] + \
        [f"pass_{number}_file={folder / f'pass_{number}.txt'}" for number in (1, 2, 3)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--mer", action="store_true", help="the full-size MER run instead of the checks")
    parser.add_argument("--symbols", type=int, default=2400, help="symbols of the MER run")
    parser.add_argument("--warmup", type=int, default=2000, help="records of the MER run left out of the MER")
    parser.add_argument("--no-phase-noise", action="store_true")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--adc-ppm", type=float, nargs=2, metavar=("A", "B"),
                        help="sampling offset of each ADC in the MER run, the model's default otherwise")
    args = parser.parse_args()
    if args.mer:
        import mer_run
        mer_run.main(args, sys.modules[__name__])

    report = sim.Report()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    plan = QUICK if args.quick else LONG
    fd_checks = [f"{kind}_{polarization}" for kind in ("rx_fd", "rx_nco_steps") for polarization in POLARIZATIONS]
    drift_prefix = {"up": "", "down": "drift_down/"}
    probes = estimator_wired()
    defines = ["SOFT_PROBES"] if probes else []

    try:
        sources = sim.ecp5_models() + sim.rtl_files(*sim.rtl_units())
    except sim.SimError as error:
        for check in CHECKS + ["four_state/no_unknown_outputs"]:
            report.fail(check, error)
        for drift in plan["drifts"]:
            for check in RX_CHECKS + fd_checks + SOFT_CHECKS:
                report.fail(drift_prefix[drift] + check, error)
        report.exit()
    sources += [sim.COMMON / name for name in HARNESS] + [Path(__file__).parent / name for name in TOP]

    # without vectors the other checks still run, and every receive check fails
    try:
        params = vectors(build / "vectors", plan["symbols"], LEAD_WORDS)
        steps = params["final_nco_step"]
    except (sim.SimError, OSError, ValueError, KeyError) as error:
        params = None
        for drift in plan["drifts"]:
            for check in RX_CHECKS + fd_checks + SOFT_CHECKS:
                report.fail(drift_prefix[drift] + check, f"no vectors: {error}")

    runs = [("verilator", drift) for drift in plan["drifts"]] + [("icarus", None)]
    images = {}
    for simulator, drift in runs:
        folder = build / (simulator if drift in (None, "up") else f"{simulator}_drift_{drift}")
        prefix = "four_state/" if simulator == "icarus" else drift_prefix[drift]
        receive = simulator == "verilator" and params is not None
        if simulator == "icarus":
            expected = CHECKS + ["no_unknown_outputs", "spi_miso_released"]
        elif params is None:
            if drift != "up":
                continue
            expected = CHECKS
        else:
            expected = CHECKS + RX_CHECKS
        plusargs = [f"ss_file={folder / 'ss_words.txt'}", f"dac_file={folder / 'dac_words.txt'}"]
        transmit = simulator == "verilator"
        if transmit:
            folder.mkdir(parents=True, exist_ok=True)
            tx_check.write_bytes(folder / "cb.txt", TX_PAIRS)
            plusargs += ["tx_vectors", f"cb_file={folder / 'cb.txt'}", f"tx_file={folder / 'tx.txt'}",
                         f"tx_symbols={TX_SYMBOLS}"]
        if simulator == "icarus":
            plusargs.append("four_state")
        elif params is not None:
            plusargs += [f"adc_a_file={build / 'vectors' / 'adc_a.hex'}", f"adc_b_file={build / 'vectors' / 'adc_b.hex'}",
                         "rx_vectors", f"lead_a={LEAD_WORDS[0]}", f"lead_b={LEAD_WORDS[1]}",
                         f"fd_symbols={plan['fd_symbols']}",
                         f"freq_a={steps[0] & 0xFFFFFF:06x}", f"freq_b={steps[1] & 0xFFFFFF:06x}",
                         f"fd_a_file={folder / 'fd_a.txt'}", f"fd_b_file={folder / 'fd_b.txt'}",
                         f"fd_b_after_file={folder / 'fd_b_after.txt'}", f"rejoin_us={plan['rejoin_us']}",
                         f"limit_us={2500 + 25 * plan['symbols']}", f"ss_stall_percent={SS_STALL_PERCENT}"]
            plusargs += soft_plusargs(folder)
            if drift == "down":
                plusargs.append("drift_down")
        try:
            if simulator not in images:
                build_folder = build / simulator
                if simulator == "verilator":
                    images[simulator] = sim.build_verilator("xpic_modem_top_tb", sources, build_folder,
                                                            includes=[sim.ROOT / "rtl" / "common"], defines=defines)
                else:
                    images[simulator] = sim.build_icarus("xpic_modem_top_tb", sources, build_folder,
                                                         includes=[sim.ROOT / "rtl" / "common"], defines=defines)
            folder.mkdir(parents=True, exist_ok=True)
            results, text = sim.simulate(images[simulator], folder, plusargs, timeout=900)
        except sim.SimError as error:
            for check in expected + (fd_checks + SOFT_CHECKS if receive else []) + (TX_CHECKS if transmit else []):
                report.fail(prefix + check, error)
            continue
        # the four-state run and the second drift repeat the skips of the first run
        if simulator == "icarus" or drift == "down":
            results = [result for result in results if result[0] != "SKIP"]
        sim.forward(report, results, expected, prefix=prefix)
        if "DONE" not in text:
            report.fail(prefix + "finished", "simulation ended without its DONE line")
        if transmit:
            for name, ok, detail in tx_check.compare(folder, folder / "cb.txt"):
                report.result(prefix + name, ok, detail)
        if not receive:
            continue

        # A lead the testbench missed is still given to the model, so that the records can be compared.
        measured = re.search(r"^INFO lead_words a (-?\d+) b (-?\d+)", text, re.M)
        leads = tuple(int(value) for value in measured.groups()) if measured else LEAD_WORDS
        model_folder = build / "vectors"
        if leads != LEAD_WORDS and min(leads) >= 0:
            model_folder = build / f"vectors_lead_{leads[0]}_{leads[1]}"
            try:
                vectors(model_folder, plan["symbols"], leads)
            except (sim.SimError, OSError, ValueError) as error:
                for check in fd_checks + SOFT_CHECKS:
                    report.fail(prefix + check, error)
                continue
        prefixed = PrefixedReport(report, prefix)
        for polarization in POLARIZATIONS:
            compare_records(prefixed, folder / f"fd_{polarization}.txt", model_folder, polarization,
                            plan["fd_symbols"])

        # soft symbols, with the model on the vectors of the measured leads
        if not probes:
            for check in SOFT_CHECKS:
                report.fail(prefix + check, "xpic_modem_top has no channel_estimator estimator and decision_chain "
                                            "passes, so the record and pass probes are not built")
        else:
            for name, ok, detail in soft_check.compare(folder, model_folder, text, plan["records"]):
                report.result(prefix + name, ok, detail)
    report.exit()


class PrefixedReport:
    def __init__(self, report, prefix):
        self.report = report
        self.prefix = prefix

    def result(self, name, ok, reason=""):
        return self.report.result(self.prefix + name, ok, reason)

    def fail(self, name, reason):
        return self.report.fail(self.prefix + name, reason)


if __name__ == "__main__":
    main()
