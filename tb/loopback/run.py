#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
TWO_END = HERE.parent / "two_end"
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
sys.path.insert(0, str(HERE.parents[1] / "model"))
sys.path.insert(0, str(HERE))
import sim  # noqa: E402
import loopback_logs as logs  # noqa: E402
import planted  # noqa: E402
from xpic import waveform as wf  # noqa: E402

BENCH = [TWO_END / "channel_pkg.sv", TWO_END / "channel_adc.sv", TWO_END / "channel_dac.sv",
         TWO_END / "record_probe.sv", TWO_END / "tx_probe.sv", HERE / "byte_probe.sv", HERE / "soft_sink.sv",
         HERE / "companion.sv", TWO_END / "channel.cpp"]
TOPS = {"loopback_tb": [HERE / "loopback_tb.sv"], "link_tb": [HERE / "modem_side.sv", HERE / "link_tb.sv"]}
HARNESS = ["tb_clock.sv", "spi_host.sv"]

SYMBOL_NS = wf.SYMBOL_PERIOD * 1e9
WALL_LIMIT_S = 3600

# DAC words in units of the model's unitary baseband (tb/two_end/channel_params.py)
DAC_TO_MODEL = 128.0 / (32768.0 * np.sqrt(wf.FFT_SIZE))
ADC_RMS = 0.25
PROPAGATION_PS = 5.0e6

# phase walks are drawn at 28 Msps, four DAC words a sample, for 75 ms
WALK_LENGTH = 1 << 21

# soft symbols that the checks measure after a loss, and the counting window of the blanking cases with the
# time its last blocks need to reach the soft-symbol bus
SURVIVOR_NS = 1_000_000
COUNT_FROM_NS = 2_500_000
COUNT_FOR_NS = 1_000_000
ARRIVAL_NS = 600_000

# pairs in a row that must be right before the 4-QAM stretch of the loop cases is taken to start
SETTLED_PAIRS = 20

# SINR at which the LLR definition gives ideal 256-QAM points the confidence floor of the loop cases
CONFIDENCE_SINR_DB = 27.0

CHANNEL_QUIET = {"coupling_db": -20.0, "tx_offset_hz": (0.0, 0.0), "rx_offset_hz": (1200.0, -800.0),
                 "walk_rad": 0.0, "snr_db": None}

