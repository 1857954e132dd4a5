#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "tb" / "common"))
sys.path.insert(0, str(HERE.parents[1] / "model"))
sys.path.insert(0, str(HERE))
import sim  # noqa: E402
import channel_params  # noqa: E402
import dac_evm  # noqa: E402
import link_logs as ll  # noqa: E402
import planted  # noqa: E402
from xpic import waveform as wf  # noqa: E402

BENCH = ["channel_pkg.sv", "channel_adc.sv", "channel_dac.sv", "coded_source.sv", "record_probe.sv", "pass_probe.sv",
         "tx_probe.sv", "pair_probe.sv", "modem_end.sv", "two_end_tb.sv", "channel.cpp"]
HARNESS = ["tb_clock.sv", "spi_host.sv", "ss_sink.sv"]

REQUEST = 0xAA
WALL_LIMIT_S = 5400

# The quick case is sized to about four minutes of simulation. The full case is the make target, with the
# link case and the worst-offset case run side by side.
QUICK = {"run_us": 3000, "limit_us": 9000}
FULL = {"startup_us": 40000, "mer_us": 3000, "order_us": 12000, "stop_us": 3000, "rejoin_us": 40000,
        "limit_us": 160000, "dac_record_from_us": 16000, "dac_record_to_us": 16250}
WORST = {"startup_us": 20000, "mer_us": 0, "limit_us": 40000}
EQUAL = {"startup_us": 30000, "mer_us": 3000, "limit_us": 40000}

# Transmit pairs 20 kHz apart, inside the 24.3 kHz that the fine measurement of the estimator covers. The
# coarse search that would take the link chapter's 92 kHz is not built, so that case runs on its own. The
# equal_offsets case, run only when asked for, leaves the loop nothing to correct.
FINE_TX_OFFSET_HZ = ((10.0e3, -10.0e3), (-9.0e3, 11.0e3))
EQUAL_TX_OFFSET_HZ = ((10.0e3, 10.0e3), (-9.0e3, -9.0e3))

# pre-FEC bit error ratio, from the LLRs of the wrong sign, at which the link is taken as broken. An LLR of
# zero carries no decision and is counted apart
BER_LIMIT = 1e-2

# MER after pass 3 that 1024-QAM needs in this run, and 4-QAM before the loop has settled
MER_FLOOR_DB = {10: 30.0, 2: 12.0}

# transmit frequency loop residual (link chapter) and the loss window and rejoin limits
RESIDUAL_HZ = 1000.0
PLL_LOCK_MS = 15.0
REJOIN_LIMIT_MS = 100.0
LOSS_WINDOW_SYMBOLS = (18.4, 104.9)
REJOIN_MER_GAP_DB = 3.0

# A stream symbol of other bytes than those sent has half its decided LLRs of the wrong sign, and A's symbols
# sent before B's blanking reaches the far end, with B's data still on the air, have up to an eighth. A symbol
# with more than half its LLRs at zero cannot be told apart and counts as undecided.
SAME_BLOCK_LIMIT = 0.25

# transmit error allocation of the transmit chapter
TX_EVM_LIMIT_DB = -50.0

CHECKS_QUICK = ["channel_running", "transmit_words", "link_lock", "tx_loop_moves", "records_follow_transmit",
                "coded_bits", "mer_per_pass", "soft_headers"]
CHECKS_FULL = ["channel_running", "transmit_words", "transmit_evm", "link_lock", "link_up_1024", "tx_loop_settles",
               "records_follow_transmit", "coded_bits", "mer_per_pass", "soft_headers", "order_change",
               "b_stop_survivor", "b_stop_survivor_blocks", "b_stop_survivor_llrs", "b_stop_blanking", "b_stop_order_cap", "b_rejoin_time"]
CHECKS_WORST = ["link_lock", "tx_loop_settles", "link_up_1024"]
CHECKS_EQUAL = ["link_lock", "link_up_1024", "coded_bits", "mer_per_pass"]

# records measured from a pilot cycle after the receiving end first showed 2x2 mode, so that every bin
# has had its pilots
SETTLE_SYMBOLS = wf.PILOT_CYCLE


def chain_wired():
    top = (sim.ROOT / "rtl" / "top" / "xpic_modem_top.sv").read_text()
    return re.search(r"^\s*transmit_chain\s+\w+\s*\(", top, re.M) is not None and \
        re.search(r"^\s*tx_service\s+\w+\s*\(", top, re.M) is not None


def sources(wired):
    units = [unit for unit in sim.rtl_units() if wired or unit != "transmit_chain"]
    files = sim.ecp5_models() + sim.rtl_files(*units)
    files += [sim.COMMON / name for name in HARNESS] + [HERE / name for name in BENCH]
    return files


def build_image(folder, files, defines, threads):
    sim.need_tool("verilator")
    digest = hashlib.sha256()
    for path in files + [HERE / "tx_hooks.svh"]:
        if Path(path).is_file():
            digest.update(Path(path).read_bytes())
    digest.update(" ".join(defines + [str(threads)]).encode())
    image = folder / "obj" / "two_end_tb"
    stamp = folder / "sources.sha256"
    if image.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return image
    folder.mkdir(parents=True, exist_ok=True)
    argv = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", "two_end_tb", "-Wno-fatal",
            "-Wno-ZERODLY", "-Wno-WIDTH", "-Wno-TIMESCALEMOD", "-CFLAGS", "-O2", "-Mdir", folder / "obj",
            "-o", "two_end_tb", f"-I{sim.ROOT / 'rtl' / 'common'}", f"-I{HERE}"]
    argv += [f"+define+{define}" for define in defines]
    if threads > 1:
        argv += ["--threads", str(threads)]
    argv += files
    if sim.command(argv, folder, folder / "verilator_build.log", 1800) != 0:
        raise sim.SimError(f"verilator build failed: {sim.log_tail(folder / 'verilator_build.log')}")
    stamp.write_text(digest.hexdigest())
    return image


