#!/usr/bin/env python3
import argparse
import json
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from xpic import if_channel as ic  # noqa: E402
from xpic import link  # noqa: E402
from xpic import receive_chain as rc  # noqa: E402
from xpic import vectors as mv  # noqa: E402
from xpic import waveform as wf  # noqa: E402


def frame_bits(order):
    message = wf.ServiceMessage(order=order, next_order=order, countdown=0, freq=0, request=wf.REQUEST_NONE)
    return [int(bit) for bit in wf.service_frame(message)]


def with_service(transmit, orders):
    """link.transmit with a good service frame in every pilot cycle, announcing each polarization's own order.

    if_channel draws the message bits at random, so the receiver would never see a good frame and would keep
    4-QAM in force. The wrapper is installed in place of link.transmit for the run."""
    frames = [frame_bits(order) for order in orders]

    def wrapped(n_sym, orders, rng, first_position=0, messages=None, filler=None):
        if messages is None:
            messages = [[frames[t][(first_position + n) % wf.PILOT_CYCLE] for n in range(n_sym)] for t in range(2)]
        return transmit(n_sym, orders, rng, first_position, messages, filler)
    return wrapped


def record_truth(channel, runs):
    """Transmitted symbol and pilot-cycle position of every fd record, by fd_symbol."""
    truth = []
    for r in range(2):
        entries = {}
        for record in runs[r].records:
            alignment = rc.align(channel, r, record, runs[r].lead_words)
            entries[int(record.symbol)] = {
                "sent": alignment.symbol,
                "position": (channel.config.first_position + alignment.symbol) % wf.PILOT_CYCLE,
                "offset": round(alignment.offset, 4),
            }
        truth.append(entries)
    return truth


def main(argv=None):
    parser = argparse.ArgumentParser(prog="tb/top/link_vectors.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--symbols", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lead-words", type=int, nargs=2, default=(0, 0), metavar=("A", "B"))
    parser.add_argument("--no-phase-noise", action="store_true")
    parser.add_argument("--adc-ppm", type=float, nargs=2, default=mv.ADC_PPM, metavar=("A", "B"),
                        help="sampling offset of each ADC against the far-end DAC")
    parser.add_argument("--random-service", action="store_true",
                        help="keep the random message bits of if_channel, so that no service frame is good")
    args = parser.parse_args(argv)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()

    config = ic.IfChannelConfig(
        symbols=args.symbols, seed=args.seed, snr_db=38.0, xpd_db=20.0, multipath=True,
        phase_noise=() if args.no_phase_noise else ic.ch.OSCILLATORS,
        tx_offset_hz=mv.TX_OFFSET_HZ, rx_offset_hz=mv.RX_OFFSET_HZ, adc_ppm=tuple(args.adc_ppm), adc_start=mv.ADC_START)
    original = link.transmit
    if not args.random_service:
        link.transmit = with_service(original, config.orders)
    try:
        channel = ic.if_words(config)
    finally:
        link.transmit = original
    runs = [rc.run_polarization(channel.words[r], r, lead_words=args.lead_words[r]) for r in range(2)]

    for r, name in enumerate(mv.POLARIZATIONS):
        mv.write_words(out / f"adc_{name}.hex", channel.words[r])
        mv.write_records(out / f"fd_{name}.txt", runs[r].records)
        mv.write_pairs(out / f"nco_{name}.txt", runs[r].nco_changes)
        mv.write_pairs(out / f"state_{name}.txt", runs[r].state_changes)
    np.save(out / "data.npy", channel.data.astype(np.complex64))

    summary = {
        "config": config.to_json(),
        "service_order": None if args.random_service else list(config.orders),
        "lead_words": list(args.lead_words),
        "numpy": np.__version__,
        "words": int(channel.words.shape[1]),
        "clipped_words": [int(v) for v in channel.clipped],
        "records": [len(run.records) for run in runs],
        "final_nco_step": [int(run.steps[-1]) for run in runs],
        "final_state": [int(run.state_changes[-1][1]) if run.state_changes else 0 for run in runs],
        "truth": [{str(key): value for key, value in entries.items()} for entries in record_truth(channel, runs)],
    }
    summary["seconds"] = round(time.time() - began, 1)
    (out / "params.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(json.dumps({key: summary[key] for key in ("records", "final_state", "seconds")}))
    if min(summary["records"]) == 0:
        print("no fd record was delivered on at least one polarization", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
