#!/usr/bin/env python3
"""The channel and the far end alone, on the words of the model's transmit chain."""
import argparse
import json
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
sys.path.insert(0, str(HERE))
import sim  # noqa: E402
import channel_params  # noqa: E402
import link_logs as ll  # noqa: E402
import run  # noqa: E402
from xpic import service_link as sl  # noqa: E402
from xpic import transmit_chain as tc  # noqa: E402
from xpic import waveform as wf  # noqa: E402


def words(folder, symbols, order, field=0, seed=5):
    """Words of both polarizations, shifted by +field and -field freq units from the first symbol on."""
    rng = np.random.default_rng(seed)
    frame = sl.compose_frame(order, order, 0, sl.FREQ_NONE, 0)
    blocks = [[rng.integers(0, 256, 50 * order, dtype=np.uint8) for _ in range(2)] for _ in range(symbols)]
    fields = [(field, -field)] + [(None, None)] * (symbols - 1)
    sent, _, records = tc.run(blocks, [(order, order)] * symbols, [(frame, frame)] * symbols, freq_fields=fields)
    with open(folder / "words.hex", "w") as handle:
        for a, b in zip(*sent):
            handle.write(f"{a & 0xffff:04x} {b & 0xffff:04x}\n")
    return np.array([record.labels for record in records])


def measure(folder, labels, order, first_ns):
    """MER per stage and pre-FEC bit errors of the far end's 2x2 records from first_ns on. A record belongs to
    the latest model symbol of its position that started before it, the first word leaving at about 2 us."""
    records = ll.read_records(folder / "logs" / "far_records.txt")
    passes = [ll.read_passes(folder / "logs" / f"far_pass_{n}.txt") for n in (1, 2, 3)]
    soft = ll.read_soft(folder / "logs" / "far_ss.txt")
    period = wf.SYMBOL_PERIOD * 1e9
    nonfiller = [record["symbol"] for record in records if not record["filler"]]
    error = np.zeros(4)
    energy = 0.0
    counted = bits = errors = zeros = 0
    for record in records:
        if record["t"] < first_ns or not record["mode_2x2"] or record["erased_a"] or record["erased_b"]:
            continue
        candidates = [n for n in range(labels.shape[0]) if n % wf.PILOT_CYCLE == record["position"]
                      and 2000 + n * period < record["t"]]
        rows = [capture.get(record["symbol"]) for capture in passes]
        if not candidates or any(r is None for r in rows):
            continue
        n = candidates[-1]

        # records after the file's last words hear noise alone, and pass 3 of the last symbol lacks its successor
        if record["t"] - 2000 - n * period > 10 * period or n >= labels.shape[0] - 2:
            continue
        stages = ll.record_stages(rows, (record["gain_a_i"], record["gain_a_q"], record["gain_b_i"],
                                         record["gain_b_q"]))
        for t in range(2):
            want = wf.qam_map(labels[n, t], order)
            bins = wf.data_bins(t, record["position"])
            energy += float(np.sum(np.abs(want) ** 2))
            for index, stage in enumerate(stages):
                error[index] += float(np.sum(np.abs(stage[t, bins] - want) ** 2))
            k = nonfiller.index(record["symbol"]) if record["symbol"] in nonfiller else len(soft)
            if 2 * k + t < len(soft):
                sent_bits = wf.labels_to_bits(labels[n, t], order)
                wrong, zero = ll.llr_errors(soft[2 * k + t]["words"], sent_bits, order)
                errors += wrong
                zeros += zero
                bits += sent_bits.size
        counted += 1
    mer = {name: round(float(10 * np.log10(energy / value)), 2)
           for name, value in zip(("separation", "pass_1", "pass_2", "pass_3"), error)}
    return {"records": counted, "mer_db": mer, "bit_errors": errors, "zero_llrs": zeros, "bits": bits}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(sim.ROOT / "build" / "two-end" / "model_words"))
    parser.add_argument("--symbols", type=int, default=300)
    parser.add_argument("--order", type=int, default=10)
    parser.add_argument("--from-us", type=float, default=3000.0, help="records measured from this time")
    parser.add_argument("--field", type=int, default=0, help="freq field added to A's shift word, and taken from "
                        "B's, at the first symbol; the channel's transmit offsets undo the shift")
    args = parser.parse_args()
    folder = Path(args.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    # equal transmit offsets after the shift, since the model's chain has no frequency loop
    shift_hz = args.field * wf.FREQ_LSB_NCO_STEPS * wf.NCO_STEP_HZ
    channel_params.write(folder / "params", tx_offset_hz=((46.0e3 - shift_hz, 46.0e3 + shift_hz), (0.0, 0.0)))
    labels = words(folder, args.symbols, args.order, args.field)
    image = run.build_image(folder / "verilator", run.sources(run.chain_wired()), [], 1)
    length_us = int(args.symbols * wf.SYMBOL_PERIOD * 1e6)
    plan = {"run_us": length_us, "limit_us": length_us + 4000, "dac_words_0": folder / "words.hex"}
    process = run.start(image, folder, folder / "params" / "channel.txt", plan)
    seconds = run.finish(process, folder)
    if isinstance(seconds, str):
        print(f"FAIL model_words {seconds}")
        return 1
    result = measure(folder, labels, args.order, args.from_us * 1000)
    result["wall_seconds"] = round(seconds)
    (folder / "model_words.json").write_text(json.dumps(result, indent=1) + "\n")
    print(json.dumps(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