CASES = {
    "survivor_early_loss_b": {
        "quick": True, "checks": ["loopback_running", "survivor_early_loss", "record_spacing"],
        "channel": CHANNEL_QUIET,
        "plan": {"stop_pol": 1, "stop_us": 1250, "run_us": 1500, "limit_us": 8000}},
    "survivor_early_loss_a": {
        "quick": True, "checks": ["loopback_running", "survivor_early_loss", "record_spacing"],
        "channel": CHANNEL_QUIET,
        "plan": {"stop_pol": 0, "stop_us": 1250, "run_us": 1500, "limit_us": 8000}},
    "survivor_filler": {
        "quick": True, "checks": ["loopback_running", "survivor_filler"],
        "channel": dict(CHANNEL_QUIET, coupling_db=None),
        "plan": {"stop_pol": 0, "stop_us": 6950, "run_us": 1500, "limit_us": 16000}},
    "blanking_companion": {
        "quick": False, "checks": ["loopback_running", "blanking_follows"], "top": "link_tb",
        "channel": CHANNEL_QUIET,
        "plan": {"stop_us": 6000, "run_us": 4500, "mark_a_us": 2500, "mark_b_us": 3500, "limit_us": 20000}},
    "blanking_ignored": {
        "quick": False, "checks": ["loopback_running", "blanking_ignored"], "top": "link_tb",
        "channel": CHANNEL_QUIET,
        "plan": {"stop_us": 6000, "run_us": 4500, "mark_a_us": 2500, "mark_b_us": 3500, "follow": 0,
                 "limit_us": 20000}},
    "loop_step": {
        "quick": False, "checks": ["loopback_running", "loop_4qam", "loop_switch", "loop_256_confidence"],
        "channel": {"coupling_db": -21.0, "tx_offset_hz": (7250.0, -7250.0), "rx_offset_hz": (0.0, 0.0),
                    "walk_rad": 1e-4, "snr_db": None},
        "plan": {"request": "88", "run_us": 0, "wanted_orders": "8888", "order_limit_us": 30000,
                 "after_order_us": 2000, "limit_us": 40000}},
    "loop_step_seed2": {
        "quick": False, "checks": ["loopback_running", "loop_4qam", "loop_switch", "loop_256_confidence"],
        "channel": {"coupling_db": -21.0, "tx_offset_hz": (7250.0, -7250.0), "rx_offset_hz": (0.0, 0.0),
                    "walk_rad": 1e-4, "snr_db": None, "seed": 2},
        "plan": {"request": "88", "run_us": 0, "wanted_orders": "8888", "order_limit_us": 30000,
                 "after_order_us": 2000, "limit_us": 40000}},
    "loop_step_seed3": {
        "quick": False, "checks": ["loopback_running", "loop_4qam", "loop_switch", "loop_256_confidence"],
        "channel": {"coupling_db": -21.0, "tx_offset_hz": (7250.0, -7250.0), "rx_offset_hz": (0.0, 0.0),
                    "walk_rad": 1e-4, "snr_db": None, "seed": 3},
        "plan": {"request": "88", "run_us": 0, "wanted_orders": "8888", "order_limit_us": 30000,
                 "after_order_us": 2000, "limit_us": 40000}},
    "loop_step_17k": {
        "quick": False, "checks": ["loopback_running", "loop_4qam", "loop_switch", "loop_256_confidence"],
        "channel": {"coupling_db": -21.0, "tx_offset_hz": (8500.0, -8500.0), "rx_offset_hz": (0.0, 0.0),
                    "walk_rad": 1e-4, "snr_db": None},
        "plan": {"request": "88", "run_us": 0, "wanted_orders": "8888", "order_limit_us": 30000,
                 "after_order_us": 2000, "limit_us": 40000}},
}


def write_channel(folder, channel, seed):
    """One flat 2x2 path per receiver and transmitter, direction 0 heard by both ADCs. Direction 1 is the same and
    unused, because the channel model wants both."""
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(seed)
    coupling = 0.0 if channel["coupling_db"] is None else 10 ** (channel["coupling_db"] / 20)
    cross = [coupling * np.exp(1j * angle) for angle in (0.7, -1.9)]
    noise = 0.0 if channel["snr_db"] is None else ADC_RMS * 10 ** (-channel["snr_db"] / 20)
    walk = []
    if channel["walk_rad"]:
        for which in range(4):
            steps = rng.normal(0.0, channel["walk_rad"] * 2.0, WALK_LENGTH)
            path = folder / f"walk_{which}.f32"
            np.cumsum(steps).astype(np.float32).tofile(path)
            walk.append(f"phase {{direction}} {which} {WALK_LENGTH} {path}")
    lines = []
    for direction in range(2):
        for r in range(2):
            for t in range(2):
                gain = 1.0 if r == t else cross[r]
                lines.append(f"path {direction} {r} {t} 0.0 {gain.real:.12e} {gain.imag:.12e}")
                for delay in (1.0, 2.0, 3.0):
                    lines.append(f"path {direction} {r} {t} {delay} 0.0 0.0")
        lines.append(f"tx_offset_hz {direction} {channel['tx_offset_hz'][0]:.3f} {channel['tx_offset_hz'][1]:.3f}")
        lines.append(f"rx_offset_hz {direction} {channel['rx_offset_hz'][0]:.3f} {channel['rx_offset_hz'][1]:.3f}")
        lines.append(f"propagation_ps {direction} {PROPAGATION_PS:.3f}")
        lines.append(f"noise_rms {direction} {noise:.12e}")
        lines.append(f"adc_rms {direction} {ADC_RMS:.12e}")
        lines.append(f"scale {direction} {DAC_TO_MODEL:.12e}")
        lines.append(f"seed {direction} {seed * 7919 + direction}")
        if direction == 0:
            lines += [line.format(direction=direction) for line in walk]
        lines.append(f"ready {direction}")
    (folder / "channel.txt").write_text("\n".join(lines) + "\n")
    (folder / "channel.json").write_text(json.dumps(dict(channel, seed=seed), indent=1) + "\n")
    return folder / "channel.txt"


