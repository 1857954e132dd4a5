#!/usr/bin/env python3
"""MER after each pass of the receive chain as built, from the IF words through
the front-end and symbol_sync models, with the integer estimator of the design
and with the floating-point estimator on the same fd words."""
import argparse
import concurrent.futures
import json
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tb" / "top"))

from xpic import if_channel as ic  # noqa: E402
from xpic import link  # noqa: E402
from xpic import receive_chain as rc  # noqa: E402
from xpic import vectors as mv  # noqa: E402
import link_vectors  # noqa: E402

CASES = {"four_oscillators": ic.ch.OSCILLATORS, "no_phase_noise": ()}

# symbols that the acquisition takes before both polarizations deliver
ACQUISITION = 60


def one_case(job):
    seed, case, symbols, warmup, ppm, xpd = job
    began = time.time()
    config = ic.IfChannelConfig(
        symbols=symbols + warmup + ACQUISITION, seed=seed, snr_db=38.0, xpd_db=xpd, multipath=True,
        phase_noise=CASES[case], tx_offset_hz=mv.TX_OFFSET_HZ, rx_offset_hz=mv.RX_OFFSET_HZ, adc_ppm=ppm,
        adc_start=mv.ADC_START)
    original = link.transmit
    link.transmit = link_vectors.with_service(original, config.orders)
    try:
        channel = ic.if_words(config)
    finally:
        link.transmit = original
    runs = rc.run_chain(channel)
    result = {"seed": seed, "case": case, "ppm": list(ppm), "xpd_db": xpd}
    for name, integer in (("integer", True), ("float", False)):
        soft = rc.soft_symbols(channel, runs, warmup=warmup, integer=integer, every_word=False)
        measured = len(soft.symbols) - warmup
        result[name] = {"mer_db": soft.mer_db, "bit_errors": soft.bit_errors, "bits": soft.bits,
                        "symbols": measured}
    result["seconds"] = round(time.time() - began)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--cases", nargs="+", choices=sorted(CASES), default=sorted(CASES))
    parser.add_argument("--symbols", type=int, default=400)
    parser.add_argument("--warmup", type=int, default=3000,
                        help="past the estimator's averaging floor of about 2,700 symbols")
    parser.add_argument("--ppm", type=float, nargs=2, default=mv.ADC_PPM, metavar=("A", "B"))
    parser.add_argument("--xpd", type=float, default=20.0)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default="build/estimator_mer/result.json")
    args = parser.parse_args(argv)

    jobs = [(seed, case, args.symbols, args.warmup, tuple(args.ppm), args.xpd)
            for seed in args.seeds for case in args.cases]
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one_case, jobs))

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(results, indent=1))
    print("seed  case               estimator  continual  pass1  pass2  pass3  bit errors / bits")
    for result in results:
        for name in ("integer", "float"):
            mer = result[name]["mer_db"]
            print(f"{result['seed']:4d}  {result['case']:18s} {name:9s}  {mer['continual']:9.2f}  "
                  f"{mer['pass1']:5.2f}  {mer['pass2']:5.2f}  {mer['pass3']:5.2f}  "
                  f"{result[name]['bit_errors']} / {result[name]['bits']}")
    for seed in args.seeds:
        cases = {r["case"]: r for r in results if r["seed"] == seed}
        if set(cases) == set(CASES):
            for name in ("integer", "float"):
                loss = cases["no_phase_noise"][name]["mer_db"]["pass3"] - cases["four_oscillators"][name]["mer_db"]["pass3"]
                print(f"seed {seed} {name}: loss after pass 3 {loss:.2f} dB")


if __name__ == "__main__":
    main()
