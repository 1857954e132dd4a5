#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import probe  # noqa: E402
from xpic import soft_demapper as sd  # noqa: E402
from xpic import waveform  # noqa: E402

HERE = Path(__file__).resolve().parent

EXTREME_AXIS = [-32768, -32767, -16384, -4096, -2048, -1, 0, 1, 2047, 2048, 4096, 6144, 16383, 32767]
EXTREME_SCALE = [0, 1, 255, 256, 257, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF]
INVALID_ORDERS = [0, 1, 3, 5, 7, 9, 11, 12, 15]


def bin_item(first, stream, i, q, scale, order, erase=0, symbol=0):
    return dict(first=int(first), stream=stream, i=i, q=q, scale=scale, order=order, erase=erase, symbol=symbol)


def extreme_bins():
    """Every order at the corners of eq_i, eq_q and eq_scale."""
    bins = []
    for order in waveform.ORDERS:
        for scale in EXTREME_SCALE:
            for i in EXTREME_AXIS:
                for q in (EXTREME_AXIS[0], EXTREME_AXIS[-1], 2048, -2048):
                    bins.append(bin_item(0, 0, i, q, scale, order))
    return bins


def tie_bins():
    """Rounding ties at scale 1.0: y = 16 m + 8 is a tie of the first rounding, y = 2048 + 4096 n
    puts D_0 exactly on a half LLR, and y = 2040 + 4096 n or -2056 + 4096 n reach that half LLR
    only through a first rounding that goes up."""
    bins = []
    for order in waveform.ORDERS:
        for n in range(-8, 8):
            for offset in (-8, 8, 2048, -2048, 2040, -2056):
                y = max(-32768, min(32767, 4096 * n + offset))
                bins.append(bin_item(0, 1, y, max(-32768, min(32767, -y)), 256, order))
        # spacing products on their rounding point: scale times A(order) at a multiple of 2**16
        for scale in range(1, 64):
            bins.append(bin_item(0, 1, 100 * scale, -100 * scale, scale * 97, order))
    return bins


def header_bins(rng):
    """Interleaved streams with first flags, erased streams, invalid orders and all symbol bits."""
    bins = []
    for symbol in range(6):
        orders = [int(rng.choice(waveform.ORDERS)) for _ in range(2)]
        if symbol == 3:
            orders[1] = int(rng.choice(INVALID_ORDERS))
        erase = [int(symbol == 2), int(symbol in (2, 4))]
        for position in range(7):
            for stream in range(2):
                bins.append(bin_item(position == 0, stream, int(rng.integers(-32768, 32768)),
                                     int(rng.integers(-32768, 32768)), int(rng.integers(0, 65536)),
                                     orders[stream], erase[stream], symbol + 4 * stream + 0xFFF0))
    for order in INVALID_ORDERS:
        bins.append(bin_item(1, 0, -32768, 32767, 0xFFFF, order, 0, 1))
        bins.append(bin_item(1, 1, 32767, -32768, 0xFFFF, order, 1, 2))
    return bins


def constellation_bins():
    """Every point of every order, noiseless, at full scale."""
    bins = []
    labels = []
    for order in waveform.ORDERS:
        for label in range(1 << order):
            point = complex(waveform.qam_map(label, order))
            i = int(np.clip(np.round(point.real * 4096), -32768, 32767))
            q = int(np.clip(np.round(point.imag * 4096), -32768, 32767))
            bins.append(bin_item(0, 0, i, q, 0xFFFF, order))
            labels.append((order, label))
    return bins, labels


def hard_decision_errors(words, labels):
    """LLR j must be positive where label bit j is 0, taking bit 0 as the first bit of the label."""
    wrong = []
    for word, (order, label) in zip(words, labels):
        bits = waveform.labels_to_bits(label, order)[0]
        for j in range(order):
            llr = (word >> (3 * j)) & 7
            llr = llr - 8 if llr >= 4 else llr
            if llr == 0 or (llr > 0) != (bits[j] == 0):
                wrong.append((order, label, j, llr))
        upper = word & 0x3FFFFFFF & ~((1 << (3 * order)) - 1)
        if upper:
            wrong.append((order, label, "upper", word))
    return wrong