def sources(top):
    files = sim.ecp5_models() + sim.rtl_files(*sim.rtl_units())
    return files + [sim.COMMON / name for name in HARNESS] + BENCH + TOPS[top]


def build_image(folder, threads, top):
    sim.need_tool("verilator")
    files = sources(top)
    digest = hashlib.sha256()
    for path in files:
        digest.update(Path(path).read_bytes())
    digest.update(str(threads).encode())
    image = folder / "obj" / top
    stamp = folder / "sources.sha256"
    if image.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return image
    folder.mkdir(parents=True, exist_ok=True)
    argv = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", top, "-Wno-fatal",
            "-Wno-ZERODLY", "-Wno-WIDTH", "-Wno-TIMESCALEMOD", "-CFLAGS", "-O2", "-Mdir", folder / "obj",
            "-o", top, f"-I{sim.ROOT / 'rtl' / 'common'}", f"-I{TWO_END}"]
    if threads > 1:
        argv += ["--threads", str(threads)]
    argv += files
    if sim.command(argv, folder, folder / "verilator_build.log", 1800) != 0:
        raise sim.SimError(f"verilator build failed: {sim.log_tail(folder / 'verilator_build.log')}")
    stamp.write_text(digest.hexdigest())
    return image


def start(image, folder, params, plan):
    (folder / "logs").mkdir(parents=True, exist_ok=True)
    for path in (folder / "logs").iterdir():
        path.unlink()
    argv = [str(image), f"+params={params}", f"+logs={folder / 'logs'}"]
    argv += [f"+{key}={value}" for key, value in plan.items()]
    handle = open(folder / "sim.log", "w")
    handle.write("$ " + " ".join(argv) + "\n")
    handle.flush()
    return subprocess.Popen(argv, cwd=folder, stdout=handle, stderr=subprocess.STDOUT), handle, time.time()


