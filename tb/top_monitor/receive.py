import importlib.util
import re
import sys

import sim

# tb/top's run script, loaded under its own name beside this folder's
TOP = sim.ROOT / "tb" / "top"
sys.path.insert(0, str(TOP))
_spec = importlib.util.spec_from_file_location("top_run", TOP / "run.py")
top_run = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(top_run)
import soft_check

# The receive check of tb/top, on a copy of its testbench that builds the upgrade image and
# switches the monitor on as soon as the front ends are set up. Each edit must match exactly once.
EDITS = [
    ("  xpic_modem_top dut (\n", "  xpic_modem_top #(.IMAGE(2)) dut (\n"),
    ("    spi.write(15'h0031, 32'h0);\n",
     "    spi.write(15'h0031, 32'h0);\n    spi.write(15'h0200, 32'h00000001);\n"),
    ("    // four-state result, meaningful in Icarus only\n",
     "    begin\n      logic [31:0] monitor_status;\n      spi.read(15'h0202, monitor_status);\n"
     "      $display(\"INFO monitor_status %08h\", monitor_status);\n    end\n\n"
     "    // four-state result, meaningful in Icarus only\n"),
]

# The quick run plays the files to their end (the MER mode of tb/top). The full run is tb/top's own
# quick plan, with the ADC B stop and rejoin.
QUICK = {"symbols": 50, "fd_symbols": 12, "records": 10, "stop": False}
FULL = {"symbols": 100, "fd_symbols": 30, "records": 25, "stop": True}
CHECKS = ["rx_configured", "rx_lead_words", "rx_sync_lock", "rx_freq_offset_registers"]
STOP_CHECKS = ["rx_a_kept_during_b_loss", "rx_b_rejoin"]


def upgrade_testbench(folder):
    text = (TOP / "xpic_modem_top_tb.sv").read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise sim.SimError(f"tb/top/xpic_modem_top_tb.sv no longer holds {old.strip()!r} exactly once")
        text = text.replace(old, new)
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "xpic_modem_top_tb.sv"
    path.write_text(text)
    return path


def run(report, build, quick, prefix):
    plan = QUICK if quick else FULL
    checks = CHECKS + (STOP_CHECKS if plan["stop"] else [])
    soft_checks = top_run.SOFT_CHECKS if plan["stop"] else top_run.SOFT_CHECKS[:1]
    expected = checks + [f"rx_fd_{p}" for p in top_run.POLARIZATIONS] + \
        [f"rx_nco_steps_{p}" for p in top_run.POLARIZATIONS] + soft_checks + ["monitor_running"]
    build.mkdir(parents=True, exist_ok=True)
    try:
        testbench = upgrade_testbench(build)
        sources = sim.ecp5_models() + sim.rtl_files(*sim.rtl_units())
        sources += [sim.COMMON / name for name in top_run.HARNESS]
        sources += [TOP / name for name in top_run.TOP if name != "xpic_modem_top_tb.sv"] + [testbench]
        params = top_run.vectors(build / "vectors", plan["symbols"], top_run.LEAD_WORDS)
        steps = params["final_nco_step"]
        defines = ["SOFT_PROBES"] if top_run.estimator_wired() else []
        image = sim.build_verilator("xpic_modem_top_tb", sources, build / "verilator",
                                    includes=[sim.ROOT / "rtl" / "common"], defines=defines, timeout=1200)
        folder = build / "verilator"
        plusargs = ["rx_only", "rx_vectors"] + ([] if plan["stop"] else ["rx_mer"]) + [
                    f"adc_a_file={build / 'vectors' / 'adc_a.hex'}", f"adc_b_file={build / 'vectors' / 'adc_b.hex'}",
                    f"lead_a={top_run.LEAD_WORDS[0]}", f"lead_b={top_run.LEAD_WORDS[1]}",
                    f"fd_symbols={plan['fd_symbols']}",
                    f"freq_a={steps[0] & 0xFFFFFF:06x}", f"freq_b={steps[1] & 0xFFFFFF:06x}",
                    f"fd_a_file={folder / 'fd_a.txt'}", f"fd_b_file={folder / 'fd_b.txt'}",
                    f"fd_b_after_file={folder / 'fd_b_after.txt'}", "rejoin_us=0",
                    f"ss_file={folder / 'ss_words.txt'}", f"dac_file={folder / 'dac_words.txt'}",
                    f"limit_us={2500 + 25 * plan['symbols']}",
                    f"ss_stall_percent={top_run.SS_STALL_PERCENT}"] + top_run.soft_plusargs(folder)
        results, text = sim.simulate(image, folder, plusargs, timeout=1800)
    except (sim.SimError, OSError, ValueError, KeyError) as error:
        for check in expected:
            report.fail(prefix + check, error)
        return

    sim.forward(report, [result for result in results if result[0] != "SKIP"], checks, prefix=prefix)
    if "DONE" not in text:
        report.fail(prefix + "finished", "simulation ended without its DONE line")
    prefixed = top_run.PrefixedReport(report, prefix)
    for polarization in top_run.POLARIZATIONS:
        top_run.compare_records(prefixed, folder / f"fd_{polarization}.txt", build / "vectors", polarization,
                                plan["fd_symbols"])
    if not top_run.estimator_wired():
        for check in soft_checks:
            report.fail(prefix + check, "the estimator and the decision passes are not in xpic_modem_top")
    else:
        for name, ok, detail in soft_check.compare(folder, build / "vectors", text, plan["records"])[:len(soft_checks)]:
            report.result(prefix + name, ok, detail)

    # the monitor took spectra all through the traffic
    found = re.search(r"^INFO monitor_status ([0-9a-f]{8})", text, re.M)
    swaps = (int(found.group(1), 16) >> 8) & 0xFF if found else None
    report.result(prefix + "monitor_running", swaps is not None and swaps >= 4,
                  f"MONITOR_STATUS {found.group(1) if found else 'not read'} at the end of the traffic, "
                  f"{swaps} swaps of one spectrum per polarization")
