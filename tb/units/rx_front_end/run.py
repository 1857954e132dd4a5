#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "common"))
import sim

sim.sys_path_model()
from xpic import front_end as model
from xpic import transmit_chain

HARNESS = ["tb_clock.sv", "adc_lane_driver.sv"]
CHECKS = ["segment_1", "segment_2", "after_dp_reset", "first_sample_not_ok", "segment_inverted",
          "inverted_spectrum", "saturation_count", "saturation_after_dp_reset", "reload_request", "no_unknown_output"]
STEP = 0x012345
INVERTED_FROM = 12000
WORDS = 20000


def adc_words(rng, count):
    """IF words: band-limited noise at about -15 dBFS rms around 28 MHz, a full-scale burst
    that saturates the second half-band, and frame errors of one, two and three words."""
    noise = rng.standard_normal(count + 64)
    kernel = np.hanning(33) * np.cos(2 * np.pi * 0.25 * np.arange(-16, 17))
    signal = np.convolve(noise, kernel / np.sqrt(np.sum(kernel ** 2)), mode="same")[:count]
    signal = 0.18 * signal + 0.05 * np.cos(2 * np.pi * 29.2 / 112 * np.arange(count))
    burst = slice(3000, 3400)
    signal[burst] = np.sign(np.cos(2 * np.pi * 27.5 / 112 * np.arange(400))) * 1.2
    words = np.clip(np.round(signal * 32768), -32768, 32767).astype(np.int64) & 0xFFFF
    words[INVERTED_FROM:] = inverted_words(rng, count - INVERTED_FROM)
    errors = np.zeros(count, dtype=bool)
    for start, length in ((1800, 1), (2600, 2), (4400, 3), (9100, 1), (11000, 2)):
        errors[start:start + length] = True
    return words, errors


def upper_band(rng, count):
    """Complex noise at 28 Msps from +0.5 to +10 MHz only, about -13 dBFS rms."""
    frequency = np.fft.fftfreq(count, 1 / 28.0)
    band = (frequency > 0.5) & (frequency < 10.0)
    spectrum = np.where(band, rng.standard_normal(count) + 1j * rng.standard_normal(count), 0)
    x = np.fft.ifft(spectrum)
    return 0.22 * 32768 * x / np.sqrt(np.mean(np.abs(x) ** 2))


