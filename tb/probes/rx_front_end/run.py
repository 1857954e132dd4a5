#!/usr/bin/env python3
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import probe  # noqa: E402
from xpic import front_end as fe  # noqa: E402

HERE = Path(__file__).resolve().parent
SOURCES = ["sim/ecp5/mult18x18d.v", "rtl/common/xpic_pkg.sv", "rtl/common/sync_bits.sv", "rtl/common/reset_sync.sv",
           "rtl/common/async_fifo.sv", "rtl/common/dsp_product.sv", "rtl/rx_front_end/rx_lane_align.sv",
           "rtl/rx_front_end/rx_halfband_sums.sv", "rtl/rx_front_end/rx_decimator.sv", "rtl/rx_front_end/rx_nco_table.sv",
           "rtl/rx_front_end/rx_rotator.sv", "rtl/rx_front_end/rx_front_end_core.sv"]
FULL = 32767
LOW = -32768
# samples still in the decimator, fifo and rotator when a stretch ends
SLACK = 40


# stimulus

def response_signs(rail, target=25, span=200):
    """Sign of the influence of each word on rail (i or q) of 28 Msps sample target."""
    signs = np.zeros(span, dtype=np.int64)
    for n in range(span):
        words = np.zeros(span, dtype=np.int64)
        words[n] = 1 << 13
        i, q, _, _ = fe.decimate(words, np.ones(span, dtype=bool))
        value = (i if rail == "i" else q)[target]
        signs[n] = np.sign(value) if abs(value) > 2 else 0
    return signs


def first_signs(target=50, span=200):
    """Sign of the influence of each word on z_q of the first half-band."""
    signs = np.zeros(span, dtype=np.int64)
    for n in range(span):
        words = np.zeros(span, dtype=np.int64)
        words[n] = 1 << 13
        i, q = fe.mix(words)
        m, _, zq = fe.first_halfband(i, q)
        signs[n] = np.sign(zq[np.flatnonzero(m == target)[0]])
    return signs


def worst_words(signs, polarity):
    # the zero-influence words stay at zero, so the block drives exactly one output to its bound
    return np.where(signs * polarity > 0, FULL, np.where(signs * polarity < 0, LOW, 0))


def extreme_words(rng):
    blocks = []
    for rail in ("i", "q"):
        signs = response_signs(rail)
        for polarity in (1, -1):
            blocks.append(worst_words(signs, polarity))
    signs = first_signs()
    for polarity in (1, -1):
        blocks.append(worst_words(signs, polarity))
    blocks.append(np.tile([FULL, 0, LOW, 0], 100))
    blocks.append(np.tile([LOW, 0, FULL, 0], 100))
    blocks.append(np.full(300, LOW))
    blocks.append(np.full(300, FULL))
    blocks.append(np.tile([FULL, LOW], 150))
    blocks.append(np.tile([FULL, FULL, LOW, LOW], 75))
    blocks.append(rng.integers(LOW, FULL + 1, 800))
    # the mix phase of a block depends on its start, so each block is sent at all four phases
    words = []
    for block in blocks:
        for phase in range(4):
            words.append(rng.integers(-3000, 3000, 60 + phase))
            words.append(block)
    return np.concatenate(words + [np.zeros(200, dtype=np.int64)]) & 0xFFFF


def ordinary_words(rng, count):
    n = np.arange(count)
    x = 9000 * np.cos(2 * np.pi * 25.3 / 112 * n) + 6000 * np.cos(2 * np.pi * 31.9 / 112 * n + 1) \
        + rng.normal(0, 900, count)
    return np.clip(np.round(x), LOW, FULL).astype(np.int64) & 0xFFFF


