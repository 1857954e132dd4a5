#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "common"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim
import probes
import scenario

WORD_COUNT = 1 << 19


def adc_words(seed):
    """Segments of noise, tones, silence and full-scale patterns, so that every capture holds a mix."""
    rng = np.random.default_rng(seed)
    words = np.zeros(WORD_COUNT, dtype=np.int64)
    start = 0
    while start < WORD_COUNT:
        length = int(rng.integers(300, 2500))
        n = np.arange(length)
        kind = rng.choice(["noise", "tone", "two_tones", "silence", "extremes", "square"],
                          p=[0.35, 0.25, 0.2, 0.05, 0.1, 0.05])
        if kind == "noise":
            level = 10 ** (rng.uniform(-60, -10) / 20)
            segment = rng.standard_normal(length) * 32768 * level
        elif kind == "tone":
            segment = 32767 * 10 ** (rng.uniform(-50, 0) / 20) * np.cos(rng.uniform(0, np.pi) * n + rng.uniform(0, 6.3))
            segment += rng.standard_normal(length) * 20
        elif kind == "two_tones":
            segment = 32767 * 10 ** (rng.uniform(-6, -1) / 20) * np.cos(rng.uniform(0, np.pi) * n)
            segment += 32767 * 10 ** (rng.uniform(-70, -40) / 20) * np.cos(rng.uniform(0, np.pi) * n)
        elif kind == "silence":
            segment = np.zeros(length)
        elif kind == "extremes":
            segment = np.where(rng.integers(0, 2, length) == 1, 32767, -32768)
        else:
            segment = np.where((n // int(rng.integers(1, 9))) % 2 == 1, 32767, -32768)
        words[start:start + length] = np.clip(np.round(segment), -32768, 32767)[:WORD_COUNT - start]
        start += length
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--plant", help="a copy of rtl/spectrum_monitor to test instead of the committed one")
    args = parser.parse_args()

    report = sim.Report()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    here = Path(__file__).resolve().parent

    words = [adc_words(21), adc_words(22)]
    for polarization, name in enumerate(("a", "b")):
        sim.write_hex(build / f"words_{name}.hex", words[polarization] & 0xFFFF, 5)
    script = scenario.build(full=not args.quick)
    script.save(build / "commands.txt")

    try:
        sources = sim.rtl_files("spectrum_monitor")
        if args.plant:
            planted = sorted(Path(args.plant).resolve().glob("*.sv"))
            sources = [path for path in sources if path.parent.name != "spectrum_monitor"] + planted
        defines = probes.defines(sources)
        sources += [sim.COMMON / "tb_clock.sv", here / "spectrum_monitor_tb.sv"]
        image = sim.build_verilator("spectrum_monitor_tb", sources, build / "verilator",
                                    includes=[sim.ROOT / "rtl" / "common"], defines=defines, timeout=900)
        sim_log = build / "monitor.log"
        results, text = sim.simulate(image, build / "verilator",
                                     [f"words_a={build / 'words_a.hex'}", f"words_b={build / 'words_b.hex'}",
                                      f"commands={build / 'commands.txt'}", f"log={sim_log}",
                                      f"limit_us={script.limit_us()}"], timeout=1800)
    except sim.SimError as error:
        for check in script.checks():
            report.fail(check, error)
        report.exit()

    for status, name, reason in results:
        report.result(name, status == "PASS", reason)
    if "DONE" not in text:
        for check in script.checks():
            report.fail(check, "simulation ended without its DONE line")
        report.exit()
    scenario.check(report, script, sim_log, words)
    report.exit()


if __name__ == "__main__":
    main()