def finish(running, folder):
    process, handle, began = running
    try:
        code = process.wait(timeout=WALL_LIMIT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        return f"simulation stopped after {WALL_LIMIT_S} s"
    finally:
        handle.close()
    if code != 0:
        return f"simulation exit code {code}: {sim.log_tail(folder / 'sim.log')}"
    return time.time() - began


def describe(found):
    return "none" if found is None else f"{found['wrong']} wrong and {found['zeros']} zero LLRs"


# checks, each given the run and a report

def check_running(report, run, results):
    log = run.log
    channel = log["channel"]
    dac = log["dac"]
    sink = log["sink"]
    if channel is None or dac is None or sink is None:
        report.fail("loopback_running", "the run has no CHANNEL, DAC or SINK line")
        return
    words, samples_a, samples_b, clipped_a, clipped_b, short, _, _ = channel
    problems = run.soft_problems + run.sent_problems
    ok = (log["done"] is not None and words > 0 and short == 0 and clipped_a + clipped_b == 0 and dac[2] <= 2
          and dac[3] == 0 and sink[1] == 0 and bool(run.pairs) and not problems)
    report.result("loopback_running", ok,
                  f"{'finished' if log['done'] else 'did not finish'} at {(log['done'] or 0) / 1e6:.2f} ms; "
                  f"{words} DAC words, {short} reads ahead of them, {clipped_a + clipped_b} clipped ADC words; "
                  f"{dac[2]} DAC frame errors, {dac[3]} unknown lane bits; {sink[0]} soft words, {sink[1]} unknown; "
                  f"{len(run.pairs)} soft-symbol pairs, {len(run.sent)} transmitted symbols"
                  + (f"; {len(problems)} problems, first: {problems[0]}" if problems else ""))


def check_survivor_early(report, run, results):
    loss = run.loss()
    if loss is None:
        report.fail("survivor_early_loss", "the run has no ADC stop with a single-polarization symbol after it")
        return
    survivor, first = loss["survivor"], loss["first"]
    until = run.pairs[first]["t"] + SURVIVOR_NS
    taken = [pair for pair in run.pairs[first:] if pair["t"] <= until]
    found = [run.match(pair[survivor]) for pair in taken]
    bad = [(pair, entry) for pair, entry in zip(taken, found) if entry is None or not entry["right"]]
    covered = run.pairs[-1]["t"] >= until and run.restart_ns() is None
    results["survivor_early_loss"] = {"symbols": len(taken), "bad": len(bad),
                                      "wrong": sum(entry["wrong"] for _, entry in bad if entry),
                                      "zeros": sum(entry["zeros"] for _, entry in bad if entry)}
    first_bad = bad[0] if bad else None
    report.result(
        "survivor_early_loss", covered and taken and not bad,
        f"ADC {'AB'[1 - survivor]} stopped at {loss['stop'] / 1e6:.3f} ms, {(loss['stop'] - run.mode_ns()) / 1e6:.2f} ms "
        f"after mode_2x2; first single-polarization pair at {run.pairs[first]['t'] / 1e6:.3f} ms; {len(taken)} "
        f"survivor symbols of stream {'AB'[survivor]} in the next {SURVIVOR_NS / 1e6:.1f} ms"
        f"{'' if covered else ' (the run does not cover it)'}, {len(bad)} not right"
        + (f" ({results['survivor_early_loss']['wrong']} wrong and {results['survivor_early_loss']['zeros']} zero "
           f"LLRs in all, the first at {first_bad[0]['t'] / 1e6:.3f} ms with {describe(first_bad[1])})"
           if first_bad else ""))


def check_record_spacing(report, run, results):
    loss = run.loss()
    if loss is None or loss["first"] == 0:
        report.fail("record_spacing", "the run has no 2x2 symbol followed by a single-polarization one")
        return
    survivor, lost, first = loss["survivor"], 1 - loss["survivor"], loss["first"]
    last = run.pairs[first - 1]
    own = [run.match(last[t]) for t in range(2)]
    last_ok = all(entry is not None and entry["right"] for entry in own) and own[0]["count"] == own[1]["count"] \
        and not last[0]["erased"] and not last[1]["erased"]
    until = run.pairs[first]["t"] + SURVIVOR_NS
    after = [pair for pair in run.pairs[first:] if pair["t"] <= until]
    not_erased = [pair for pair in after if not pair[lost]["erased"] or np.any(pair[lost]["words"] & 0x3fffffff)]
    span = run.pairs[max(0, first - 5):first + len(after)]
    counts = [run.match(pair[survivor]) for pair in span]
    lost_symbols, repeated, unknown = run.sequence(survivor, counts)
    ok = last_ok and not not_erased and not lost_symbols and not repeated and not unknown and after
    results["record_spacing"] = {"lost": lost_symbols, "repeated": repeated, "unknown": unknown,
                                 "lost_stream_not_erased": len(not_erased)}
    report.result(
        "record_spacing", ok,
        f"last 2x2 pair at {last['t'] / 1e6:.3f} ms: A {describe(own[0])} and B {describe(own[1])}, sent counts "
        f"{[entry['count'] if entry else None for entry in own]}, erased bits {last[0]['erased']} {last[1]['erased']}; "
        f"{len(not_erased)} of the next {len(after)} stream-{'AB'[lost]} symbols without the erased bit or with a "
        f"nonzero LLR; survivor {'AB'[survivor]} over {len(span)} pairs from five before the loss: {lost_symbols} "
        f"sent symbols lost, {repeated} repeated, {unknown} not recognized")


def check_survivor_filler(report, run, results):
    loss = run.loss()
    if loss is None:
        report.fail("survivor_filler", "the run has no ADC stop with a single-polarization symbol after it")
        return
    survivor, first = loss["survivor"], loss["first"]
    until = run.pairs[first]["t"] + SURVIVOR_NS
    span = [pair for pair in run.pairs[first:] if pair["t"] <= until]
    found = [run.match(pair[survivor]) for pair in span]
    wrong = sum(1 for entry in found if entry is None or not entry["right"])
    lost_symbols, repeated, unknown = run.sequence(survivor, found)
    covered = run.pairs[-1]["t"] >= until
    right_at = run.right_from()
    results["survivor_filler"] = {"symbols": len(span), "lost": lost_symbols, "repeated": repeated,
                                  "not_right": wrong, "right_from_ms": None if right_at is None else right_at / 1e6}
    report.result(
        "survivor_filler", covered and span and not wrong and not lost_symbols and not repeated and not unknown,
        f"soft symbols right from {'never' if right_at is None else f'{right_at / 1e6:.3f} ms'}; ADC "
        f"{'AB'[1 - survivor]} stopped at {loss['stop'] / 1e6:.3f} ms; {len(span)} survivor symbols of stream "
        f"{'AB'[survivor]} in {SURVIVOR_NS / 1e6:.1f} ms{'' if covered else ' (the run does not cover it)'}: "
        f"{lost_symbols} sent data symbols missing, {repeated} repeated, {unknown} not recognized, {wrong} not right")


def blanking_counts(run, loss):
    """Blocks of each polarization offered in the counting window, and whether each reached stream A."""
    begin = loss["stop"] + COUNT_FROM_NS
    end = begin + COUNT_FOR_NS
    offered = [block for block in run.offered if begin <= block["t"] < end]
    reached = {}
    foreign = []
    unknown = 0
    for pair in run.pairs:
        if pair["t"] <= loss["stop"]:
            continue
        entry = run.match_offered(pair[0])
        if entry is None or not entry["right"]:
            unknown += 1
        elif entry["block"]["pol"] != 0:
            foreign.append(entry["block"])
        else:
            reached[entry["block"]["index"]] = reached.get(entry["block"]["index"], 0) + 1
    a_blocks = [block for block in offered if block["pol"] == 0]
    missing = [block for block in a_blocks if block["index"] not in reached]
    twice = sum(1 for count in reached.values() if count > 1)
    blanked = run.blanked_b(begin, end)
    return {"covered": bool(run.pairs) and run.pairs[-1]["t"] >= end + ARRIVAL_NS,
            "offered_a": len(a_blocks), "offered_b": sum(1 for block in offered if block["pol"] == 1),
            "bytes_a": sum(len(block["data"]) for block in a_blocks),
            "bytes_b": sum(len(block["data"]) for block in offered if block["pol"] == 1),
            "missing": len(missing), "foreign": len(foreign), "twice": twice, "unknown": unknown,
            "blanked": blanked}


def check_blanking_follows(report, run, results):
    loss = run.loss()
    if loss is None or loss["survivor"] != 0:
        report.fail("blanking_follows", "the run has no stop of ADC B")
        return
    counts = blanking_counts(run, loss)
    begin = loss["stop"] + COUNT_FROM_NS
    shown = run.register_blank_b(begin, begin + COUNT_FOR_NS)
    results["blanking_follows"] = dict(counts, register_shows_blanking=shown)
    ok = counts["covered"] and counts["blanked"] and shown and counts["offered_a"] > 0 and not counts["missing"] and \
        not counts["foreign"] and not counts["twice"] and not counts["unknown"]
    report.result(
        "blanking_follows", ok,
        f"from {begin / 1e6:.3f} ms over {COUNT_FOR_NS / 1e6:.1f} ms{'' if counts['covered'] else ' (the run ends too soon)'}: "
        f"B {'blanked' if counts['blanked'] else 'not blanked'}"
        f" by the transmitter, ORDER_IN_FORCE tx_blank_b {'1 at every poll' if shown else 'not 1 at every poll'}; "
        f"{counts['bytes_a']} bytes offered for A in {counts['offered_a']} blocks and {counts['bytes_b']} for B in "
        f"{counts['offered_b']}; {counts['missing']} A blocks never reached A; after the stop stream A carried "
        f"{counts['foreign']} B blocks, {counts['twice']} A blocks twice and {counts['unknown']} symbols that match no "
        f"offered block")


def check_blanking_ignored(report, run, results):
    loss = run.loss()
    if loss is None or loss["survivor"] != 0:
        report.fail("blanking_ignored", "the run has no stop of ADC B")
        return
    counts = blanking_counts(run, loss)
    marks = run.log["framing"]
    if len(marks) != 2:
        report.fail("blanking_ignored", f"{len(marks)} COUNTER 10 reads in the window, two expected")
        return
    (t0, v0), (t1, v1) = marks
    dropped = [byte for byte in run.offered_bytes if t0 <= byte[0] < t1 and byte[1] == 1]
    near = [byte for byte in run.offered_bytes if byte[1] == 1 and (abs(byte[0] - t0) < 5000 or abs(byte[0] - t1) < 5000)]
    counted = v1 - v0
    ok_count = abs(counted - len(dropped)) <= len(near) and counted > 0
    results["blanking_ignored"] = dict(counts, counted=counted, b_bytes_between_reads=len(dropped))
    ok = counts["covered"] and counts["blanked"] and counts["offered_a"] > 0 and not counts["missing"] and \
        not counts["foreign"] and not counts["twice"] and not counts["unknown"] and ok_count
    report.result(
        "blanking_ignored", ok,
        f"B {'blanked' if counts['blanked'] else 'not blanked'} by the transmitter in the window"
        f"{'' if counts['covered'] else ' (the run ends too soon)'}; companion offering "
        f"A and B blocks: {counts['bytes_a']} bytes for A and {counts['bytes_b']} for B; {counts['missing']} A blocks "
        f"never reached A; stream A carried {counts['foreign']} B blocks and {counts['unknown']} symbols that match no "
        f"offered block; COUNTER 10 rose by {counted} between {t0 / 1e6:.3f} and {t1 / 1e6:.3f} ms while {len(dropped)} "
        f"B bytes were offered (within {len(near)})")


def loop_stretch(run):
    """Pairs from the first of SETTLED_PAIRS right pairs in a row to the last pair before 256-QAM."""
    mode = run.mode_ns()
    found = [(pair, [run.match(pair[t]) for t in range(2)]) for pair in run.pairs if pair["t"] > (mode or 0)]
    right = [all(entry is not None and entry["right"] for entry in entries) for _, entries in found]
    begin = next((index for index in range(len(right) - SETTLED_PAIRS + 1) if all(right[index:index + SETTLED_PAIRS])),
                 None)
    return found, begin


def check_loop_4qam(report, run, results):
    step = run.first_shift_ns()
    found, begin = loop_stretch(run)
    if step is None or begin is None:
        report.fail("loop_4qam", f"{'no transmit shift was applied' if step is None else 'never 20 right pairs in a row'}")
        return
    settled = found[begin][0]["t"]
    stretch = [(pair, entries) for pair, entries in found[begin:] if pair[0]["order"] == 2 and pair[1]["order"] == 2]
    bad = [(pair, entries) for pair, entries in stretch if not all(e is not None and e["right"] for e in entries)]
    steps = run.shift_loads()
    results["loop_4qam"] = {"settled_ms": settled / 1e6, "first_step_ms": step / 1e6, "symbols": 2 * len(stretch),
                            "bad_pairs": len(bad), "steps": steps}
    report.result(
        "loop_4qam", settled < step and stretch and not bad,
        f"4-QAM right from {settled / 1e6:.3f} ms, first transmit shift at {step / 1e6:.3f} ms, {len(steps)} shift "
        f"loads up to {steps[-1][0] / 1e6 if steps else 0:.2f} ms; {len(stretch)} 4-QAM pairs from then, {len(bad)} "
        f"with a symbol not right"
        + (f", the first at {bad[0][0]['t'] / 1e6:.3f} ms (A {describe(bad[0][1][0])}, B {describe(bad[0][1][1])})"
           if bad else ""))


def check_loop_switch(report, run, results):
    reached = run.event("orders_reached")
    at_256 = [pair for pair in run.pairs if pair[0]["order"] == 8 and pair[1]["order"] == 8]
    ok = reached is not None and reached["args"][0] == "1" and bool(at_256)
    results["loop_switch"] = {"reached_ms": reached["t"] / 1e6 if reached else None, "pairs_256": len(at_256)}
    report.result("loop_switch", ok,
                  f"ORDER_IN_FORCE {'never read' if reached is None else reached['args'][1]} "
                  f"{'' if reached is None else f'at {reached['t'] / 1e6:.3f} ms'}; {len(at_256)} soft-symbol pairs "
                  f"at 256-QAM")


def confidence_floor():
    """Mean |LLR| that the LLR definition gives ideal 256-QAM and 4-QAM points at CONFIDENCE_SINR_DB, with
    eq_scale = 4 a g / N0 and g = 1/8."""
    noise = 10 ** (-CONFIDENCE_SINR_DB / 10)
    means = {}
    for order in (2, 8):
        bits = order // 2
        a = np.sqrt(3 / (2 * (4 ** bits - 1)))
        levels = a * np.arange(-(2 ** bits - 1), 2 ** bits, 2)
        scale = 4 * a * 0.125 / noise
        metric = levels.copy()
        total = []
        for k in range(bits):
            if k:
                metric = np.abs(metric) - a * 2 ** (bits - k)
            total.append(np.minimum(np.floor(np.abs(scale * metric) + 0.5), 3))
        means[order] = float(np.mean(total))
    return means[8] / means[2]


def check_loop_confidence(report, run, results):
    # the 4-QAM level is taken before the first shift, where the link is clean
    found, begin = loop_stretch(run)
    step = run.first_shift_ns()
    four = [pair[t] for pair, _ in found[begin or 0:] for t in range(2)
            if pair[t]["order"] == 2 and step is not None and pair["t"] < step]
    at_256 = [pair[t] for pair in run.pairs for t in range(2) if pair[t]["order"] == 8]
    if not at_256 or not four:
        report.fail("loop_256_confidence", f"{len(at_256)} stream symbols at 256-QAM and {len(four)} at 4-QAM")
        return
    level_4 = float(np.mean([np.mean(np.abs(logs.llrs(symbol))) for symbol in four]))
    found = [run.match(symbol) for symbol in at_256]
    magnitudes = np.array([np.abs(logs.llrs(symbol)) for symbol in at_256])
    zero_bits = np.count_nonzero(magnitudes == 0, axis=(0, 1))
    wrong = sum(entry["wrong"] if entry else 1 for entry in found)
    unknown = sum(1 for entry in found if entry is None)
    level_256 = float(np.mean(magnitudes))
    floor = confidence_floor()
    ok = not zero_bits.any() and wrong == 0 and level_256 >= floor * level_4
    results["loop_256_confidence"] = {"symbols": len(at_256), "zero_llrs_by_bit": zero_bits.tolist(),
                                      "wrong": wrong, "mean_llr_256": level_256, "mean_llr_4": level_4,
                                      "floor": floor}
    report.result(
        "loop_256_confidence", ok,
        f"{len(at_256)} stream symbols at 256-QAM: zero LLRs by label bit {zero_bits.tolist()}, {wrong} of the wrong "
        f"sign, {unknown} not recognized; mean |LLR| {level_256:.2f} against {level_4:.2f} at 4-QAM, at least "
        f"{floor:.3f} of it wanted")


STEPS = {"loopback_running": check_running, "survivor_early_loss": check_survivor_early,
         "record_spacing": check_record_spacing, "survivor_filler": check_survivor_filler,
         "blanking_follows": check_blanking_follows, "blanking_ignored": check_blanking_ignored,
         "loop_4qam": check_loop_4qam, "loop_switch": check_loop_switch, "loop_256_confidence": check_loop_confidence}


def evaluate(report, folder, case, seconds):
    results = {"case": case, "wall_seconds": round(seconds or 0)}
    checks = CASES[case]["checks"]
    try:
        run = logs.Run(folder)
    except (OSError, logs.LogError, ValueError, KeyError, IndexError) as error:
        for check in checks:
            report.fail(check, f"logs unreadable: {error}")
        return results
    results["simulated_ms"] = (run.log["done"] or run.log["timeout"] or 0) / 1e6
    for check in checks:
        try:
            STEPS[check](report, run, results)
        except (KeyError, ValueError, IndexError, TypeError, ZeroDivisionError, AttributeError) as error:
            report.fail(check, f"check crashed: {error!r}")
    return results


class Prefixed:
    def __init__(self, report, prefix):
        self.report = report
        self.prefix = prefix

    def result(self, name, ok, reason=""):
        return self.report.result(self.prefix + name, ok, reason)

    def fail(self, name, reason):
        return self.report.result(self.prefix + name, False, reason)


class Recorder(sim.Report):
    def __init__(self):
        super().__init__()
        self.lines = []

    def result(self, name, ok, reason=""):
        self.lines.append({"check": name, "passed": bool(ok), "detail": " ".join(str(reason).split())})
        return super().result(name, ok, reason)


def write_reports(build, report, summary):
    document = {"date": time.strftime("%Y-%m-%d %H:%M"), "cases": summary, "checks": report.lines,
                "failed": report.failed}
    (build / "report.json").write_text(json.dumps(document, indent=1, default=float) + "\n")
    text = [f"loopback run of {document['date']}, {report.failed} failed"]
    text += [f"{'PASS' if line['passed'] else 'FAIL'} {line['check']}: {line['detail']}" for line in report.lines]
    (build / "report.txt").write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(sim.ROOT / "build" / "loopback"))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--case", choices=sorted(CASES), action="append")
    parser.add_argument("--jobs", type=int, default=1, help="simulations run side by side")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--replay", action="store_true", help="evaluate the logs already in the build folder")
    args = parser.parse_args()

    report = Recorder()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    cases = args.case or [case for case in CASES if CASES[case]["quick"] or not args.quick]
    summary = {}

    if args.replay:
        for case in cases:
            folder = build / case
            summary[case] = evaluate(Prefixed(report, f"{case}/"), folder, case, 0)
            planted.run(Prefixed(report, f"{case}/"), folder, case, CASES[case]["checks"], evaluate)
        write_reports(build, report, summary)
        report.exit()

    began = time.time()
    images = {}
    for top in sorted({CASES[case].get("top", "loopback_tb") for case in cases}):
        try:
            images[top] = build_image(build / ("verilator" if top == "loopback_tb" else f"verilator_{top}"),
                                      args.threads, top)
        except (sim.SimError, OSError) as error:
            images[top] = error
    for case in [case for case in cases if isinstance(images[CASES[case].get("top", "loopback_tb")], Exception)]:
        for check in CASES[case]["checks"]:
            report.fail(f"{case}/{check}", images[CASES[case].get("top", "loopback_tb")])
        cases.remove(case)
    built = time.time() - began

    waiting = list(cases)
    running = {}
    while waiting or running:
        while waiting and len(running) < max(1, args.jobs):
            case = waiting.pop(0)
            folder = build / case
            params = write_channel(folder / "params", CASES[case]["channel"], CASES[case]["channel"].get("seed", args.seed))
            running[case] = start(images[CASES[case].get("top", "loopback_tb")], folder, params, CASES[case]["plan"])
        case = next(iter(running))
        for name, (process, _, _) in running.items():
            if process.poll() is not None:
                case = name
                break
        else:
            time.sleep(2)
            continue
        folder = build / case
        seconds = finish(running.pop(case), folder)
        prefixed = Prefixed(report, f"{case}/")
        if isinstance(seconds, str):
            for check in CASES[case]["checks"]:
                prefixed.fail(check, seconds)
            continue
        summary[case] = evaluate(prefixed, folder, case, seconds)
        summary[case]["build_seconds"] = round(built)
        planted.run(prefixed, folder, case, CASES[case]["checks"], evaluate)
        (folder / "results.json").write_text(json.dumps(summary[case], indent=1, default=float) + "\n")
    write_reports(build, report, summary)
    report.exit()


if __name__ == "__main__":
    main()