def lane_groups(words, slip=0, lane_delay=None, frame_delay=0, slip_at=None):
    """Groups as the IDDRX2F cells deliver them. lane_delay delays one data lane by that many bits,
    frame_delay the frame lane, and slip_at inserts two extra bit times in every lane before that word."""
    frame, lanes = fe.words_to_lanes(words, slip=slip)
    if slip_at is not None:
        cut = slip + 4 * slip_at
        frame = np.concatenate([frame[:cut], [0, 0], frame[cut:]])
        lanes = np.concatenate([lanes[:, :cut], np.zeros((4, 2), dtype=lanes.dtype), lanes[:, cut:]], axis=1)
    if frame_delay:
        frame = np.concatenate([np.zeros(frame_delay, dtype=frame.dtype), frame[:-frame_delay]])
    if lane_delay is not None:
        lane, bits = lane_delay
        lanes[lane] = np.concatenate([np.zeros(bits, dtype=lanes.dtype), lanes[lane, :-bits]])
    frame_groups = fe.bits_to_groups(frame)
    groups = np.stack([fe.bits_to_groups(lanes[lane]) for lane in range(4)])
    count = min(len(frame_groups), groups.shape[1])
    return frame_groups[:count], groups[:, :count]


def group_lines(frame_groups, groups):
    lines = []
    for index in range(len(frame_groups)):
        value = 0
        for lane in range(4):
            value |= int(groups[lane, index]) << (12 - 4 * lane)
        lines.append(f"g {int(frame_groups[index]):x} {value:04x}")
    return lines


# simulation and results

def run(args, name, lines, step=0, ppm=100):
    build = args.build / name
    build.mkdir(parents=True, exist_ok=True)
    case = build / "input.txt"
    result = build / "output.txt"
    case.write_text("\n".join(lines) + "\n")
    output, problem = probe.simulate(build, "rx_front_end_probe_tb",
                                     probe.rtl(*SOURCES) + [HERE / "rx_front_end_probe_tb.sv"],
                                     plusargs=[f"+input={case}", f"+output={result}", f"+step={step}",
                                               f"+adc_ppm={ppm}"], timeout=600)
    if problem:
        return None, problem
    parsed = dict(groups={}, bb={}, release={}, dprelease={}, reload=[], values={})
    for line in result.read_text().splitlines():
        fields = line.split()
        if fields[0] == "grp":
            parsed["groups"].setdefault(int(fields[1]), []).append((int(fields[2], 16), int(fields[3], 16)))
        elif fields[0] == "bb":
            parsed["bb"].setdefault(int(fields[1]), []).append(
                (int(fields[2]), to_signed(int(fields[3], 16)), to_signed(int(fields[4], 16)), int(fields[5]),
                 int(fields[6])))
        elif fields[0] in ("release", "dprelease"):
            parsed[fields[0]][int(fields[1])] = int(fields[2])
        elif fields[0] == "reload":
            parsed["reload"].append((int(fields[1]), int(fields[2])))
        else:
            parsed["values"][fields[0]] = int(fields[1])
    return parsed, None


def to_signed(value):
    return value - 0x10000 if value >= 0x8000 else value


def segment_model(groups, step):
    frame_groups = np.array([g[0] for g in groups], dtype=np.int64)
    lanes = np.array([[(g[1] >> (12 - 4 * lane)) & 0xF for g in groups] for lane in range(4)], dtype=np.int64)
    aligned, valid = fe.align_groups(frame_groups, lanes)
    words = np.concatenate([[0], aligned])
    flags = np.concatenate([[False], valid])
    bb_i, bb_q, ok, saturated = fe.front_end(words, flags, step)
    return aligned, valid, (bb_i, bb_q, ok, saturated)


def compare_samples(got, model):
    bb_i, bb_q, ok, saturated = model
    count = min(len(got), len(bb_i))
    if len(got) < len(bb_i) - SLACK or count == 0:
        return f"{len(got)} samples delivered, model has {len(bb_i)}", 0
    for k in range(count):
        have = got[k][1:]
        want = (int(bb_i[k]), int(bb_q[k]), int(ok[k]), int(saturated[k]))
        if have != want:
            return f"sample {k} of {count}: RTL {have}, model {want}", 0
    return "", int(np.sum(saturated[:count]))