def inverted_words(rng, count):
    """IF words of a transmitter that inverts its spectrum, carrying the upper band only."""
    x = upper_band(rng, count // 4)
    words, _ = transmit_chain.dac_words(np.round(x.real).astype(np.int64), np.round(x.imag).astype(np.int64),
                                        spectral_invert=True)
    return words & 0xFFFF


def band_ratio_db(samples):
    """Power from +0.5 to +10 MHz over power from -10 to -0.5 MHz, Hann window over 512 samples."""
    x = np.array([complex(sample[0], sample[1]) for sample in samples[:512]])
    power = np.abs(np.fft.fft(x * np.hanning(len(x)))) ** 2
    frequency = np.fft.fftfreq(len(x), 1 / 28.0)
    upper = power[(frequency > 0.5) & (frequency < 10.0)].sum()
    lower = power[(frequency < -0.5) & (frequency > -10.0)].sum()
    return 10 * np.log10(upper / lower)


def read_log(path):
    events = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        events.append((fields[0], [int(value) for value in fields[1:]]))
    return events


def expected_segment(frame_bits, lane_bits, start_bit, groups, zeros=0, spectral_invert=False):
    """Samples before rotation for groups that start at lane bit start_bit, after a number
    of zero groups that the capture cells give while they come out of reset."""
    stop = min(start_bit + 4 * groups, len(frame_bits) // 4 * 4)
    frame_groups = np.concatenate([np.zeros(zeros, dtype=np.int64), model.bits_to_groups(frame_bits[start_bit:stop])])
    lane_groups = np.stack([np.concatenate([np.zeros(zeros, dtype=np.int64),
                                            model.bits_to_groups(lane_bits[lane, start_bit:stop])])
                            for lane in range(4)])
    words, valid = model.align_groups(frame_groups, lane_groups)
    words = np.concatenate([[0], words])
    valid = np.concatenate([[False], valid])
    return model.decimate(words, valid, spectral_invert)


def rotated(unrotated, first, steps):
    i, q, ok, saturated = unrotated
    count = len(steps)
    phases = model.nco_phases(np.asarray(steps, dtype=np.int64), count)
    bb_i, bb_q, flag = model.rotate(i[first:first + count], q[first:first + count], phases)
    return bb_i, bb_q, ok[first:first + count], saturated[first:first + count] | flag


def match(samples, unrotated, first):
    if not samples:
        return False, 0
    steps = [sample[3] for sample in samples]
    if first + len(samples) > len(unrotated[0]):
        return False, 0
    bb_i, bb_q, ok, saturated = rotated(unrotated, first, steps)
    got = np.array([sample[:3] for sample in samples])
    same = (got[:, 0] == bb_i) & (got[:, 1] == bb_q) & (got[:, 2] == ok.astype(int))
    return bool(np.all(same)), int(np.sum(saturated))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--flip", type=int, default=-1, help="flip bit 0 of this sample's model value")
    args = parser.parse_args()

    report = sim.Report()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    here = Path(__file__).resolve().parent

    rng = np.random.default_rng(21)
    words, errors = adc_words(rng, WORDS)
    with open(build / "adc_words.hex", "w") as handle:
        for word, error in zip(words, errors):
            handle.write(f"{int(word) | (int(error) << 16):05x}\n")
    frame_bits, lane_bits = model.words_to_lanes(words, 0, errors)

    try:
        sources = sim.ecp5_models() + sim.rtl_files("rx_front_end")
        sources += [sim.COMMON / name for name in HARNESS] + [here / "rx_front_end_tb.sv"]
        image = sim.build_verilator("rx_front_end_tb", sources, build / "verilator",
                                    includes=[sim.ROOT / "rtl" / "common"])
        results, _ = sim.simulate(image, build / "verilator", [f"adc_file={build / 'adc_words.hex'}",
                                                               f"log={build / 'log.txt'}", f"nco_step={STEP:06x}"],
                                  timeout=900)
        events = read_log(build / "log.txt")
    except (sim.SimError, OSError) as error:
        for check in CHECKS:
            report.fail(check, error)
        report.exit()

    # split the samples at the resets
    segments = []
    current = None
    end = None
    sat_before_dp = None
    reload_after = []
    for kind, values in events:
        if kind == "adc_release":
            current = dict(bit=4 * (values[0] - 1) + values[1], samples=[], kind="adc", invert=values[2])
            segments.append(current)
        elif kind == "dp_release":
            current = dict(samples=[], kind="dp", parent=segments[-1])
            segments.append(current)
        elif kind in ("adc_reset", "dp_reset"):
            if kind == "dp_reset":
                sat_before_dp = values[0]
            current = None
        elif kind == "reload":
            reload_after.append(segments[-1]["kind"] if segments else "start")
        elif kind == "sample" and current is not None:
            current["samples"].append(tuple(values))
        elif kind == "end":
            end = values
    if args.flip >= 0 and segments and len(segments[0]["samples"]) > args.flip:
        sample = list(segments[0]["samples"][args.flip])
        sample[0] ^= 1
        segments[0]["samples"][args.flip] = tuple(sample)

    # Find the lane bit at which the first group after each adc release starts. It lies a
    # few bits before the bit in flight at the first adc edge, because of the capture latency.
    saturated_total = 0
    names = iter(["segment_1", "segment_2"])
    sat_inverted = None
    for segment in segments:
        if segment["kind"] != "adc":
            continue
        invert = bool(segment["invert"])
        name = "segment_inverted" if invert else next(names, "segment_extra")
        count = len(segment["samples"])
        found = None
        for zeros in range(4):
            for start in range(max(0, segment["bit"] - 64), segment["bit"] + 16):
                unrotated = expected_segment(frame_bits, lane_bits, start, 4 * 60, zeros, invert)
                ok, saturated = match(segment["samples"][:40], unrotated, 0)
                if ok:
                    found = start
                    break
            if found is not None:
                break
        if found is None:
            report.fail(name, f"no lane bit near {segment['bit']} gives the first 40 of {count} samples")
            continue
        unrotated = expected_segment(frame_bits, lane_bits, found, 4 * (count + 3000), zeros, invert)
        segment["unrotated"] = unrotated
        ok, saturated = match(segment["samples"], unrotated, 0)
        if invert:
            sat_inverted = saturated
            plain, _ = match(segment["samples"], expected_segment(frame_bits, lane_bits, found, 4 * (count + 3000),
                                                                  zeros), 0)
            inside = found >= 4 * (INVERTED_FROM + model.SECOND_REACH)
            report.result(name, ok and not plain and inside and count > 500,
                          f"{count} samples bit exact with the inverting model from lane bit {found}, "
                          f"the model without inversion {'also matches' if plain else 'differs'}"
                          + ("" if inside else f", but the segment starts before word {INVERTED_FROM}") if ok else
                          f"{count} samples, first 40 match from lane bit {found}, later ones differ")
            ratio = band_ratio_db(segment["samples"]) if count >= 512 else None
            report.result("inverted_spectrum", ratio is not None and ratio > 20.0,
                          f"upper band {ratio:.1f} dB above the lower band, the band that was sent" if ratio is not None
                          else f"{count} samples, 512 needed")
            continue
        saturated_total += saturated
        report.result(name, ok and count > 100,
                      f"{count} samples bit exact from lane bit {found} after {zeros} zero groups, {saturated} saturated" if ok
                      else f"{count} samples, first 40 match from lane bit {found}, later ones differ")
        if name == "segment_2":
            report.result("first_sample_not_ok", all(sample[2] == 0 for sample in segment["samples"][:12]),
                          "the first 12 samples after the release are not ok")

    for check in ("segment_inverted", "inverted_spectrum"):
        if check not in report.names:
            report.fail(check, "no segment with spectral_invert high was compared")

    # after the dp reset the adc side runs on, so the samples continue at an unknown index
    after = [segment for segment in segments if segment["kind"] == "dp"]
    if after and "unrotated" in after[0]["parent"]:
        parent = after[0]["parent"]
        samples = after[0]["samples"]
        found = None
        base = len(parent["samples"])
        for first in range(base, base + 400):
            ok, saturated = match(samples[:20], parent["unrotated"], first)
            if ok:
                found = first
                break
        if found is None:
            report.fail("after_dp_reset", f"the {len(samples)} samples after the dp reset match no model index")
            sat_after = None
        else:
            ok, sat_after = match(samples, parent["unrotated"], found)
            bad = next(n for n in range(len(samples) + 1) if n == len(samples) or not match(samples[:n + 1], parent["unrotated"], found)[0])
            report.result("after_dp_reset", ok, f"{len(samples)} samples bit exact from model sample {found}, "
                          "phase restarted at zero" if ok else f"{len(samples)} samples from model sample {found}, "
                          f"first difference at sample {bad}: {samples[bad] if bad < len(samples) else None}")
    else:
        report.fail("after_dp_reset", "no samples after the dp reset")
        sat_after = None

    if end is None:
        for check in ("saturation_count", "saturation_after_dp_reset", "reload_request", "no_unknown_output"):
            report.fail(check, "log has no end line")
        report.exit()
    report.result("saturation_count", sat_before_dp == saturated_total and saturated_total > 0,
                  f"counter {sat_before_dp} before the dp reset, model {saturated_total}")
    since_dp = None if sat_after is None or sat_inverted is None else sat_after + sat_inverted
    report.result("saturation_after_dp_reset", since_dp is not None and end[0] == since_dp,
                  f"counter {end[0]} at the end, model {since_dp} since the dp reset")
    # a pulse after the dp release is allowed, the chapter does not say either way
    report.result("reload_request", reload_after.count("adc") == 3,
                  f"pulses after each release: {', '.join(reload_after)}")
    report.result("no_unknown_output", end[2] == 0, f"{end[2]} dp cycles with an unknown output")
    report.exit()


if __name__ == "__main__":
    main()