def write_case(path, segments, rng):
    lines = []
    for index, segment in enumerate(segments):
        if index:
            lines += ["g"] * 12 + ["r"] * 2
        for item in segment:
            if rng.random() < 0.2:
                lines.append("g")
            lines.append("b {} {} {:04x} {:04x} {:04x} {} {} {}".format(
                item["first"], item["stream"], item["i"] & 0xFFFF, item["q"] & 0xFFFF, item["scale"],
                item["order"], item["erase"], item["symbol"]))
    path.write_text("\n".join(lines) + "\n")


def parse(path):
    outputs = []
    inputs = []
    stray = 0
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "out":
            outputs.append((int(fields[1]), bool(int(fields[2])), int(fields[3]), int(fields[4], 16),
                            bool(int(fields[5]))))
        elif fields[0] == "in":
            inputs.append(int(fields[1]))
        elif fields[0] == "clip_without_valid":
            stray += 1
    return inputs, outputs, stray


def main():
    args = probe.arguments("soft_demapper")
    report = probe.Report("soft_demapper")
    rng = np.random.default_rng(7)

    # a reset between segments, and the segment after it starts without eq_first
    headers = header_bins(rng)
    resumed = [dict(item, first=0) for item in header_bins(rng)[3:40]]
    groups = {"demapper_extremes": extreme_bins(), "demapper_ties": tie_bins(),
              "demapper_headers": headers, "demapper_reset_resume": resumed}
    points, labels = constellation_bins()
    groups["demapper_constellation"] = points
    segments = list(groups.values())
    case = args.build / "demapper_case.txt"
    result = args.build / "demapper_out.txt"
    write_case(case, segments, rng)

    sources = probe.rtl("sim/ecp5/mult18x18d.v", "rtl/common/dsp_product.sv", "rtl/soft_demapper/soft_demapper.sv")
    sources += [HERE / "soft_demapper_probe_tb.sv"]
    output, problem = probe.simulate(args.build, "soft_demapper_probe_tb", sources,
                                     plusargs=[f"+input={case}", f"+output={result}"])
    if problem or not result.is_file():
        for name in groups:
            report.result(name, False, problem or "no output file")
        report.result("demapper_latency", False, problem or "no output file")
        report.finish()

    inputs, outputs, stray = parse(result)
    start = 0
    for name, segment in groups.items():
        expected = sd.demap(segment)
        got = outputs[start:start + len(expected)]
        start += len(expected)
        wrong = []
        for index, (want, have) in enumerate(zip(expected, got)):
            if (want[0], want[1], want[2], want[3]) != have[1:]:
                wrong.append((index, want, have))
        detail = ""
        if wrong:
            index, want, have = wrong[0]
            item = segment[index]
            detail = (f"{len(wrong)} of {len(expected)} words differ, first at bin {index} "
                      f"(i {item['i']} q {item['q']} scale {item['scale']} order {item['order']} "
                      f"erase {item['erase']}): model {want[2]:08x} clip {int(want[3])}, "
                      f"RTL {have[3]:08x} clip {int(have[4])}")
        elif len(got) != len(expected):
            detail = f"{len(got)} words for {len(expected)} bins"
        report.result(name, not wrong and len(got) == len(expected), detail)

    # a bin sampled at edge n leaves after edge n + 8, so sd_valid is first sampled at edge n + 9
    constellation_words = outputs[start - len(points):start]
    wrong = hard_decision_errors([have[3] for have in constellation_words], labels)
    report.result("demapper_label_signs", not wrong and len(constellation_words) == len(labels),
                  f"{len(wrong)} LLR signs disagree with the Gray labels, first {wrong[:1]}")

    delays = {have[0] - when for when, have in zip(inputs, outputs)}
    report.result("demapper_latency", delays == {9} and len(inputs) == len(outputs) and stray == 0,
                  f"delays {sorted(delays)}, {len(inputs)} bins in, {len(outputs)} words out, "
                  f"{stray} clip flags without sd_valid")
    report.finish()


if __name__ == "__main__":
    main()