def valid_words_sent(aligned, valid, source):
    """Every run of valid words from the aligner must be a stretch of the words that were sent."""
    source = np.asarray(source) & 0xFFFF
    bad = 0
    runs = 0
    index = 0
    while index < len(aligned):
        if not valid[index]:
            index += 1
            continue
        end = index
        while end < len(aligned) and valid[end]:
            end += 1
        stretch = aligned[index:end]
        runs += 1
        starts = np.flatnonzero(source[:len(source) - len(stretch) + 1] == stretch[0])
        if not any(np.array_equal(source[s:s + len(stretch)], stretch) for s in starts):
            bad += 1
        index = end
    return bad, runs, int(np.sum(valid))


def check_stream(report, name, parsed, problem, step, source=None):
    """Bit-exact comparison of every adc segment, and the valid words against the sent words."""
    if problem:
        return report.result(name, False, problem)
    reasons = []
    saturations = 0
    for segment, groups in sorted(parsed["groups"].items()):
        aligned, valid, model = segment_model(groups, step)
        difference, count = compare_samples(parsed["bb"].get(segment, []), model)
        saturations += count
        if difference:
            reasons.append(f"segment {segment}: {difference}")
        if source is not None:
            bad, runs, total = valid_words_sent(aligned, valid, source)
            if bad or total == 0:
                reasons.append(f"segment {segment}: {bad} of {runs} runs of valid words ({total} words) "
                               f"were never sent")
    for key in ("consecutive", "valid_in_reset", "early_valid_words"):
        if parsed["values"].get(key, -1) != 0:
            reasons.append(f"{key} {parsed['values'].get(key)}")
    return report.result(name, not reasons, "; ".join(reasons[:2])), saturations


def main():
    args = probe.arguments("rx_front_end")
    report = probe.Report("rx_front_end")
    rng = np.random.default_rng(11)
    jobs = {}

    # extremes of every format, at three rotator steps and both drift directions
    extremes = extreme_words(rng)
    frame_groups, groups = lane_groups(extremes, slip=1)
    lines = group_lines(frame_groups, groups)
    steps = [(0, 100), (0x155555, -100)] if args.quick else [(0, 100), (0x155555, -100), (0x7FFFFF, 100)]
    for step, ppm in steps:
        jobs[f"rx_extremes_step_{step:06x}"] = (lines, step, ppm, extremes)

    # word alignment found at each start offset, and after a two-bit slip in traffic
    words = ordinary_words(rng, 1500)
    lines = []
    for slip in range(4):
        frame_groups, groups = lane_groups(words, slip=slip)
        lines += group_lines(frame_groups, groups) + ["a"] * 3
    jobs["rx_align_start_offsets"] = (lines[:-3], 0x012345, 100, words)
    frame_groups, groups = lane_groups(words, slip=0, slip_at=700)
    jobs["rx_align_slip_in_traffic"] = (group_lines(frame_groups, groups), 0x012345, -100, words)

    # one lane starting an edge-clock cycle (two bit times) after the others
    frame_groups, groups = lane_groups(words, slip=0, frame_delay=2)
    jobs["rx_align_frame_lane_late"] = (group_lines(frame_groups, groups), 0, 100, words)
    frame_groups, groups = lane_groups(words, slip=0, lane_delay=(2, 2))
    jobs["rx_align_data_lane_late"] = (group_lines(frame_groups, groups), 0, 100, words)

    # adc reset alone in traffic at several points, and a dp reset alone
    words = ordinary_words(rng, 4000)
    words[1000:1400] = np.tile([FULL, FULL, LOW, LOW], 100) & 0xFFFF
    frame_groups, groups = lane_groups(words, slip=3)
    lines = group_lines(frame_groups, groups)
    with_resets = lines[:1300] + ["a"] * 5 + lines[1300:2100] + ["a"] + lines[2100:2900] + ["a"] * 40 + lines[2900:]
    jobs["rx_adc_reset_in_traffic"] = (with_resets, 0x0ABCDE, 100, words)
    jobs["rx_dp_reset_in_traffic"] = (lines[:1500] + ["d 7"] + lines[1500:], 0x0ABCDE, -100, words)

    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(run, args, name, job[0], job[1], job[2]) for name, job in jobs.items()}
        results = {name: future.result() for name, future in futures.items()}

    for name, (lines, step, ppm, source) in jobs.items():
        parsed, problem = results[name]
        if name == "rx_dp_reset_in_traffic":
            check_dp_reset(report, name, parsed, problem, step)
            continue
        outcome = check_stream(report, name, parsed, problem, step, source)
        if name.startswith("rx_extremes") and not problem:
            _, saturations = outcome
            counted = parsed["values"].get("count")
            report.result(f"{name}_saturation_count", counted == min(saturations, 65535) and saturations > 0,
                          f"saturation_count {counted}, model flags {saturations} samples")
        if name == "rx_adc_reset_in_traffic" and not problem:
            check_adc_release(report, parsed)
    report.finish()


