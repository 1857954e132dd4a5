#!/usr/bin/env python3
import argparse
import concurrent.futures
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
import sim

HARNESS = ["tb_clock.sv", "adc_lane_driver.sv", "spi_host.sv", "ss_sink.sv", "cb_source.sv", "dac_lane_capture.sv"]
RESET_CHECKS = ["start_up", "adc_a_stop_alone", "adc_a_unlock_alone", "adc_b_stop_alone", "dac_stop_alone",
                "spi_reset_alone", "dp_host_reset_alone", "dp_unlock_alone", "no_unknown_outputs"]
STALL_CHECKS = ["ss_holds_within_limit", "ss_words_after_ready_fall", "ss_hold_over_limit_counted"]
WORD_CHECKS = ["ss_holds_words_match", "ss_over_limit_resync"]
TRANSMIT_CHECKS = ["coded_bits_bus_limit", "coded_bits_pauses", "coded_bits_resume_after_pause",
                   "coded_bits_framing_counted", "dac_underflow_counted", "dac_release_idle", "dac_release_restart"]

# model symbols in the ADC files, enough for the soft-symbol holds, and 4-QAM blocks of coded bytes
SYMBOLS = 60
BLOCKS = 400
WORDS_PER_STREAM = 400


def transmit_wired():
    top = (sim.ROOT / "rtl" / "top" / "xpic_modem_top.sv").read_text()
    return re.search(r"^\s*transmit_chain\s+(#\s*\(.*?\)\s*)?\w+\s*\(", top, re.M | re.S) is not None


def coded_bytes(path):
    generator = random.Random(5)
    with open(path, "w") as handle:
        for _ in range(BLOCKS):
            for polarization in range(2):
                for index in range(100):
                    handle.write(f"{int(polarization == 0 and index == 0)} {generator.randrange(256):02x}\n")


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        first, data = line.split()
        words.append((int(first), int(data, 16)))
    return words


def marks(text):
    found = {}
    for name, value in re.findall(r"^INFO (\w+) (\d+) words", text, re.M):
        found[name] = int(value)
    return found