def start(image, folder, params, plan):
    logs = folder / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    plusargs = [f"params={params}", f"logs={logs}", f"request={REQUEST:x}", f"near_ss_file={logs / 'near_ss.txt'}",
                f"far_ss_file={logs / 'far_ss.txt'}"] + [f"{key}={value}" for key, value in plan.items()]
    if "dac_record_from_us" in plan:
        plusargs.append(f"dac_record_0={logs / 'near_dac.txt'}")
    handle = open(folder / "sim.log", "w")
    argv = [str(image)] + [f"+{arg}" for arg in plusargs]
    handle.write("$ " + " ".join(argv) + "\n")
    handle.flush()
    process = subprocess.Popen(argv, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    return process, handle, time.time()


def finish(running, folder):
    """Wall seconds of a finished simulation, or the reason it failed."""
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


class Link:
    """Everything the checks read, from the logs of one run."""

    def __init__(self, folder, channel):
        folder = Path(folder)
        logs = folder / "logs"
        self.channel = channel
        self.log = ll.read_sim_log(folder / "sim.log")
        self.records = [ll.read_records(logs / f"{side}_records.txt") for side in ll.SIDES]
        self.soft = [ll.read_soft(logs / f"{side}_ss.txt") for side in ll.SIDES]
        self.passes = [[ll.read_passes(logs / f"{side}_pass_{n}.txt") for n in (1, 2, 3)] for side in ll.SIDES]
        self.sent = []
        for side in ll.SIDES:
            starts = ll.read_tx(logs / f"{side}_tx.txt")
            pairs = ll.read_bytes(logs / f"{side}_bytes.txt")
            tags = ll.read_pairs(logs / f"{side}_pairs.txt")
            self.sent.append(ll.Sent(starts, pairs, tags))

        # each end's records against the other end's starts
        self.matched = [ll.match_records(self.records[side], self.sent[1 - side]) for side in range(2)]

    def entries(self, side, start_ns=None, end_ns=None):
        """Records of the receiving end with the transmitted symbol of each, in order."""
        out = []
        for record, count in zip(self.records[side], self.matched[side]):
            if start_ns is not None and record["t"] < start_ns or end_ns is not None and record["t"] > end_ns:
                continue
            sent = self.sent[1 - side].by_count.get(count) if count is not None else None
            out.append((record, sent))
        return out

    def soft_pairs(self, side):
        """Stream symbols of the soft-symbol bus with the record each belongs to. Filler records send no words, so
        the symbols follow the other records in order, and the two low count bits of the header confirm it."""
        records = [record for record in self.records[side] if not record["filler"]]
        soft = self.soft[side]
        pairs = []
        problems = []
        for index in range(0, len(soft) - 1, 2):
            number = index // 2
            if number >= len(records):
                problems.append(f"{len(soft) // 2} soft symbols for {len(records)} records")
                break
            record = records[number]
            for stream in (soft[index], soft[index + 1]):
                pairs.append((record, stream))
        return pairs, problems


def span(window):
    start, end = window
    return f"from {(start or 0) / 1000:.0f} us" + (f" to {end / 1000:.0f} us" if end is not None else "")


def figure(value, digits=2):
    return None if value is None else round(float(value), digits)


def check_channel(report, link, results):
    detail = []
    ok = True
    for direction in range(2):
        counts = link.log["channel"].get(direction)
        if counts is None:
            report.fail("channel_running", f"no CHANNEL line for direction {direction}")
            return
        words, samples_a, samples_b, clipped_a, clipped_b, short, silent_a, silent_b = counts
        ok = ok and words > 0 and short == 0 and clipped_a + clipped_b < 1e-4 * (samples_a + samples_b)
        detail.append(f"direction {direction}: {words} DAC words, {samples_a} and {samples_b} ADC samples, "
                      f"{clipped_a + clipped_b} clipped, {short} reads ahead of the DAC, {silent_a} and {silent_b} "
                      f"samples before the first word")
    results["channel"] = link.log["channel"]
    report.result("channel_running", ok, "; ".join(detail))


def check_transmit_words(report, link, results):
    detail = []
    ok = True
    for side in range(2):
        dac = link.log["dac"].get(side)
        counters = link.log["counters"].get(side)
        if dac is None or counters is None:
            report.fail("transmit_words", f"no DAC or COUNTERS line of the {ll.SIDES[side]} end")
            return
        words, nonzero, frame_errors, unknown = dac
        starts = len(link.sent[side].starts)
        fillers = sum(start["filler"] for start in link.sent[side].starts)
        underflows = counters[9] + counters[10]
        intake = link.log["intake"].get(side, [0, -1, -1, 0, -1])
        pairs, framing, discards, offered, unknown_lengths = intake
        ok = ok and nonzero > words // 2 and unknown == 0 and frame_errors <= 2 and underflows == 0 and starts > 0 \
            and framing == 0 and unknown_lengths == 0
        detail.append(f"{ll.SIDES[side]}: {nonzero} of {words} DAC words not zero, {frame_errors} frame errors at "
                      f"the start, {unknown} unknown, {starts} symbols started of which {fillers} filler, "
                      f"{underflows} underflows, {offered} coded bytes in {pairs} pairs with {framing} framing "
                      f"errors and {discards} order_discard pulses")
    report.result("transmit_words", ok, "; ".join(detail))


def check_transmit_evm(report, folder, results):
    try:
        measured = dac_evm.measure(folder)
    except (OSError, ValueError, ll.LogError) as error:
        report.fail("transmit_evm", f"no recorded DAC words to measure: {error}")
        return
    results["transmit_evm"] = measured
    ok = all(entry is not None and entry["evm_db"] <= TX_EVM_LIMIT_DB for entry in measured.values())
    detail = "; ".join(f"near {pol}: " + ("no symbol measured" if entry is None else
                                         f"EVM {entry['evm_db']:.2f} dB over symbols {entry['symbols'][0]} to "
                                         f"{entry['symbols'][-1]}, {entry['evm_with_mirror_db']:.2f} dB with the "
                                         f"mirror bins fitted") for pol, entry in measured.items())
    report.result("transmit_evm", ok, f"{detail}; limit {TX_EVM_LIMIT_DB:.0f} dB")


def check_lock(report, link, results):
    detail = []
    ok = True
    for side in range(2):
        polls = link.log["polls"][side]
        locked = next((poll["t"] for poll in polls if poll["status"] & 0x1c0 == 0x1c0), None)
        ok = ok and locked is not None
        detail.append(f"{ll.SIDES[side]} end in 2x2 with both receivers locked "
                      f"{'never' if locked is None else f'at {locked / 1000:.0f} us'}")
        results[f"{ll.SIDES[side]}_2x2_us"] = None if locked is None else locked / 1000
    report.result("link_lock", ok, "; ".join(detail))


def check_link_up(report, link, results):
    up = ll.event(link.log, "link_up")
    if up is None:
        report.fail("link_up_1024", "the run has no link_up event")
        return
    reached = up["args"][0] == "1"
    configured = max(entry["t"] for entry in link.log["events"] if entry["name"].endswith("_configured"))
    results["link_up_us"] = (up["t"] - configured) / 1000 if reached else None
    detail = (f"1024-QAM sent and received on both polarizations at both ends {(up['t'] - configured) / 1000:.0f} us "
              f"after the far end was configured" if reached else
              f"no 1024-QAM on both ends within the limit, ORDER_IN_FORCE {' '.join(up['args'][1:])}")
    report.result("link_up_1024", reached, detail)


def check_loop(report, link, results):
    detail = []
    ok = True
    series = {}
    for side in range(2):
        offsets = link.channel["tx_offset_hz"][side]
        polls = link.log["polls"][side]
        if not polls:
            report.fail("tx_loop_settles", f"no polls of the {ll.SIDES[side]} end")
            return
        residual = [(poll["t"], ll.frequency_residual(offsets, poll["shift"])) for poll in polls]
        series[ll.SIDES[side]] = [(t / 1000, round(value, 1)) for t, value in residual]
        outside = [t for t, value in residual if abs(value) > RESIDUAL_HZ]
        settled = None
        if abs(residual[-1][1]) <= RESIDUAL_HZ:
            settled = next(t for t, _ in residual if not outside or t > outside[-1])

        # 1024-QAM may be sent only once the loop has settled for the polarization
        early = [poll["t"] for poll in polls if ll.orders_of(poll["in_force"])["tx"] != (2, 2) and
                 abs(ll.frequency_residual(offsets, poll["shift"])) > RESIDUAL_HZ]
        ok = ok and settled is not None and not early
        detail.append(f"{ll.SIDES[side]} transmitters {offsets[0] - offsets[1]:.0f} Hz apart, residual "
                      f"{residual[-1][1]:.0f} Hz at the end, within {RESIDUAL_HZ:.0f} Hz "
                      f"{'never' if settled is None else f'from {settled / 1000:.0f} us'}, shifts "
                      f"{polls[-1]['shift'][0]} and {polls[-1]['shift'][1]} steps"
                      + (f", a higher order in force at {len(early)} polls with the residual outside" if early else ""))
        results[f"{ll.SIDES[side]}_loop_settled_us"] = None if settled is None else settled / 1000
    results["loop_residual_hz"] = series
    report.result("tx_loop_settles", ok, "; ".join(detail))


def check_loop_moves(report, link, results):
    """The first correction of each end's transmit pair, from the far receiver's measurement, must shrink the
    difference between its two transmitters."""
    detail = []
    ok = True
    for side in range(2):
        offsets = link.channel["tx_offset_hz"][side]
        polls = link.log["polls"][side]
        moved = next((poll for poll in polls if poll["shift"] != (0, 0)), None)
        before = ll.frequency_residual(offsets, (0, 0))
        if moved is None:
            ok = False
            detail.append(f"{ll.SIDES[side]} transmitters {before:.0f} Hz apart, no shift applied in the run")
            continue
        after = ll.frequency_residual(offsets, moved["shift"])
        ok = ok and abs(after) < abs(before)
        detail.append(f"{ll.SIDES[side]} transmitters {before:.0f} Hz apart, first shifts {moved['shift'][0]} and "
                      f"{moved['shift'][1]} steps at {moved['t'] / 1000:.0f} us leave {after:.0f} Hz")
    report.result("tx_loop_moves", ok, "; ".join(detail))


def check_records(report, link, results, windows):
    detail = []
    ok = True
    for side in range(2):
        start, end = windows[side]
        records = link.records[side]
        matched = [count for count in link.matched[side] if count is not None]
        latencies = [(record["t"] - link.sent[1 - side].by_count[count]["t"]) / 1000
                     for record, count in zip(records, link.matched[side])
                     if count is not None and count in link.sent[1 - side].by_count]
        fillers = sum(1 for record, count in zip(records, link.matched[side]) if count is not None and
                      record["filler"] != link.sent[1 - side].by_count[count]["filler"] and record["erased_a"] == 0
                      and record["erased_b"] == 0 and record["mode_2x2"] and (start is None or record["t"] >= start)
                      and (end is None or record["t"] <= end))
        counts = sorted(matched)
        gaps = sum(1 for a, b in zip(counts, counts[1:]) if b - a > 1)
        sent = link.sent[1 - side]
        problems = sent.problems
        ok = ok and records and latencies and fillers == 0 and not problems and not sent.breaches
        detail.append(f"{ll.SIDES[side]} end: {len(records)} records, {len(matched)} matched to a transmitted "
                      f"symbol, latency {min(latencies or [0]):.0f} to {max(latencies or [0]):.0f} us, "
                      f"{fillers} 2x2 records with the wrong filler flag, {gaps} gaps in the transmitted counts, "
                      f"{sent.discarded} pairs discarded by the far transmitter and {sent.skipped[0]} A and "
                      f"{sent.skipped[1]} B blocks read and not sent"
                      + (f", {len(sent.breaches)} starts against the take rule ({sent.breaches[0][1]})"
                         if sent.breaches else "")
                      + (f", {len(problems)} reconstruction problems ({problems[0]})" if problems else ""))
    report.result("records_follow_transmit", ok, "; ".join(detail))


def soft_errors(link, side, start_ns=None, end_ns=None):
    """Pre-FEC bit errors from the soft-symbol signs of every non-erased stream symbol against the coded bytes the
    other end took, by order."""
    pairs, problems = link.soft_pairs(side)
    by_record = {id(record): count for record, count in zip(link.records[side], link.matched[side])}
    tally = {}
    mismatched = 0
    for record, stream in pairs:
        if start_ns is not None and record["t"] < start_ns or end_ns is not None and record["t"] > end_ns:
            continue
        count = by_record.get(id(record))
        sent = link.sent[1 - side].by_count.get(count)
        t = stream["stream"]
        if sent is None or stream["erased"] or sent["labels"][t] is None or sent["filler"]:
            continue
        order = (sent["order_a"], sent["order_b"])[t]
        if stream["order"] != order or len(stream["words"]) != wf.DATA_BINS:
            mismatched += 1
            continue
        bits = wf.labels_to_bits(sent["labels"][t], order)
        errors, zeros = ll.llr_errors(stream["words"], bits, order)
        entry = tally.setdefault(order, [0, 0, 0, 0])
        entry[0] += errors
        entry[1] += bits.size
        entry[2] += 1
        entry[3] += zeros
    return tally, mismatched, problems


def check_coded_bits(report, link, results, windows):
    detail = []
    ok = True
    results["bit_errors"] = {}
    for side in range(2):
        tally, mismatched, problems = soft_errors(link, side, *windows[side])
        bits = sum(entry[1] for entry in tally.values())
        worst = max((entry[0] / entry[1] for entry in tally.values() if entry[1]), default=1.0)
        ok = ok and bits > 0 and worst < BER_LIMIT and mismatched == 0 and not problems
        parts = ", ".join(f"order {order}: {entry[0]} errors and {entry[3]} zero LLRs in {entry[1]} bits "
                          f"({entry[2]} stream symbols)" for order, entry in sorted(tally.items()))
        detail.append(f"{ll.SIDES[side]} end {span(windows[side])}: {parts or 'no bits compared'}, "
                      f"{mismatched} stream symbols whose "
                      f"header order differs from the sent order" + (f", {problems[0]}" if problems else ""))
        results["bit_errors"][ll.SIDES[side]] = {str(order): entry for order, entry in tally.items()}
    report.result("coded_bits", ok, "; ".join(detail))


def mer_of(link, side, start_ns=None, end_ns=None):
    """MER per stage over the data bins of the captured 2x2 records, by the order of each stream."""
    stages = ("separation", "pass_1", "pass_2", "pass_3")
    sums = {}
    for record, sent in link.entries(side, start_ns, end_ns):
        captured = [link.passes[side][n].get(record["symbol"]) for n in range(3)]
        if any(rows is None for rows in captured) or sent is None or record["erased_a"] or record["erased_b"]:
            continue
        outputs = ll.record_stages(captured, (record["gain_a_i"], record["gain_a_q"], record["gain_b_i"],
                                              record["gain_b_q"]))
        for t in range(2):
            if sent["labels"][t] is None or (record["blanked_a"], record["blanked_b"])[t]:
                continue
            order = (sent["order_a"], sent["order_b"])[t]
            bins = wf.data_bins(t, record["position"])
            want = ll.points(sent["labels"][t], order)
            entry = sums.setdefault(order, {"energy": 0.0, "streams": 0, **{stage: 0.0 for stage in stages}})
            entry["energy"] += float(np.sum(np.abs(want) ** 2))
            entry["streams"] += 1
            for stage, output in zip(stages, outputs):
                entry[stage] += float(np.sum(np.abs(output[t, bins] - want) ** 2))
    return {order: {"streams": entry["streams"],
                    **{stage: 10 * np.log10(entry["energy"] / max(entry[stage], 1e-30)) for stage in stages}}
            for order, entry in sums.items()}


def check_mer(report, link, results, windows):
    detail = []
    ok = True
    results["mer_db"] = {}
    for side in range(2):
        mer = mer_of(link, side, *windows[side])
        results["mer_db"][ll.SIDES[side]] = {str(order): {key: figure(value) for key, value in entry.items()}
                                             for order, entry in mer.items()}
        top = max(mer) if mer else None
        ok = ok and top is not None and mer[top]["pass_3"] >= MER_FLOOR_DB.get(top, 0.0)
        parts = "; ".join(f"order {order} over {entry['streams']} stream symbols: separation "
                          f"{entry['separation']:.2f}, pass 1 {entry['pass_1']:.2f}, pass 2 {entry['pass_2']:.2f}, "
                          f"pass 3 {entry['pass_3']:.2f} dB" for order, entry in sorted(mer.items()))
        detail.append(f"{ll.SIDES[side]} end {span(windows[side])}: {parts or 'no captured 2x2 record'}")
    report.result("mer_per_pass", ok, "; ".join(detail) + f"; pass 3 floor {MER_FLOOR_DB} dB by order")


def check_soft_headers(report, link, results):
    detail = []
    ok = True
    for side in range(2):
        pairs, problems = link.soft_pairs(side)
        bad = []
        for number, (record, stream) in enumerate(pairs):
            want = (number % 2, (record["erased_a"], record["erased_b"])[number % 2],
                    (record["order_a"], record["order_b"])[number % 2], record["symbol"] & 3)
            got = (stream["stream"], stream["erased"], stream["order"], stream["lsb"])
            if want != got or len(stream["words"]) != wf.DATA_BINS:
                bad.append((record["symbol"], want, got, len(stream["words"])))
        ok = ok and pairs and not bad and not problems
        detail.append(f"{ll.SIDES[side]} end: {len(pairs)} stream symbols, {len(bad)} whose header or length differ "
                      f"from the record" + (f", first at record {bad[0][0]}: (stream, erased, order, count) "
                                            f"{bad[0][1]} expected, {bad[0][2]} sent, {bad[0][3]} words" if bad else "")
                      + (f", {problems[0]}" if problems else ""))
    report.result("soft_headers", ok, "; ".join(detail))


def check_order_change(report, link, results):
    asked = ll.event(link.log, "order_request_a")
    changed = ll.event(link.log, "order_changed")
    restored = ll.event(link.log, "order_restored")
    if asked is None or changed is None or restored is None:
        report.fail("order_change", "the run has no order change (link never reached 1024-QAM)")
        return
    near_starts = link.sent[0].starts
    switches = [(a["count"], a["order_a"], b["order_a"]) for a, b in zip(near_starts, near_starts[1:])
                if b["order_a"] != a["order_a"] and b["t"] > asked["t"]]
    off_boundary = [count for count, _, _ in switches if (count + 1) % wf.PILOT_CYCLE]

    # far-end soft symbols of stream A around the change follow the order each symbol was sent with
    pairs, _ = link.soft_pairs(1)
    by_record = {id(record): count for record, count in zip(link.records[1], link.matched[1])}
    followed = wrong = at_six = 0
    for record, stream in pairs:
        if record["t"] < asked["t"] or stream["stream"] != 0:
            continue
        sent = link.sent[0].by_count.get(by_record.get(id(record)))
        if sent is None:
            continue
        if stream["order"] == sent["order_a"]:
            followed += 1
            at_six += sent["order_a"] == 6
        else:
            wrong += 1
    tally, _, _ = soft_errors(link, 1, asked["t"], restored["t"])
    ok = changed["args"][0] == "1" and restored["args"][0] == "1" and len(switches) >= 2 and not off_boundary and \
        wrong == 0 and at_six > 0
    detail = (f"near A asked for 64-QAM at {asked['t'] / 1000:.0f} us, in force at both ends "
              f"{(changed['t'] - asked['t']) / 1000:.0f} us later, back to 1024-QAM "
              f"{(restored['t'] - changed['t']) / 1000:.0f} us after that; near switches after symbols "
              f"{[count for count, _, _ in switches]} ({len(off_boundary)} off a pilot-cycle boundary); far stream A "
              f"headers {followed} follow the sent order ({at_six} at 64-QAM), {wrong} do not; bit errors "
              + ", ".join(f"order {order}: {entry[0]} in {entry[1]}" for order, entry in sorted(tally.items())))
    results["order_change"] = {"switch_counts": [count for count, _, _ in switches], "headers_followed": followed,
                               "headers_wrong": wrong, "symbols_at_64": at_six}
    report.result("order_change", ok, detail)


def outage(link):
    stop = ll.event(link.log, "adc_b_stop")
    back = ll.event(link.log, "adc_b_return")
    return stop, back


def check_survivor(report, link, results):
    stop, back = outage(link)
    if stop is None or back is None:
        report.fail("b_stop_survivor", "the run has no ADC B stop")
        return
    window = [(record, count) for record, count in zip(link.records[1], link.matched[1])
              if stop["t"] <= record["t"] <= back["t"]]
    a_missing = [record["symbol"] for record, _ in window if record["erased_a"]]
    counts = [count for _, count in window if count is not None]
    gaps = sum(1 for a, b in zip(counts, counts[1:]) if b - a != 1)
    b_erased = sum(1 for record, _ in window if record["erased_b"])
    blank_from = blanking_arrival(link, stop)
    before = soft_errors(link, 1, stop["t"], blank_from)[0] if blank_from else {}
    after = soft_errors(link, 1, blank_from, back["t"])[0] if blank_from else soft_errors(link, 1, stop["t"], back["t"])[0]
    ok = window and not a_missing and gaps == 0 and b_erased > 0
    results["survivor"] = {"records": len(window), "b_erased": b_erased, "a_erased": len(a_missing),
                           "errors_before_blanking": before, "errors_after_blanking": after}
    detail = (f"{len(window)} far records in the outage, A erased in {len(a_missing)}, {gaps} gaps in A's "
              f"transmitted counts, B erased in {b_erased}; survivor A bit errors before the blanking arrived "
              + (", ".join(f"order {o}: {e[0]} in {e[1]}" for o, e in sorted(before.items())) or "none compared")
              + ", after it " + (", ".join(f"order {o}: {e[0]} in {e[1]}" for o, e in sorted(after.items()))
                                  or "none compared"))
    report.result("b_stop_survivor", ok, detail)


def check_survivor_blocks(report, link, results, name):
    """Every A block that the near end took from the stop until it sends B again is sent once and in order
    (b_stop_survivor_blocks), and the far stream-A soft symbols agree with it (b_stop_survivor_llrs)."""
    stop, back = outage(link)
    if stop is None or back is None:
        report.fail(name, "the run has no ADC B stop")
        return
    sent = link.sent[0]
    blanked = next((start for start in sent.starts if start["t"] > stop["t"] and start["blank_b"]), None)
    released = next((start for start in sent.starts if start["t"] > back["t"] and not start["blank_b"]), None)
    resumed = None if released is None else next(
        (start for start in sent.starts if start["t"] >= released["t"] and not start["filler"]
         and not sent.by_count[start["count"]]["blanks"][1]), None)
    if blanked is None or resumed is None:
        report.fail(name, "the near end never blanked B after the stop, or never sent B again")
        return
    window = [start["count"] for start in sent.starts if stop["t"] <= start["t"] <= resumed["t"]]
    first, last = window[0], window[-1]

    # fate of each A block taken in the window
    taken = [pair for pair in sent.queue if stop["t"] <= pair["t"] <= resumed["t"] and not pair["blanks"][0]]
    fates = [sent.fates.get(pair["index"]) for pair in taken]
    lost = [pair["index"] for pair, fate in zip(taken, fates) if fate is None or fate[0] != "sent" or fate[2][0]]
    counts = [fate[1] for fate in fates if fate is not None and fate[0] == "sent" and not fate[2][0]]
    reordered = sum(1 for a, b in zip(counts, counts[1:]) if b <= a)
    breaches = [text for count, text in sent.breaches if first <= count <= last]
    fillers = [count for count in window if sent.by_count[count]["filler"]]
    discards = sorted(fate[1] for fate in sent.fates.values() if fate[0] == "discarded" and first <= fate[1] <= last)

    # B blocks read and not sent must be those of the pairs waiting when B's blanking started
    skipped = sorted((fate[1], index) for index, fate in sent.fates.items()
                     if fate[0] == "sent" and fate[2][1] and first <= fate[1] <= last)
    late_skips = [count for count, index in skipped
                  if count < blanked["count"] or sent.queue[index]["t"] >= blanked["t"]]

    # far stream A of each symbol that sent one of the blocks
    pairs, problems = link.soft_pairs(1)
    by_record = {id(record): count for record, count in zip(link.records[1], link.matched[1])}
    stream_a = {by_record.get(id(record)): stream for record, stream in pairs if stream["stream"] == 0}
    unseen = []
    disagree = []
    undecided = []
    wrong = zeros = bits_total = 0
    worst = 0.0
    for count in counts:
        symbol = sent.by_count[count]
        stream = stream_a.get(count)
        if stream is None or stream["erased"] or stream["order"] != symbol["order_a"]:
            unseen.append(count)
            continue
        bits = wf.labels_to_bits(symbol["labels"][0], symbol["order_a"])
        errors, empty = ll.llr_errors(stream["words"], bits, symbol["order_a"])
        wrong += errors
        zeros += empty
        bits_total += bits.size
        decided = bits.size - empty
        if 2 * decided < bits.size:
            undecided.append(count)
            continue
        worst = max(worst, errors / decided)
        if errors >= SAME_BLOCK_LIMIT * decided:
            disagree.append(count)

    sent_ok = bool(counts) and not lost and not reordered and not breaches and not discards and not unseen \
        and not late_skips and not problems
    decoded_ok = bool(counts) and not unseen and not disagree and not undecided
    results["survivor_blocks"] = {"blocks": len(taken), "symbols": [counts[0], counts[-1]] if counts else None,
                                  "not_sent": lost, "fillers": fillers, "discards": discards,
                                  "b_skipped": [count for count, _ in skipped], "undecided": undecided,
                                  "disagree": disagree, "wrong": wrong, "zeros": zeros,
                                  "bits": bits_total, "worst": figure(worst, 4)}
    received = (f"far stream A of {len(counts) - len(unseen)} of {len(counts)} symbols received"
                + (f" (missing or erased {unseen[:6]})" if unseen else ""))
    detail = (f"{len(taken)} A blocks taken from the stop to symbol {resumed['count']}, the first to send B after "
              f"the release at symbol {released['count']}; sent in data symbols "
              + (f"{counts[0]} to {counts[-1]}" if counts else "none")
              + f", {len(lost)} not sent" + (f" (pairs {lost[:6]})" if lost else "")
              + f", {reordered} out of order; symbols {first} to {last} hold {len(fillers)} fillers "
              f"{fillers[:12]}, {len(discards)} pairs discarded {discards[:12]}, {len(breaches)} starts against the "
              f"take rule" + (f" ({'; '.join(breaches[:3])})" if breaches else "")
              + f"; {received}; B blocks read and not sent {len(skipped)} in symbols "
              f"{[count for count, _ in skipped]}, B blanked from symbol {blanked['count']}"
              + (f", {len(late_skips)} not waiting at its start" if late_skips else "")
              + (f"; {problems[0]}" if problems else ""))
    if name == "b_stop_survivor_blocks":
        report.result(name, sent_ok, detail)
        return

    detail = (f"{received} (data symbols "
              + (f"{counts[0]} to {counts[-1]}" if counts else "none")
              + f"), {len(disagree)} with {SAME_BLOCK_LIMIT:.0%} or more of their decided LLRs of the wrong sign"
              + (f" {disagree[:6]}" if disagree else "")
              + f", {len(undecided)} undecided with more than half their LLRs zero"
              + (f" (symbols {undecided[0]} to {undecided[-1]})" if undecided else "")
              + f", worst of the others {worst:.1%} wrong, {wrong} wrong signs and {zeros} zero LLRs in "
              f"{bits_total} bits")
    report.result(name, decoded_ok, detail)


def blanking_arrival(link, stop):
    """Time at which the first far record arrives whose transmitted symbol had B blanked after the stop."""
    for record, count in zip(link.records[1], link.matched[1]):
        sent = link.sent[0].by_count.get(count)
        if record["t"] > stop["t"] and sent is not None and sent["blanks"][1] and sent["t"] > stop["t"]:
            return record["t"]
    return None


def check_blanking(report, link, results):
    stop, back = outage(link)
    if stop is None or back is None:
        report.fail("b_stop_blanking", "the run has no ADC B stop")
        return
    first = next((start for start in link.sent[0].starts if start["t"] > stop["t"] and start["blank_b"]), None)
    arrival = blanking_arrival(link, stop)
    if first is None or arrival is None:
        report.fail("b_stop_blanking", f"the near end never blanked B after the stop at {stop['t'] / 1000:.0f} us")
        return
    symbols = (arrival - stop["t"]) / 1000 / ll.SYMBOL_US
    hop = link.channel["propagation_us"] / ll.SYMBOL_US
    low, high = (limit + 2 * hop for limit in LOSS_WINDOW_SYMBOLS)
    boundary = first["count"] % wf.PILOT_CYCLE == 0
    released = next((start for start in link.sent[0].starts if start["t"] > back["t"] and not start["blank_b"]), None)
    ok = boundary and symbols <= high
    results["loss_window_symbols"] = figure(symbols)
    detail = (f"near end blanked B from symbol {first['count']} (position {first['count'] % wf.PILOT_CYCLE}), "
              f"{(first['t'] - stop['t']) / 1000:.0f} us after the stop; the first blanked symbol reached the far "
              f"survivor {symbols:.1f} symbols after the stop, against {low:.1f} to {high:.1f} derived for this hop; "
              f"blanking released at symbol {released['count'] if released else 'never'}")
    report.result("b_stop_blanking", ok, detail)


def check_cap(report, link, results):
    stop, back = outage(link)
    if stop is None or back is None:
        report.fail("b_stop_order_cap", "the run has no ADC B stop")
        return
    during = [start for start in link.sent[0].starts if stop["t"] < start["t"] < back["t"]]
    capped = [start for start in during if start["order_a"] < 10]
    ok = bool(capped)
    detail = (f"near A order during the outage {sorted(set(start['order_a'] for start in during))}; "
              + ("a cap reached the survivor's transmitter" if ok else
                 "no cap was requested, the far end's survivor_cap input of tx_service is tied to zero"))
    report.result("b_stop_order_cap", ok, detail)


def check_rejoin(report, link, results):
    """B has rejoined from the first record after which every far record carries B's data in 2x2, the near end
    no longer blanking it, to the end of the run, which must hold at least a pilot cycle of such records."""
    stop, back = outage(link)
    if stop is None or back is None:
        report.fail("b_rejoin_time", "the run has no ADC B stop")
        return
    after = []
    for record, count in zip(link.records[1], link.matched[1]):
        if record["t"] <= back["t"]:
            continue
        sent = link.sent[0].by_count.get(count)
        carried = sent is not None and record["mode_2x2"] and not record["erased_b"] and not sent["blanks"][1] \
            and not record["filler"]
        after.append((record, carried))
    broken = [index for index, (_, carried) in enumerate(after) if not carried]
    first = broken[-1] + 1 if broken else 0
    lasting = len(after) - first
    interruptions = sum(1 for a, b in zip(broken, broken[1:]) if b - a > 1)
    if lasting < wf.PILOT_CYCLE:
        report.fail("b_rejoin_time", f"B carried data in only the last {lasting} far records of the run, after "
                                     f"{interruptions + 1 if broken else 0} stretches without it")
        return
    rejoined = after[first][0]
    simulated = (rejoined["t"] - back["t"]) / 1e6
    total = simulated + PLL_LOCK_MS

    # B's data must also be as good as A's again, over the last pilot cycle of the run
    last = after[-wf.PILOT_CYCLE][0]["t"]
    streams = stream_mer(link, 1, last, None)
    gap = streams[0] - streams[1] if None not in streams else None
    results["rejoin_ms"] = {"simulated": figure(simulated, 3), "with_pll_lock": figure(total, 3),
                            "interruptions": interruptions, "last_cycle_mer_db": [figure(v) for v in streams]}
    detail = (f"far B carries data in 2x2 from record {rejoined['symbol']} to the end of the run ({lasting} records), "
              f"{simulated:.2f} ms after its clock returned, {total:.2f} ms with the assumed {PLL_LOCK_MS:.0f} ms "
              f"PLL lock that the cell model leaves out, against {REJOIN_LIMIT_MS:.0f} ms; {interruptions} "
              f"interruptions after B first carried data again; MER after pass 3 over the last pilot cycle "
              f"A {fmt(streams[0])} dB, B {fmt(streams[1])} dB, at most {REJOIN_MER_GAP_DB:.0f} dB apart wanted")
    report.result("b_rejoin_time", total <= REJOIN_LIMIT_MS and gap is not None and gap <= REJOIN_MER_GAP_DB, detail)


def fmt(value):
    return "none" if value is None else f"{value:.2f}"


def stream_mer(link, side, start_ns, end_ns):
    """MER after pass 3 of each stream over the captured records in the window, whatever their orders."""
    error = [0.0, 0.0]
    energy = [0.0, 0.0]
    for record, sent in link.entries(side, start_ns, end_ns):
        captured = [link.passes[side][n].get(record["symbol"]) for n in range(3)]
        if any(rows is None for rows in captured) or sent is None:
            continue
        outputs = ll.record_stages(captured, (record["gain_a_i"], record["gain_a_q"], record["gain_b_i"],
                                              record["gain_b_q"]))
        for t in range(2):
            if sent["labels"][t] is None or (record["erased_a"], record["erased_b"])[t]:
                continue
            want = ll.points(sent["labels"][t], (sent["order_a"], sent["order_b"])[t])
            bins = wf.data_bins(t, record["position"])
            energy[t] += float(np.sum(np.abs(want) ** 2))
            error[t] += float(np.sum(np.abs(outputs[3][t, bins] - want) ** 2))
    return [10 * np.log10(energy[t] / error[t]) if error[t] else None for t in range(2)]


def measured_windows(link, case):
    """Per receiving end, the records that the data checks measure."""
    if case in ("full", "equal_offsets"):
        start, end = ll.event(link.log, "mer_window_start"), ll.event(link.log, "mer_window_end")
        window = (start["t"], end["t"]) if start and end else (0, 0)
        return [window, window]
    # The quick case ends its window before the first step of the other end's transmit loop reaches the
    # receiver, because the receiver loses the step's symbols for some time (see the run record).
    windows = []
    for side in range(2):
        first = next((poll["t"] for poll in link.log["polls"][side] if poll["status"] & 0x1c0 == 0x1c0), None)
        starts = link.sent[1 - side].starts
        stepped = next((start["t"] for start in starts if start["shift_a"] or start["shift_b"]), None)
        latencies = [record["t"] - link.sent[1 - side].by_count[count]["t"]
                     for record, count in zip(link.records[side], link.matched[side]) if count is not None]
        if first is None or not latencies:
            windows.append((0, 0))
            continue
        end = stepped + min(latencies) - 3 * ll.SYMBOL_US * 1000 if stepped is not None else None
        windows.append((first + SETTLE_SYMBOLS * ll.SYMBOL_US * 1000, end))
    return windows


def evaluate(report, folder, case, channel, seconds):
    results = {"case": case, "wall_seconds": figure(seconds, 0)}
    checks = CASES[case]["checks"]
    try:
        link = Link(folder, channel)
    except (OSError, ll.LogError, ValueError, KeyError) as error:
        for check in checks:
            report.fail(check, f"logs unreadable: {error}")
        return results
    log = link.log
    if log["done"] is None:
        reason = f"the simulation did not finish ({'time-out' if log['timeout'] else 'no DONE line'})"
        report.fail("finished", reason)
    end_us = (log["done"] or log["timeout"] or 0) / 1000
    results["simulated_us"] = end_us
    results["symbols_per_minute"] = figure(end_us / ll.SYMBOL_US / (seconds / 60.0), 1) if seconds else None

    windows = measured_windows(link, case)
    record_windows = windows if case == "quick" else [(None, None), (None, None)]
    steps = {"channel_running": lambda: check_channel(report, link, results),
             "transmit_words": lambda: check_transmit_words(report, link, results),
             "link_lock": lambda: check_lock(report, link, results),
             "transmit_evm": lambda: check_transmit_evm(report, folder, results),
             "link_up_1024": lambda: check_link_up(report, link, results),
             "tx_loop_moves": lambda: check_loop_moves(report, link, results),
             "tx_loop_settles": lambda: check_loop(report, link, results),
             "records_follow_transmit": lambda: check_records(report, link, results, record_windows),
             "coded_bits": lambda: check_coded_bits(report, link, results, windows),
             "mer_per_pass": lambda: check_mer(report, link, results, windows),
             "soft_headers": lambda: check_soft_headers(report, link, results),
             "order_change": lambda: check_order_change(report, link, results),
             "b_stop_survivor": lambda: check_survivor(report, link, results),
             "b_stop_survivor_blocks": lambda: check_survivor_blocks(report, link, results, "b_stop_survivor_blocks"),
             "b_stop_survivor_llrs": lambda: check_survivor_blocks(report, link, results, "b_stop_survivor_llrs"),
             "b_stop_blanking": lambda: check_blanking(report, link, results),
             "b_stop_order_cap": lambda: check_cap(report, link, results),
             "b_rejoin_time": lambda: check_rejoin(report, link, results)}
    for check in checks:
        try:
            steps[check]()
        except (KeyError, ValueError, IndexError, TypeError, ZeroDivisionError, StopIteration, NameError,
                AttributeError) as error:
            report.fail(check, f"check crashed: {error!r}")
    return results


CASES = {
    "quick": {"plan": QUICK, "checks": CHECKS_QUICK, "tx_offset_hz": FINE_TX_OFFSET_HZ},
    "full": {"plan": FULL, "checks": CHECKS_FULL, "tx_offset_hz": FINE_TX_OFFSET_HZ},
    "worst_offsets": {"plan": WORST, "checks": CHECKS_WORST, "tx_offset_hz": channel_params.TX_OFFSET_HZ},
    "equal_offsets": {"plan": EQUAL, "checks": CHECKS_EQUAL, "tx_offset_hz": EQUAL_TX_OFFSET_HZ},
}


class Recorder(sim.Report):
    """The runner's result lines, kept for the JSON and text reports."""

    def __init__(self):
        super().__init__()
        self.lines = []

    def result(self, name, ok, reason=""):
        self.lines.append({"check": name, "passed": bool(ok), "detail": " ".join(str(reason).split())})
        return super().result(name, ok, reason)


class Prefixed:
    def __init__(self, report, prefix):
        self.report = report
        self.prefix = prefix

    def result(self, name, ok, reason=""):
        return self.report.result(self.prefix + name, ok, reason)

    def fail(self, name, reason):
        return self.report.result(self.prefix + name, False, reason)


def case_report(report, case):
    return report if case == "quick" else Prefixed(report, f"{'link' if case == 'full' else case}/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(sim.ROOT / "build" / "two-end" / "run"))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", choices=sorted(CASES), action="append", help="cases to run, by default those of "
                        "the mode")
    parser.add_argument("--replay", action="store_true", help="evaluate the logs already in the build folder")
    args = parser.parse_args()

    report = Recorder()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    cases = args.case or (["quick"] if args.quick else ["full", "worst_offsets"])
    began = time.time()
    summary = {}

    if args.replay:
        for case in cases:
            folder = build / case
            channel = json.loads((folder / "params" / "channel.json").read_text())
            earlier = folder / "results.json"
            seconds = json.loads(earlier.read_text()).get("wall_seconds", 0) if earlier.is_file() else 0
            summary[case] = evaluate(case_report(report, case), folder, case, channel, seconds or 0)
            planted.run(case_report(report, case), folder, case, channel, CASES[case]["checks"], evaluate)
        write_reports(build, report, summary)
        report.exit()

    wired = chain_wired()
    if not wired:
        for case in cases:
            for check in CASES[case]["checks"]:
                case_report(report, case).fail(check, "xpic_modem_top has no transmit_chain and tx_service, so "
                                                      "the DAC pins send the zero word and no link can start")
        report.exit()
    try:
        image = build_image(build / "verilator", sources(wired), ["TX_CHAIN"], args.threads)
    except (sim.SimError, OSError) as error:
        for case in cases:
            for check in CASES[case]["checks"]:
                case_report(report, case).fail(check, error)
        report.exit()
    built = time.time()

    # the cases run side by side, each in its own folder
    running = {}
    for case in cases:
        folder = build / case
        try:
            _, channel = channel_params.write(folder / "params", seed=args.seed,
                                              tx_offset_hz=CASES[case]["tx_offset_hz"])
            running[case] = (channel, start(image, folder, folder / "params" / "channel.txt", CASES[case]["plan"]))
        except (sim.SimError, OSError) as error:
            for check in CASES[case]["checks"]:
                case_report(report, case).fail(check, error)
    for case, (channel, process) in running.items():
        folder = build / case
        seconds = finish(process, folder)
        if isinstance(seconds, str):
            for check in CASES[case]["checks"]:
                case_report(report, case).fail(check, seconds)
            continue
        summary[case] = evaluate(case_report(report, case), folder, case, channel, seconds)
        summary[case]["build_seconds"] = figure(built - began, 0)
        planted.run(case_report(report, case), folder, case, channel, CASES[case]["checks"], evaluate)
        (folder / "results.json").write_text(json.dumps(summary[case], indent=1, default=float) + "\n")
    write_reports(build, report, summary)
    report.exit()


def write_reports(build, report, summary):
    document = {"date": time.strftime("%Y-%m-%d %H:%M"), "cases": summary, "checks": report.lines,
                "failed": report.failed}
    (build / "report.json").write_text(json.dumps(document, indent=1, default=float) + "\n")
    text = [f"two-end run of {document['date']}, {report.failed} failed"]
    text += [f"{'PASS' if line['passed'] else 'FAIL'} {line['check']}: {line['detail']}" for line in report.lines]
    (build / "report.txt").write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
