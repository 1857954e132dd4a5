#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
import sim  # noqa: E402

sim.sys_path_model()
from xpic import transmit_chain as tc  # noqa: E402

NAME = "tx_dac_smoke"
SOURCES = ("tx_dac_sums.sv", "tx_dac_path.sv", "tx_dac.sv")

# samples, spectral_invert, output_enable, sample at which the writer pauses (-1 for none), pause in dp cycles
SEGMENTS = ((700, 0, 1, 300, 400), (500, 1, 1, 250, 60), (300, 0, 0, -1, 0), (400, 0, 1, -1, 0))
QUICK_SCALE = 1
FULL_SCALE = 4


def segment_samples(rng, count, index):
    """Four rails of traffic at about -19 dBFS, with full-scale bursts that saturate the interpolators and
    Q at -32768, which spectral_invert turns into +32768."""
    rails = np.clip(np.round(rng.normal(0, 5300, (count, 4))), -32768, 32767).astype(np.int64)
    if index in (0, 1):
        burst = slice(count * 2 // 3, count * 2 // 3 + 24)
        pattern = np.array([32767, -32768, 32767, -32768, -32768, 32767, -32768, 32767])
        rails[burst, :] = np.resize(pattern, (rails[burst].shape[0], 1))
        rails[count // 5, 1] = -32768
        rails[count // 5, 3] = -32768
    rails[np.all(rails == 0, axis=1), 0] = 1
    return rails


def pack(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def parse(path):
    epochs = {}
    faults = []

    def epoch(number):
        return epochs.setdefault(number, {"words": [], "frames": [], "reads": [], "underflows": [0, 0],
                                          "saturations": [0, 0], "reloads": 0, "early_writes": 0})

    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "w" and len(fields) == 6:
                if int(fields[2]):
                    entry = epoch(int(fields[1]))
                    entry["words"].append((int(fields[3], 16), int(fields[4], 16)))
                    entry["frames"].append(int(fields[5], 16))
            elif fields[0] == "r" and len(fields) == 3:
                epoch(int(fields[1]))["reads"].append(int(fields[2], 16))
            elif fields[0] == "a" and len(fields) == 2:
                entry = epoch(int(fields[1]))
                entry["early_writes"] += not entry["reads"]
            elif fields[0] in ("u", "s") and len(fields) == 4:
                counts = epoch(int(fields[1]))["underflows" if fields[0] == "u" else "saturations"]
                counts[0] += int(fields[2])
                counts[1] += int(fields[3])
            elif fields[0] == "reload" and len(fields) == 2:
                epoch(int(fields[1]))["reloads"] += 1
            else:
                faults.append(f"line {line_number} unparsed: {line[:60]}")
        except (ValueError, IndexError):
            faults.append(f"line {line_number} unparsed: {line[:60]}")
    return epochs, faults


def odd_sums(x, coefficients, scale_bits):
    """Rounded odd outputs of a half-band interpolator before saturation, zero outside the samples."""
    x = np.asarray(x, dtype=np.int64)
    reach = len(coefficients)
    padded = np.concatenate([np.zeros(reach, np.int64), x, np.zeros(reach, np.int64)])
    total = np.zeros(len(x), dtype=np.int64)
    for j, coefficient in enumerate(coefficients, start=1):
        total += coefficient * (padded[reach + j:reach + j + len(x)] + padded[reach + 1 - j:reach + 1 - j + len(x)])
    return tc.round_shift(total, scale_bits)


def saturated_groups(i, q, invert):
    """Per sample m, whether the RTL flags its group: the first interpolator on I at m or on Q at m + 2, the
    second interpolator at either odd word, or a negated word that saturates."""
    top = 32767
    q = -np.asarray(q, dtype=np.int64) if invert else np.asarray(q, dtype=np.int64)
    first_i = odd_sums(i, tc.FIRST_COEFFS, tc.FIRST_SCALE_BITS)
    first_q = odd_sums(q, tc.FIRST_COEFFS, tc.FIRST_SCALE_BITS)
    middle_q = np.empty(2 * len(q), dtype=np.int64)
    middle_q[0::2] = q
    middle_q[1::2] = np.clip(first_q, -top - 1, top)
    second = odd_sums(middle_q, tc.SECOND_COEFFS, tc.SECOND_SCALE_BITS)
    over_i = np.abs(first_i + 0.5) > top + 0.5
    over_q = np.concatenate([np.abs(first_q + 0.5) > top + 0.5, np.zeros(2, bool)])[2:]
    over_second = np.abs(second + 0.5) > top + 0.5
    negated = (np.clip(second[0::2], -top - 1, top) == -top - 1) | (np.clip(first_i, -top - 1, top) == -top - 1)
    return over_i | over_q | over_second[0::2] | over_second[1::2] | negated


def strip_leading_zeros(words):
    words = list(words)
    first = next((index for index, word in enumerate(words) if word != 0), len(words))
    return words[first:], first


def run(report, build, quick, simulator, rtl):
    rng = np.random.default_rng(11)
    scale = QUICK_SCALE if quick else FULL_SCALE
    segments = [(count * scale, invert, enable, pause * scale if pause >= 0 else -1, cycles)
                for count, invert, enable, pause, cycles in SEGMENTS]
    rails = [segment_samples(rng, segment[0], index) for index, segment in enumerate(segments)]
    ends = np.cumsum([segment[0] for segment in segments])

    folder = Path(build).resolve() / simulator
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "stimulus.txt"
    outputs = folder / "outputs.txt"
    lines = [f"{end} {invert} {enable} {(pause + start) if pause >= 0 else -1} {cycles}"
             for end, start, (_, invert, enable, pause, cycles) in zip(ends, [0, *ends[:-1]], segments)]
    for block in rails:
        lines += [f"{pack(a_i, a_q):08x} {pack(b_i, b_q):08x}" for a_i, a_q, b_i, b_q in block]
    stimulus.write_text("\n".join(lines) + "\n")

    sources = [sim.ROOT / "rtl" / "common" / name for name in ("xpic_pkg.sv", "sync_bits.sv", "reset_sync.sv")]
    sources += [Path(rtl).resolve() / name for name in SOURCES] + [HERE / "tx_dac_tb.sv"]
    prefix = f"{NAME}/{simulator}"
    try:
        if simulator == "verilator":
            image = sim.build_verilator("tx_dac_tb", sources, folder)
        else:
            image = sim.build_icarus("tx_dac_tb", sources, folder)
        _, text = sim.simulate(image, folder, [f"stimulus={stimulus}", f"outputs={outputs}"], timeout=900)
    except (sim.SimError, OSError) as error:
        report.fail(f"{prefix}/simulation", str(error))
        return

    summary = [line for line in text.splitlines() if line.startswith("tx_dac_tb:")]
    fields = summary[0].split() if summary else []
    report.result(f"{prefix}/known_outputs", len(fields) > 2 and fields[1] == "0",
                  summary[0] if summary else "no summary line")
    report.result(f"{prefix}/reset_refuses_writes", len(fields) > 6 and fields[3] == "0",
                  summary[0] if summary else "no summary line")

    epochs, faults = parse(outputs)
    if faults:
        report.fail(f"{prefix}/outputs", f"{len(faults)} faults, first {faults[0]}")
        return

    # epochs 0 to 3 are the segments, and epoch 4 sends the last segment again after the dp reset
    plan = [(0, 0), (1, 1), (2, 2), (3, 3), (4, 3)]
    words_checked = 0
    for number, index in plan:
        entry = epochs.get(number)
        name = f"{prefix}/epoch{number}"
        if entry is None:
            report.fail(f"{name}/words", "no output in this epoch")
            continue
        _, invert, enable, _, _ = segments[index]
        block = rails[index]

        # samples read, underflows as zero words, the rest in the order written
        reads = entry["reads"]
        empty = sum(1 for value in reads if value == 0)
        taken = [value for value in reads if value != 0]
        written = [(pack(a_i, a_q) << 32) | pack(b_i, b_q) for a_i, a_q, b_i, b_q in block]
        complete = number != 3
        order_ok = taken == written[:len(taken)] and (len(taken) == len(written) or not complete)
        report.result(f"{name}/first_read", entry["early_writes"] == 12,
                      f"{entry['early_writes']} samples written before the first read, 12 wanted")
        report.result(f"{name}/samples", order_ok and len(taken) > 0,
                      f"{len(taken)} of {len(written)} samples read in order, {empty} underflow reads")
        lost = empty - entry["underflows"][0]
        report.result(f"{name}/underflow", entry["underflows"][0] == entry["underflows"][1] and 0 <= lost <= 2
                      and (empty > 0 or not complete),
                      f"{entry['underflows'][0]} underflow pulses in dp against {empty} empty reads")

        # words against the model of the samples read, after the initial zero words
        i_a = [signed16(value >> 48) for value in reads]
        q_a = [signed16(value >> 32) for value in reads]
        i_b = [signed16(value >> 16) for value in reads]
        q_b = [signed16(value) for value in reads]
        mismatches = []
        lead = []
        for pol, (i, q) in enumerate(((i_a, q_a), (i_b, q_b))):
            want, saturated = tc.dac_words(i, q, output_enable=bool(enable), spectral_invert=bool(invert))
            want = [int(word) & 0xFFFF for word in want]
            got = [pair[pol] for pair in entry["words"]]
            got, zeros = strip_leading_zeros(got)
            want, _ = strip_leading_zeros(want)
            lead.append(zeros)
            length = min(len(got), len(want))
            if enable and length < 4 * (len(reads) - 24):
                mismatches.append(f"pol {pol}: {len(got)} words after the zero words, {len(want)} from the model")
            elif not enable and (got or zeros < 100):
                mismatches.append(f"pol {pol}: {len(got)} non-zero words with output_enable low")
            wrong = next((n for n in range(length) if got[n] != want[n]), None)
            if wrong is not None:
                mismatches.append(f"pol {pol} word {wrong}: rtl {got[wrong]:04x} model {want[wrong]:04x}")
            words_checked += length
        report.result(f"{name}/words", not mismatches,
                      "; ".join(mismatches) if mismatches else f"words bit exact after {lead[0]} and {lead[1]} "
                      f"zero words, invert {invert}, enable {enable}")

        frames = entry["frames"]
        first = next((n for n, frame in enumerate(frames) if frame == 0xC), None)
        report.result(f"{name}/frame", first is not None and first <= 16 and all(f == 0xC for f in frames[first:]),
                      f"frame 1100 from dac cycle {first} of {len(frames)}")
        report.result(f"{name}/reload", entry["reloads"] == 1, f"{entry['reloads']} reload requests")

        # one pulse per flagged group, over the groups that left before the epoch ended
        groups = len(strip_leading_zeros([pair[0] for pair in entry["words"]])[0]) // 4
        want = [int(np.count_nonzero(saturated_groups(i, q, invert)[:groups])) for i, q in ((i_a, q_a), (i_b, q_b))]
        saturations = entry["saturations"]
        report.result(f"{name}/saturation", saturations == want and (sum(want) > 0) == (index in (0, 1)),
                      f"{saturations[0]} and {saturations[1]} saturation pulses, {want[0]} and {want[1]} groups "
                      f"flagged by the model over {groups} groups")
    report.result(f"{prefix}/coverage", words_checked > 4000, f"{words_checked} words compared")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(sim.ROOT / "build" / NAME))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--simulator", action="append", choices=("verilator", "icarus"))
    parser.add_argument("--rtl", default=str(sim.ROOT / "rtl" / "transmit_chain"),
                        help="folder that replaces rtl/transmit_chain, to run a changed copy")
    args = parser.parse_args()
    report = sim.Report()
    for simulator in args.simulator or ("verilator", "icarus"):
        run(report, args.build, args.quick, simulator, args.rtl)
    report.exit()


if __name__ == "__main__":
    main()