def compare_words(report, reference_path, stalled_path, text):
    """The words of the stalled run against those of the run without holds."""
    try:
        reference = read_words(reference_path)
        stalled = read_words(stalled_path)
    except (OSError, ValueError) as error:
        for check in WORD_CHECKS:
            report.fail(check, f"word capture unreadable: {error}")
        return
    found = marks(text)
    needed = ("holds_start", "over_limit_start", "over_limit_end", "stall_end", "overflow_words")
    if any(name not in found for name in needed):
        for check in WORD_CHECKS:
            report.fail(check, f"marks missing from the log, found {sorted(found)}")
        return

    # holds within the limit lose nothing, so every word up to the long hold is the reference's
    end = found["over_limit_start"]
    held = end - found["holds_start"]
    differ = next((n for n in range(min(end, len(reference))) if stalled[n] != reference[n]), None)
    detail = f"{end} words up to the long hold, {held} of them sent over the holds"
    if differ is not None:
        detail += f", first difference at word {differ}: {stalled[differ]} against {reference[differ]}"
    report.result("ss_holds_words_match", differ is None and len(reference) >= end and held > 8000, detail)

    # After the long hold the bus drops the words that found a FIFO full. A symbol may end early where
    # its FIFO dropped its tail, and the bus goes on with the other stream. Every word sent must follow
    # the reference in order, a gap may open only at a first word, and the words skipped must be those
    # that payload_overflow counted.
    start = found["over_limit_end"]
    place = start
    lost = 0
    faults = []
    streams = []
    for n in range(start, found["stall_end"]):
        word = stalled[n]
        if word[0]:
            streams.append(word[1] >> 31)
        if place < len(reference) and reference[place] == word:
            place += 1
            continue
        later = None
        if word[0]:
            later = next((k for k in range(place, len(reference)) if reference[k] == word), None)
        if later is None:
            faults.append(f"word {n} is not the reference's next word or a later first word")
            break
        lost += later - place
        place = later + 1
    turns = all(first != second for first, second in zip(streams, streams[1:]))
    detail = (f"{found['stall_end'] - start} words after the hold in the reference's order, {lost} words skipped, "
              f"{found.get('overflow_words', 'no')} counted by payload_overflow, {len(streams)} symbols "
              f"{'in A, B turn' if turns else 'out of A, B turn'}")
    if faults:
        detail = faults[0]
    report.result("ss_over_limit_resync", not faults and lost > 0 and lost == found.get("overflow_words") and turns
                  and len(streams) >= 4, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()

    report = sim.Report()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    wired = transmit_wired()
    main_checks = RESET_CHECKS + STALL_CHECKS + TRANSMIT_CHECKS

    try:
        sources = sim.ecp5_models() + sim.rtl_files(*sim.rtl_units())
    except sim.SimError as error:
        for check in main_checks + WORD_CHECKS + [f"four_state/{name}" for name in RESET_CHECKS]:
            report.fail(check, error)
        report.exit()
    sources += [sim.COMMON / name for name in HARNESS] + [Path(__file__).parent / "top_resets_tb.sv"]
    coded_bytes(build / "coded.txt")

    vector_folder = build / "vectors"
    vector_folder.mkdir(parents=True, exist_ok=True)
    argv = [sys.executable, str(sim.ROOT / "tb" / "top" / "link_vectors.py"), "--out", str(vector_folder),
            "--symbols", str(SYMBOLS)]
    vectors_ok = sim.command(argv, sim.ROOT, vector_folder / "vectors.log", 600) == 0
    adc = [f"adc_a_file={vector_folder / 'adc_a.hex'}", f"adc_b_file={vector_folder / 'adc_b.hex'}"]

    # Verilator runs without holds, then with holds and every case, while Icarus runs the reset cases in
    # four states beside them
    plans = {
        "reference": ("verilator", ["start_up"],
                      adc + ["reference", f"words_file={build / 'reference' / 'words.txt'}", "limit_us=3000"]),
        "main": ("verilator", main_checks,
                 adc + ["transmit", f"cb_file={build / 'coded.txt'}", f"words_file={build / 'main' / 'words.txt'}",
                        "limit_us=6000"]),
        "four_state": ("icarus", RESET_CHECKS, [f"cb_file={build / 'coded.txt'}", "limit_us=1500"]),
    }

    def run_chain(names):
        outcomes = {}
        image = None
        for name in names:
            simulator, _, plusargs = plans[name]
            if simulator == "verilator" and not vectors_ok:
                outcomes[name] = f"no vectors: {sim.log_tail(vector_folder / 'vectors.log')}"
                continue
            try:
                if image is None:
                    builder = sim.build_verilator if simulator == "verilator" else sim.build_icarus
                    image = builder("top_resets_tb", sources, build / f"{simulator}_image",
                                    includes=[sim.ROOT / "rtl" / "common"],
                                    defines=["TRANSMIT_PROBES"] if wired else [])
                (build / name).mkdir(parents=True, exist_ok=True)
                outcomes[name] = sim.simulate(image, build / name, plusargs, timeout=900)
            except sim.SimError as error:
                outcomes[name] = str(error)
        return outcomes

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        chains = [pool.submit(run_chain, ["reference", "main"]), pool.submit(run_chain, ["four_state"])]
        outcomes = {name: outcome for chain in chains for name, outcome in chain.result().items()}

    texts = {}
    for name in ("reference", "main", "four_state"):
        _, expected, _ = plans[name]
        prefix = "four_state/" if name == "four_state" else ""
        outcome = outcomes[name]
        if isinstance(outcome, str):
            if name == "reference":
                report.fail("reference_run", outcome)
            for check in ([] if name == "reference" else expected) + (WORD_CHECKS if name == "main" else []):
                report.fail(prefix + check, outcome)
            continue
        results, text = outcome
        texts[name] = text
        if name == "reference":
            # the reference run only makes words for the comparison, its own lines are not results
            if not any(status == "PASS" and check == "start_up" for status, check, _ in results):
                report.fail("reference_run", f"start-up failed: {sim.log_tail(build / name / 'sim.log')}")
            continue
        if not wired:
            results = [(status, check, f"transmit chain not in xpic_modem_top: {reason}")
                       if check in TRANSMIT_CHECKS else (status, check, reason)
                       for status, check, reason in results]
        sim.forward(report, results, expected, prefix=prefix)
        if "DONE" not in text:
            report.fail(prefix + "finished", "simulation ended without its DONE line")

    if "main" in texts and "reference" in texts:
        compare_words(report, build / "reference" / "words.txt", build / "main" / "words.txt", texts["main"])
    elif "main" in texts:
        for check in WORD_CHECKS:
            report.fail(check, "the reference run did not finish")
    report.exit()


if __name__ == "__main__":
    main()