def check_adc_release(report, parsed):
    reasons = []
    for segment, release in parsed["release"].items():
        reloads = [cycle for seg, cycle in parsed["reload"] if seg == segment]
        if len(reloads) != 1 or not 0 < reloads[0] - release <= 8:
            reasons.append(f"segment {segment}: reload at {reloads}, release at {release}")
        samples = parsed["bb"].get(segment, [])
        if any(sample[3] for sample in samples[:12]):
            reasons.append(f"segment {segment}: bb_ok set within the first twelve samples")
    report.result("rx_adc_release_outcome", not reasons and len(parsed["release"]) == 4, "; ".join(reasons[:2]))


def check_dp_reset(report, name, parsed, problem, step):
    """After a dp reset alone the samples continue from the adc side's stream, the phase
    restarts at zero and the saturation counter is cleared."""
    if problem:
        report.result(name, False, problem)
        return
    # the adc side runs on through the dp reset, so its groups continue across the segment count
    groups = parsed["groups"].get(1, []) + parsed["groups"].get(2, [])
    frame_groups = np.array([g[0] for g in groups], dtype=np.int64)
    lanes = np.array([[(g[1] >> (12 - 4 * lane)) & 0xF for g in groups] for lane in range(4)], dtype=np.int64)
    aligned, valid = fe.align_groups(frame_groups, lanes)
    i, q, ok, saturated = fe.decimate(np.concatenate([[0], aligned]), np.concatenate([[False], valid]))
    before = parsed["bb"].get(1, [])
    after = parsed["bb"].get(2, [])
    reasons = []
    # the stretch before the reset is cut short by it, so only its delivered prefix is compared
    bb_i, bb_q, rotated = fe.rotate(i, q, fe.nco_phases(step, len(i)))
    for k, sample in enumerate(before[:len(i)]):
        if sample[1:] != (int(bb_i[k]), int(bb_q[k]), int(ok[k]), int(saturated[k] | rotated[k])):
            reasons.append(f"sample {k} before the reset differs from the model")
            break
    # the samples after the release continue the adc stream with the phase restarted at zero; the
    # last few come from the groups held after the input ends and are not modelled
    matched = None
    for start in range(len(i)):
        count = min(len(after), len(i) - start)
        if count < 300:
            break
        bb_i, bb_q, rotated = fe.rotate(i[start:start + count], q[start:start + count], fe.nco_phases(step, count))
        want = zip(bb_i, bb_q, ok[start:start + count], saturated[start:start + count] | rotated)
        if all(tuple(int(x) for x in w) == a[1:] for w, a in zip(want, after)):
            matched = start
            break
    if matched is None or not before:
        reasons.append(f"{len(before)} samples before the reset, {len(after)} after it match no consecutive "
                       f"model stretch with the phase restarted")
    for key in ("consecutive", "valid_in_reset"):
        if parsed["values"].get(key, -1) != 0:
            reasons.append(f"{key} {parsed['values'].get(key)}")
    counted = parsed["values"].get("count")
    expected = sum(a[4] for a in after)
    if counted != expected:
        reasons.append(f"saturation_count {counted} after the dp reset, {expected} saturated samples since")
    report.result(name, not reasons, "; ".join(reasons[:2]))


if __name__ == "__main__":
    main()
