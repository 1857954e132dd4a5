#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "rtl" / "channel_estimator"))

import channel_estimator_sine_rom  # noqa: E402
import pairing_ref  # noqa: E402
import weights_ref  # noqa: E402
from xpic import decision_pass as dp  # noqa: E402
from xpic import estimator_integer as ei  # noqa: E402
from xpic import waveform as wf  # noqa: E402

RTL = ROOT / "rtl" / "channel_estimator"
PACKAGE = ROOT / "rtl" / "common" / "xpic_pkg.sv"
PRODUCT = [ROOT / "rtl" / "common" / "dsp_product.sv", ROOT / "sim" / "ecp5" / "mult18x18d.v"]

# cycles with an unknown control output after reset, per testbench and run, in Icarus
UNKNOWN = {}


def result(ok, name, reason=""):
    print(f"{'PASS' if ok else 'FAIL'} {name}" + (f" {reason}" if reason else ""), flush=True)
    return ok


def simulate(build, top, sources, plusargs, defines=None):
    image = build / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top]
    for name, value in (defines or {}).items():
        command.append(f"-D{name}={value}")
    compiled = subprocess.run(command + [str(s) for s in sources + PRODUCT], capture_output=True, text=True)
    if compiled.returncode != 0:
        raise RuntimeError(" ".join((compiled.stdout + compiled.stderr).split())[:400])
    run = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True, timeout=1800)
    (build / f"{top}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or f"{top}:" not in run.stdout:
        raise RuntimeError(" ".join((run.stdout + run.stderr).split())[-400:])
    unknown = re.search(rf"{top}: .*?(\d+) unknown", run.stdout)
    UNKNOWN.setdefault(top, []).append(int(unknown.group(1)) if unknown else None)
    return run.stdout


# symbol pairing

DEADLINE = 360
HOLDOFF = 720
JOIN_SYMBOLS = 2
MIN_SPACING = 1439
HOLD_LIMIT = 540


def pairing_scenario(rng):
    """Two fd_* streams with skew, drift, loss, fd_ok low, late symbols, unlocked and mismatched
    positions, join held off, an earlier arrival, a stalled and a slow reader, broken symbols and
    arrivals at the edges of the deadline and the holdoff."""
    count = 82
    cycles = 1440 * (count + 2)
    a = pairing_ref.Stream(cycles)
    b = pairing_ref.Stream(cycles)
    join = np.ones(cycles, dtype=int)
    ready = np.ones(cycles, dtype=int)
    reset = np.zeros(cycles, dtype=int)
    base = 200
    stall = None

    def phase(n, edges):
        return next(name for name, end in edges if n < end)

    edges = (("both", 10), ("drift", 20), ("lost_b", 25), ("rejoin", 31), ("bad_b", 35), ("late_b", 39),
             ("lost_a", 44), ("unlocked_a", 48), ("mismatch", 52), ("held", 56), ("advance", 59), ("stall", 62),
             ("broken", 65), ("slow", 69), ("edge", 73), ("reset", 76), ("tail", 10**9))
    skew = 40
    for n in range(count):
        name = phase(n, edges)
        start = base + n * pairing_ref.PERIOD
        position = (n + 7) % 42
        if name == "drift":
            skew -= 2
        if name == "rejoin":
            skew = -60
        if name == "tail":
            skew = 5
        a_args = dict(position=position, rng=rng, slip=(1 if n % 17 == 3 else 0))
        b_args = dict(position=position, rng=rng, slip=(-1 if n % 13 == 5 else 0))
        # the spaced phases come last, because a stream that starts to arrive earlier is held to the
        # minimum record spacing for many symbols
        if name in ("slow", "edge", "tail"):
            a_args["spacing"] = b_args["spacing"] = (2, 3)
        if name == "bad_b" and n % 2 == 0:
            b_args["ok"] = 0
        if name == "unlocked_a":
            a_args["locked"] = 0
        if name == "stall":
            a_args["spacing"] = b_args["spacing"] = (3, 3)
        if name == "advance" and n < 58:
            a_args["spacing"] = b_args["spacing"] = (2, 3)
        if name == "mismatch" and n % 2 == 1:
            b_args["position"] = (position + 1) % 42
        b_start = start + (500 if name == "late_b" else skew)
        if name == "edge":
            b_start = start + (DEADLINE, DEADLINE + 1, HOLDOFF, HOLDOFF + 1)[(n - 69) % 4]
        if name != "lost_a":
            a.put(start, n, **a_args)
        if name == "broken" and n % 3 == 1:
            b.put(b_start - 700, 0x8000 + n, rng=rng, position=position, bins=150)
        if name != "lost_b":
            b.put(b_start, 0x4000 + n, **b_args)
        if name == "held":
            join[start:start + pairing_ref.PERIOD] = 0
        if name == "slow":
            ready[start:start + pairing_ref.PERIOD] = rng.random(pairing_ref.PERIOD) < 0.45
        if name == "stall" and stall is None:
            stall = start + 1200
            ready[stall:stall + 2500] = 0

        # a reset in the middle of a read, then one that ends in the cycle before a last bin
        if name == "reset" and n == 73:
            reset[start + 700:start + 720] = 1
        if name == "reset" and n == 75:
            reset[start + 380:start + 432] = 1
    phases = {key: [n for n in range(count) if phase(n, edges) == key] for key, _ in edges}
    return a, b, join, ready, reset, phases


def write_pairing_stimulus(path, a, b, join, ready, reset):
    with open(path, "w") as handle:
        for c in range(len(a.lines)):
            fields = list(a.lines[c]) + list(b.lines[c]) + [int(join[c]), int(ready[c]), int(reset[c])]
            handle.write(" ".join(str(x) for x in fields) + "\n")


def parse_pairing(path):
    records, bins, events = [], [], []
    for line in path.read_text().splitlines():
        fields = line.split()
        values = [int(x) for x in fields[1:]]
        if fields[0] == "rec":
            records.append(tuple(values))
        elif fields[0] == "bin":
            bins.append(tuple(values))
        elif fields[0] == "event":
            cycle, late_a, late_b, overrun_a, overrun_b, broken_a, broken_b, skipped, crowded = values
            for r, flag in enumerate((late_a, late_b)):
                if flag:
                    events.append(("late", cycle, r))
            for r, flag in enumerate((overrun_a, overrun_b)):
                if flag:
                    events.append(("overrun", cycle, r))
            for r, flag in enumerate((broken_a, broken_b)):
                if flag:
                    events.append(("broken", cycle, r))
            if skipped:
                events.append(("skipped", cycle))
            if crowded:
                events.append(("crowded", cycle))
    return records, bins, events


def first_difference(got, want):
    for index, (x, y) in enumerate(zip(got, want)):
        if x != y:
            return index, x, y
    if len(got) != len(want):
        index = min(len(got), len(want))
        return index, got[index] if index < len(got) else None, want[index] if index < len(want) else None
    return None


def pairing_case(build, quick):
    name = "channel_estimator_smoke/pairing"
    rng = np.random.default_rng(11)
    a, b, join, ready, reset, phases = pairing_scenario(rng)
    stimulus = build / "pairing_stimulus.txt"
    outputs = build / "pairing_outputs.txt"
    write_pairing_stimulus(stimulus, a, b, join, ready, reset)
    try:
        simulate(build, "pairing_tb", [PACKAGE, RTL / "channel_estimator_intake.sv",
                                       RTL / "channel_estimator_pairing.sv", HERE / "pairing_tb.sv"],
                 [f"+stimulus={stimulus}", f"+outputs={outputs}"],
                 {"DEADLINE": DEADLINE, "HOLDOFF": HOLDOFF, "JOIN_SYMBOLS": JOIN_SYMBOLS, "MIN_SPACING": MIN_SPACING,
                  "HOLD_LIMIT": HOLD_LIMIT})
        got_records, got_bins, got_events = parse_pairing(outputs)
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))

    want_records, want_bins, want_events = pairing_ref.reference(
        a.lines, b.lines, join, ready, reset, DEADLINE, HOLDOFF, JOIN_SYMBOLS, MIN_SPACING, HOLD_LIMIT)
    # position and symbol counts are compared only for the streams a record carries
    got_records = [(c, ha, hb, j, p if ha or hb else None, sa if ha else None, sb if hb else None)
                   for c, ha, hb, j, p, sa, sb, _, _ in got_records]
    ok = True
    difference = first_difference(got_records, want_records)
    joined = sum(r[3] for r in want_records)
    single = sum(1 for r in want_records if not r[3] and (r[1] or r[2]))
    ok &= result(difference is None, f"{name}/records",
                 f"{len(want_records)} records, {joined} in 2x2, {single} single" if difference is None
                 else f"record {difference[0]}: rtl {difference[1]} model {difference[2]}")
    flags = all(first == (u == 0) and last == (u == pairing_ref.USED_BINS - 1) for _, u, first, last, *_ in got_bins)
    got_bins = [(c, u, *values) for c, u, _, _, *values in got_bins]
    difference = first_difference(got_bins, want_bins)
    ok &= result(difference is None and flags and len(want_bins) > 0, f"{name}/bins",
                 f"{len(want_bins)} bins bit exact" if difference is None
                 else f"bin {difference[0]}: rtl {difference[1]} model {difference[2]}")
    got_events = sorted(got_events)
    want_events = sorted(want_events)
    difference = first_difference(got_events, want_events)
    kinds = {kind: sum(1 for e in want_events if e[0] == kind)
             for kind in ("late", "overrun", "broken", "skipped", "crowded")}
    ok &= result(difference is None and all(kinds.values()), f"{name}/events",
                 ", ".join(f"{v} {k}" for k, v in kinds.items()) if difference is None
                 else f"event {difference[0]}: rtl {difference[1]} model {difference[2]}")

    # every symbol of a surviving stream is delivered exactly once while the other is lost
    for r, lost in ((0, "lost_b"), (1, "lost_a")):
        delivered = [rec[5 + r] for rec in got_records if rec[1 + r]]
        survivors = [(0x4000 * r + n) & 0xFFFF for n in phases[lost]]
        missing = [n for n in survivors if delivered.count(n) != 1]
        ok &= result(not missing and len(delivered) == len(set(delivered)) and bool(survivors),
                     f"{name}/survivor_{'ab'[r]}",
                     f"{len(survivors)} symbols while {'ba'[r]} was lost, each delivered once" if not missing
                     else f"symbols {missing} not delivered exactly once")
    # a reset drops the symbols in the window and the read it meets, and 2x2 mode returns after the join count
    by_symbol = {rec[5]: rec for rec in got_records if rec[1]}
    after = phases["reset"][-1] + 2
    clean = (73 not in by_symbol and 75 not in by_symbol and 74 in by_symbol and 76 in by_symbol
             and after in by_symbol and by_symbol[after][3] == 1 and by_symbol[76][3] == 0)
    ok &= result(clean, f"{name}/reset",
                 "symbols 73 and 75 dropped by the resets, 74 and 76 delivered, 2x2 again at symbol 77" if clean
                 else f"records around the resets: {[by_symbol.get(n) for n in range(72, 78)]}")

    # records never come closer than the decision passes allow, and the rejoin ahead of the other stream
    # is the case that needs the hold
    cycles = [rec[0] for rec in got_records]
    crowded = {e[1] for e in got_events if e[0] == "crowded"}
    close = [later for earlier, later in zip(cycles, cycles[1:]) if later - earlier < MIN_SPACING]
    unexplained = [c for c in close if c not in crowded]
    starts = np.diff(cycles)
    ok &= result(len(starts) > 0 and not unexplained, f"{name}/spacing",
                 f"record interval {starts.min()} to {starts.max()} cycles, {len(close)} below {MIN_SPACING}, "
                 f"each with a crowded close" if not unexplained else f"records at {unexplained[:3]} too close")
    return ok


# pilot bookkeeping

def pilots_case(build, quick):
    name = "channel_estimator_smoke/pilots"
    rng = np.random.default_rng(12)
    rows = []
    for position in range(wf.PILOT_CYCLE):
        states = rng.integers(0, 4, 2)
        for u in range(wf.USED_BINS):
            rows.append((1, u, position, int(states[0]), int(states[1])))
            if rng.random() < 0.05:
                rows.append((0, 0, 0, 0, 0))
    stimulus = build / "pilots_stimulus.txt"
    outputs = build / "pilots_outputs.txt"
    stimulus.write_text("".join(" ".join(str(x) for x in row) + "\n" for row in rows))

    rom = subprocess.run([sys.executable, str(ROOT / "rtl" / "channel_estimator" / "channel_estimator_pilot_rom.py"),
                          "--check", "--target", str(RTL / "channel_estimator_pilot_rom.sv"),
                          "--continual-target", str(RTL / "channel_estimator_continual.sv")],
                         capture_output=True, text=True)
    ok = result(rom.returncode == 0, f"{name}/rom_current",
                (rom.stdout + rom.stderr).strip()[:200] or "generator did not run")
    try:
        simulate(build, "pilots_tb", [PACKAGE, RTL / "channel_estimator_pilot_rom.sv",
                                      RTL / "channel_estimator_pilots.sv", HERE / "pilots_tb.sv"],
                 [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        got = [tuple(int(x) for x in line.split()) for line in outputs.read_text().splitlines()]
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))

    want = []
    for valid, u, position, state_a, state_b in rows:
        if not valid:
            continue
        (re, im), _ = dp.integer_pilots(position, (state_a, state_b))
        roles = [wf.bin_roles(t, position)[u] for t in range(2)]
        want.append((u, int(roles[0]), int(roles[1]), int(re[0, u]), int(im[0, u]), int(re[1, u]), int(im[1, u])))
    difference = first_difference(got, want)
    counts = np.bincount([w[1] for w in want], minlength=4)
    ok &= result(difference is None and len(want) == wf.PILOT_CYCLE * wf.USED_BINS, f"{name}/roles_and_values",
                 f"{len(want)} lookups over {wf.PILOT_CYCLE} positions, roles of A "
                 f"{counts[0]}/{counts[1]}/{counts[2]}/{counts[3]} (data/continual/scattered/null)"
                 if difference is None else f"lookup {difference[0]}: rtl {difference[1]} model {difference[2]}")
    return ok


# dqpsk detection of the continual pilots

def dqpsk_reference(symbols):
    """Exact products of current and previous continual pilots, summed per transmit
    polarization over the receive polarizations present in both symbols."""
    out = []
    previous, prior = None, (False, False)
    state = [0, 0]
    steps = [0, 0]
    message, filler = [0, 0], [0, 0]
    for has, y in symbols:
        seen = [0, 0]
        for t in range(2):
            total_re = total_im = 0
            for r in range(2):
                if not (has[r] and prior[r]):
                    continue
                seen[t] = 1
                for u in wf.CONTINUAL_U[t]:
                    (yr, yi), (pr, pi) = y[r][u], previous[r][u]
                    total_re += yr * pr + yi * pi
                    total_im += yi * pr - yr * pi
            if seen[t]:
                if abs(total_re) >= abs(total_im):
                    step = 0 if total_re >= 0 else 2
                else:
                    step = 1 if total_im > 0 else 3
                if abs(total_re) != abs(total_im):
                    assert step == int(np.round(np.angle(total_re + 1j * total_im) / (np.pi / 2))) % 4
                steps[t] = step
                message[t], filler[t] = wf.dqpsk_dibit(step)
                state[t] = (state[t] + step) % 4
        out.append((seen[0] | seen[1] << 1, steps[0], steps[1], message[0] | message[1] << 1,
                    filler[0] | filler[1] << 1, state[0], state[1]))
        previous, prior = y, has
    return out


def dqpsk_symbols(rng, count):
    channel = (rng.normal(size=(2, 2, wf.USED_BINS)) + 1j * rng.normal(size=(2, 2, wf.USED_BINS))) * 0.3
    channel[0, 0] += 1
    channel[1, 1] += 1
    state = [0, 0]
    symbols = []
    for n in range(count):
        has = [not (10 <= n < 14), not (20 <= n < 23 or n == 30)]
        y = np.zeros((2, wf.USED_BINS), dtype=complex)
        for t in range(2):
            state[t] = (state[t] + int(rng.integers(0, 4))) % 4
            pilots = wf.pilot_values(t, wf.continual_bins(t), state[t])
            for r in range(2):
                y[r, wf.continual_bins(t)] += channel[r, t, wf.continual_bins(t)] * pilots * np.exp(0.02j * n)
        y += rng.normal(scale=0.15, size=y.shape) + 1j * rng.normal(scale=0.15, size=y.shape)
        words = np.clip(np.round(y * 9000), -32768, 32767)
        values = [[(int(words[r, u].real), int(words[r, u].imag)) if has[r] else (0, 0)
                   for u in range(wf.USED_BINS)] for r in range(2)]
        symbols.append((has, values))

    # exact ties on the diagonals and a full-scale symbol
    for ties in ((1000, 1000), (-1000, 1000), (-32768, 32767)):
        values = [[(0, 0)] * wf.USED_BINS for _ in range(2)]
        symbols.append(([True, False], values))
        values = [[ties] * wf.USED_BINS, [(0, 0)] * wf.USED_BINS]
        previous = symbols[-1][1]
        previous[0] = [(1000, 0) if ties[0] != -32768 else (-32768, -32768)] * wf.USED_BINS
        symbols.append(([True, False], values))
    return symbols


def dqpsk_case(build, quick):
    name = "channel_estimator_smoke/dqpsk"
    rng = np.random.default_rng(13)
    symbols = dqpsk_symbols(rng, 40 if quick else 80)
    lines = []
    for has, y in symbols:
        for u in range(wf.USED_BINS):
            lines.append((1, int(u == 0), int(u == wf.USED_BINS - 1), u, int(has[0]), int(has[1]),
                          *y[0][u], *y[1][u]))
            if rng.random() < 0.3:
                lines.append((0,) * 10)
        lines += [(0,) * 10] * int(rng.integers(12, 40))
    stimulus = build / "dqpsk_stimulus.txt"
    outputs = build / "dqpsk_outputs.txt"
    stimulus.write_text("".join(" ".join(str(x) for x in line) + "\n" for line in lines))
    try:
        simulate(build, "dqpsk_tb", [PACKAGE, RTL / "channel_estimator_continual.sv",
                                     RTL / "channel_estimator_dqpsk.sv", HERE / "dqpsk_tb.sv"],
                 [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        got = [tuple(int(x) for x in line.split()) for line in outputs.read_text().splitlines()]
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))
    want = dqpsk_reference(symbols)
    difference = first_difference(got, want)
    detected = sum(bin(w[0]).count("1") for w in want)
    return result(difference is None, f"{name}/steps",
                  f"{len(want)} symbols, {detected} steps detected, ties and full scale included"
                  if difference is None else f"symbol {difference[0]}: rtl {difference[1]} model {difference[2]}")


# per-bin mmse weights

MMSE_CORNERS = 8
ZERO_COLUMN_CORNERS = 2
# largest error of a complex word from its rounding alone, in LSB
ROUNDING = 2**-0.5


def mmse_jobs(rng, count):
    jobs = []
    limit = (1 << 17) - 1
    for n in range(count):
        scale = rng.choice([0.177, 0.09, 0.35, 0.02, 0.6])
        coupling = rng.choice([0.03, 0.18, 0.5, 1.0])
        c = (rng.normal(size=(2, 2)) + 1j * rng.normal(size=(2, 2))) * np.array([[1, coupling], [coupling, 1]])
        c *= scale / np.sqrt(2)
        h = []
        for r in range(2):
            for t in range(2):
                h += [int(np.clip(round(c[r, t].real * 2**17), -limit - 1, limit)),
                      int(np.clip(round(c[r, t].imag * 2**17), -limit - 1, limit))]
        snr = rng.choice([20, 38, 50])
        noise = int(min(scale**2 * 10 ** (-snr / 10) * 2**34, 2**32 - 1))
        jobs.append((n % 432, int(n % 3 if n % 7 else 0), h, noise))

    # corners: zero channel, full scale, rank one, huge noise, then one column never sampled on a clean link
    jobs.append((1, 0, [0] * 8, 1000))
    jobs.append((2, 0, [limit, -limit - 1, limit, limit, -limit - 1, limit, limit, -limit - 1], 0))
    jobs.append((3, 0, [50000, 20000, 50000, 20000, 50000, 20000, 50000, 20000], 10))
    jobs.append((4, 1, [3, -2, 1, 0, 0, 0, 0, 0], 0))
    jobs.append((5, 2, [0, 0, 0, 0, 7, 1, -5, 2], 2**32 - 1))
    jobs.append((6, 0, [23170, 0, 0, 0, 0, 0, 23170, 0], 2**32 - 1))
    jobs.append((7, 0, [30000, -12000, 0, 0, 8000, 5000, 0, 0], 40))
    jobs.append((8, 0, [0, 0, 9000, 3000, 0, 0, -26000, 14000], 40))
    return jobs


def mmse_case(build, quick):
    name = "channel_estimator_smoke/mmse"
    rng = np.random.default_rng(14)
    jobs = mmse_jobs(rng, 300 if quick else 1500)
    stimulus = build / "mmse_stimulus.txt"
    outputs = build / "mmse_outputs.txt"
    stimulus.write_text("".join(f"{u} {' '.join(str(x) for x in h)} {noise}\n" for u, _, h, noise in jobs))
    runs = {}
    try:
        for banks in (2, 4):
            log = simulate(build, "mmse_tb", [PACKAGE, RTL / "channel_estimator_mmse.sv", HERE / "mmse_tb.sv"],
                           [f"+stimulus={stimulus}", f"+outputs={outputs}", "+ready=70"], {"BANKS": banks})
            runs[banks] = (log, [tuple(int(x) for x in line.split()) for line in outputs.read_text().splitlines()])
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))
    want = []
    errors = []
    relative = []
    corners = []
    zero_column = []
    # each job is measured in the mode it was drawn for, the 2x2 words or one survivor's own weight
    for index, (u, mode, h, noise) in enumerate(jobs):
        words, singles, saturated = weights_ref.weights(h, noise)
        want.append((u, *words, *singles, int(saturated)))
        if mode == ei.MODE_2X2:
            exact = weights_ref.float_weights(h, noise, mode).reshape(-1)
        else:
            survivor = mode - ei.MODE_A
            exact = weights_ref.float_weights(h, noise, mode)[survivor, survivor]
            words = singles[2 * survivor:2 * survivor + 2]
        error = np.max(np.abs(np.array(words[0::2]) + 1j * np.array(words[1::2]) - exact))
        if index >= len(jobs) - MMSE_CORNERS:
            corners.append(f"{error:.0f}" + ("s" if saturated else ""))
            if index >= len(jobs) - ZERO_COLUMN_CORNERS:
                zero_column.append(error if not saturated else float("inf"))
        elif not saturated:
            errors.append(error)
            relative.append((errors[-1] - ROUNDING) / max(np.max(np.abs(exact)), 1.0))
    saturations = sum(w[-1] for w in want)
    ok = True
    for banks, (log, got) in runs.items():
        difference = first_difference(got, want)
        ok &= result(difference is None, f"{name}/bit_exact_{banks}_banks",
                     f"{len(want)} bins with both survivors' weights, {saturations} saturated" if difference is None
                     else f"job {difference[0]}: rtl {difference[1]} model {difference[2]}")
    worst = float(np.max(relative))
    ok &= result(worst < 2**-7 and np.mean(errors) < 1, f"{name}/accuracy",
                 f"largest error against floating point beyond the output rounding {100 * worst:.2f} % of the bin's "
                 f"largest weight, largest {np.max(errors):.1f} LSB of s17.8, mean {np.mean(errors):.2f} LSB, over "
                 f"{len(errors)} unsaturated bins")
    print(f"INFO {name} corner errors in LSB (s for saturated): {', '.join(corners)}")
    ok &= result(max(zero_column) < 1, f"{name}/zero_column",
                 f"largest error {max(zero_column):.1f} LSB of s17.8 on {len(zero_column)} bins with one column zero "
                 f"and noise 40 (2**-34)")
    # the 32 bins whose channel changes at a symbol's pilots must get new weights within the shortest symbol
    for banks, (log, _) in runs.items():
        timing = re.search(r"jobs, (\d+) cycles to take them, (\d+) cycles to the first result", log)
        per_bin = int(timing.group(1)) / max(len(jobs) - 1, 1) if timing else float("inf")
        ok &= result(timing is not None and 32 * per_bin <= 1439, f"{name}/throughput_{banks}_banks",
                     f"{per_bin:.1f} cycles a bin with the output ready 70% of cycles, 32 bins in {32 * per_bin:.0f} "
                     f"cycles, {timing.group(2) if timing else '?'} cycles from the first bin taken to its weights")
    return ok


# weight jobs whose larger diagonal gram term rounds up to 2**17

MMSE_EDGE_RUN = [(129, 0, [3612, 21988, 2044, -1616, 2860, -340, 17640, -14792], 107061),
                 (46, 0, [-16044, -5020, 2540, 636, 1256, 1788, 20740, 9988], 106070)]


def diagonal_terms(h, noise, mode):
    if mode == ei.MODE_2X2:
        a = sum(h[i] * h[i] for i in (0, 1, 4, 5)) + noise
        d = sum(h[i] * h[i] for i in (2, 3, 6, 7)) + noise
    else:
        a = sum(x * x for x in (h[0:4] if mode == ei.MODE_A else h[4:8])) + noise
        d = 0
    gain = min(max(0, ei.GRAM_WIDTH - 1 - max(a, d).bit_length()), ei.GAIN_LIMIT)
    return [ei.rnd(x << gain, ei.GRAM_SHIFT) for x in (a, d)]


def mmse_edge_job(rng, u, mode, column, length, below):
    # The larger diagonal term is set to within one rounding step of 2**length by the noise. Below the step it
    # rounds to 2**17 - 1, at or above it to 2**17.
    gain = min(ei.GRAM_WIDTH - 1 - length, ei.GAIN_LIMIT)
    step = 1 << (ei.GRAM_SHIFT - 1 - gain)
    top = (1 << length) - step - int(rng.integers(1, step)) if below else (1 << length) - int(rng.integers(1, step + 1))
    limit = (1 << 17) - 1
    while True:
        power = top * rng.uniform(0.3, 0.95) if length <= 32 else top - rng.uniform(0.2, 0.9) * 2**32
        strong = rng.normal(size=4)
        strong *= np.sqrt(power / np.sum(strong**2))
        weak = rng.normal(size=4) * np.sqrt(power / 4) * rng.choice([0.0, 0.1, 0.5, 0.9])
        h = [0] * 8
        near = (0, 1, 4, 5) if column == 0 else (2, 3, 6, 7)
        far = (2, 3, 6, 7) if column == 0 else (0, 1, 4, 5)
        if mode != ei.MODE_2X2:
            near = (0, 1, 2, 3) if mode == ei.MODE_A else (4, 5, 6, 7)
            far = (4, 5, 6, 7) if mode == ei.MODE_A else (0, 1, 2, 3)
        for i, value in zip(near, strong):
            h[i] = int(np.clip(round(value), -limit, limit))
        for i, value in zip(far, weak):
            h[i] = int(np.clip(round(value), -limit, limit))
        noise = top - sum(h[i] * h[i] for i in near)
        if 0 <= noise < 1 << 32 and max(diagonal_terms(h, noise, mode)) == limit + (0 if below else 1):
            return u, mode, h, noise


def mmse_edge_jobs(rng, count):
    jobs = [(u, mode, list(h), noise) for u, mode, h, noise in MMSE_EDGE_RUN]
    for n in range(count):
        mode = [ei.MODE_2X2, ei.MODE_2X2, ei.MODE_A, ei.MODE_B][n % 4]
        jobs.append(mmse_edge_job(rng, 100 + n, mode, (n // 4) % 2, int(rng.integers(22, 36)), n % 5 == 4))
    return jobs


def mmse_edge_case(build, quick):
    name = "channel_estimator_smoke/mmse_edge"
    rng = np.random.default_rng(15)
    jobs = mmse_edge_jobs(rng, 40)
    stimulus = build / "mmse_edge_stimulus.txt"
    outputs = build / "mmse_edge_outputs.txt"
    stimulus.write_text("".join(f"{u} {' '.join(str(x) for x in h)} {noise}\n" for u, _, h, noise in jobs))
    want = []
    for u, _, h, noise in jobs:
        words, singles, saturated = weights_ref.weights(h, noise)
        want.append((u, *words, *singles, int(saturated)))
    rounded_up = sum(max(diagonal_terms(h, noise, mode)) == 1 << 17 for _, mode, h, noise in jobs)
    ok = True
    for banks in (2, 4):
        try:
            simulate(build, "mmse_tb", [PACKAGE, RTL / "channel_estimator_mmse.sv", HERE / "mmse_tb.sv"],
                     [f"+stimulus={stimulus}", f"+outputs={outputs}", "+ready=70"], {"BANKS": banks})
            got = [tuple(int(x) for x in line.split()) for line in outputs.read_text().splitlines()]
        except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
            ok &= result(False, f"{name}/simulation_{banks}_banks", str(error))
            continue
        difference = first_difference(got, want)
        ok &= result(difference is None and rounded_up >= 30, f"{name}/bit_exact_{banks}_banks",
                     f"{len(want)} bins bit exact, {rounded_up} with a diagonal gram term rounded up to 2**17 (30 needed)"
                     if difference is None
                     else f"job {difference[0]}: rtl {difference[1]} model {difference[2]}")
    return ok


# per-bin rotation

def rotate_reference(y, timing, phase, u):
    """y (re, im) times exp(j 2 pi (phase - timing k) / 2**24), from the integer estimator model."""
    re, im, over = ei.rotate(np.array([y[0]]), np.array([y[1]]), timing, phase, [u])
    return int(re[0]), int(im[0]), over > 0


def rotator_case(build, quick):
    name = "channel_estimator_smoke/rotator"
    rng = np.random.default_rng(15)
    rom = subprocess.run([sys.executable, str(ROOT / "rtl" / "channel_estimator" / "channel_estimator_sine_rom.py"),
                          "--check", "--target", str(RTL / "channel_estimator_sine_rom.sv")],
                         capture_output=True, text=True)
    ok = result(rom.returncode == 0, f"{name}/rom_current",
                (rom.stdout + rom.stderr).strip()[:200] or "generator did not run")
    cosine, sine = channel_estimator_sine_rom.entries()
    same = np.array_equal(cosine, ei.COSINE) and np.array_equal(sine, ei.SINE)
    ok &= result(same, f"{name}/rom_model", "generator table equals the model's" if same
                 else "generator table differs from the model's")
    lines, want = [], []
    saturating = 0
    symbols = 4 if quick else 12
    for n in range(symbols):
        # timing words of up to 512 samples, beyond the 4 samples of an 18-bit word
        timing = [int(rng.integers(-(1 << 23), 1 << 23)) for _ in range(2)]
        if n == 0:
            timing = [(1 << 23) - 1, -(1 << 23)]
        if n == 1:
            timing = [5 * ei.SAMPLE + 77, -6 * ei.SAMPLE - 5]
        phase = [int(rng.integers(0, 1 << 24)) for _ in range(2)]
        for u in range(wf.USED_BINS):
            y = rng.integers(-32768, 32768, 4) if n % 3 else (rng.normal(0, 6000, 4).astype(int))
            gap = int(rng.integers(0, 4)) if rng.random() < 0.3 else 0
            start = [(phase[r] + 216 * timing[r]) % (1 << 24) for r in range(2)]
            lines.append((gap, int(u == 0), u, *(int(v) for v in y), timing[0], timing[1], start[0], start[1]))
            a = rotate_reference((int(y[0]), int(y[1])), timing[0], phase[0], u)
            b = rotate_reference((int(y[2]), int(y[3])), timing[1], phase[1], u)
            saturating += a[2] + b[2]
            want.append((u, int(u == 0), a[0], a[1], b[0], b[1]))
    stimulus = build / "rotator_stimulus.txt"
    outputs = build / "rotator_outputs.txt"
    stimulus.write_text("".join(" ".join(str(x) for x in line) + "\n" for line in lines))
    try:
        log = simulate(build, "rotator_tb", [PACKAGE, RTL / "channel_estimator_sine_rom.sv",
                                             RTL / "channel_estimator_rotator.sv", HERE / "rotator_tb.sv"],
                       [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        got = [tuple(int(x) for x in line.split()) for line in outputs.read_text().splitlines()]
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))
    difference = first_difference(got, want)
    ok &= result(difference is None, f"{name}/bins",
                 f"{len(want)} bins of both polarizations bit exact, {saturating} saturating values"
                 if difference is None else f"bin {difference[0]}: rtl {difference[1]} model {difference[2]}")
    counted = log.split("bins, ")[1].split(" saturating")[0] if "bins, " in log else "none"
    ok &= result(counted == str(saturating), f"{name}/saturation_count", f"rtl {counted}, model {saturating}")
    return ok


# pilot-cycle position from the scattered pilots

def position_symbols(rng, pol, count):
    """Received bins of one polarization with the pilot position, fd_ok and a
    flag for truncated symbols. The position jumps, noise-only and bad symbols
    exercise the lock and the flywheel."""
    events = []
    position = 5
    gain = np.exp(2j * np.pi * rng.random(wf.USED_BINS)) * (1 + 0.3 * np.cos(np.arange(wf.USED_BINS) / 20))
    cross = 0.2 * np.exp(2j * np.pi * rng.random(wf.USED_BINS))
    for n in range(count):
        if n == 18:
            position = (position + 3) % wf.PILOT_CYCLE
        own = wf.assemble_symbol(pol, position, wf.qam_map(rng.integers(0, 1024, wf.DATA_BINS), 10))
        other = wf.assemble_symbol(1 - pol, position, wf.qam_map(rng.integers(0, 1024, wf.DATA_BINS), 10))
        y = gain * own + cross * other
        if n in (26, 27):
            y = np.zeros(wf.USED_BINS)
        y = y + (rng.normal(size=wf.USED_BINS) + 1j * rng.normal(size=wf.USED_BINS)) * 0.07
        words = np.clip(np.round(y * 0.177 * 32768), -32768, 32767)
        ok = 0 if n in (9, 10) else 1
        bins = 200 if n == 14 else wf.USED_BINS
        events.append((position, ok, bins, [(int(w.real), int(w.imag)) for w in words]))
        position = (position + 1) % wf.PILOT_CYCLE
    return events


def position_reference(events, pol, lock_count=2, unlock_count=3):
    out = []
    position, locked, trusted, hits, misses, opened = 0, False, False, 0, 0, False
    capable = {int(u): index for index, u in enumerate(wf.DATA_CAPABLE_U)}
    for _, ok, bins, words in events:
        if opened:
            position = (position + 1) % wf.PILOT_CYCLE
        opened = True
        if bins < wf.USED_BINS:
            continue
        out.append(("last", position, int(locked)))
        sums = [0] * wf.PILOT_CYCLE
        for u, (i, q) in enumerate(words):
            if u in capable:
                sums[capable[u] % wf.PILOT_CYCLE] += ((i if i >= 0 else ~i) + (q if q >= 0 else ~q)) >> 4
        best, detected = -(1 << 17), 0
        for index in range(wf.PILOT_CYCLE // 2):
            difference = sums[index] - sums[index + 21]
            if pol == 1:
                difference = -difference
            candidate = abs(difference)
            if candidate > best:
                best, detected = candidate, index + 21 if difference < 0 else index
        opened = False
        base = position
        if ok:
            out.append(("detected", detected, best))
            flywheel = trusted and detected != position and misses + 1 < unlock_count
            if detected == position:
                hits, misses = min(hits + 1, lock_count), 0
                trusted = trusted or hits >= lock_count
                locked = trusted
            else:
                hits, misses = 0, min(misses + 1, unlock_count)
                trusted = trusted and misses < unlock_count
                locked = False
            if not flywheel:
                base = detected
        position = (base + 1) % wf.PILOT_CYCLE
    return out


def position_case(build, quick):
    ok = True
    for pol in (0, 1):
        name = f"channel_estimator_smoke/position_{'ab'[pol]}"
        rng = np.random.default_rng(16 + pol)
        events = position_symbols(rng, pol, 34)
        lines = []
        for _, fd_ok, bins, words in events:
            burst = len(lines) % 2 == 0
            for u in range(bins):
                lines.append((1, int(u == 0), u, *words[u], fd_ok))
                if not burst or u == wf.USED_BINS // 2 - 1:
                    lines += [(0, 0, 0, 0, 0, 0)] * (1 + u % 2)
            lines += [(0, 0, 0, 0, 0, 0)] * 300
        stimulus = build / f"position_{pol}_stimulus.txt"
        outputs = build / f"position_{pol}_outputs.txt"
        stimulus.write_text("".join(" ".join(str(x) for x in line) + "\n" for line in lines))
        try:
            simulate(build, "position_tb", [PACKAGE, RTL / "channel_estimator_continual.sv",
                                            RTL / "channel_estimator_position.sv", HERE / "position_tb.sv"],
                     [f"+stimulus={stimulus}", f"+outputs={outputs}"], {"POL": pol})
            got = []
            for line in outputs.read_text().splitlines():
                kind, *values = line.split()
                got.append((kind, *(int(v) for v in values)))
        except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
            ok &= result(False, f"{name}/simulation", str(error))
            continue
        want = position_reference(events, pol)
        difference = first_difference(got, want)
        ok &= result(difference is None, f"{name}/tracking",
                     f"{len(events)} symbols, positions, detections and margins bit exact" if difference is None
                     else f"entry {difference[0]}: rtl {difference[1]} model {difference[2]}")
        truth = [e[0] for e in events if e[2] == wf.USED_BINS]
        lasts = [g for g in got if g[0] == "last"]
        right = sum(1 for (_, p, lock), t in zip(lasts, truth) if lock and p == t)
        wrong = sum(1 for (_, p, lock), t in zip(lasts, truth) if lock and p != t)
        # the symbol at the jump carries the predicted position, because its own detection ends after its last bin
        ok &= result(wrong <= 1 and right >= len(lasts) - 14, f"{name}/locked_right",
                     f"{right} locked symbols at the sent position, {wrong} locked at a wrong one (the jump)")
    return ok


# service channel frames

def service_symbols(rng, cycles):
    """Per symbol: seen and message bits of both polarizations, position and lock. Frames are aligned
    to the pilot cycle, and some carry bit errors, lost bits or a position jump."""
    def frame_bits(cycle):
        frames = []
        for _ in range(2):
            message = wf.ServiceMessage(order=int(rng.choice(wf.ORDERS)),
                                        next_order=int(rng.choice(wf.ORDERS)),
                                        countdown=int(rng.integers(0, 8)),
                                        freq=int(rng.integers(-8192, 8192)),
                                        request=int(rng.integers(0, 8)))
            frame = wf.service_frame(message)
            if cycle % 5 == 3:
                frame[int(rng.integers(0, 42))] ^= 1

            # an order code outside 1 to 5 under a matching crc
            if cycle % 4 == 2:
                place = 8 + 3 * int(rng.integers(0, 2))
                frame[place:place + 3] = (0, 0, 0) if rng.integers(0, 2) else (1, 1, int(rng.integers(0, 2)))
                frame[wf.CRC_FIRST:] = [int(b) for b in format(wf.crc8(frame[8:wf.CRC_FIRST]), "08b")]
            frames.append(frame)
        return frames

    rows = []
    position, cycle = 17, 0
    bits = frame_bits(cycle)
    while cycle < cycles:
        seen = [1, 1]
        if cycle % 7 == 5 and position == 20:
            seen[1] = 0
        ok = 0 if (cycle % 11 == 9 and position == 30) else 1
        rows.append((seen[0] | seen[1] << 1, int(bits[0][position]) | int(bits[1][position]) << 1, position, ok))
        position = (position + 1) % wf.PILOT_CYCLE
        if cycle % 13 == 10 and position == 25:
            position = 27
        if position == 0:
            cycle += 1
            bits = frame_bits(cycle)
    return rows


def service_reference(rows):
    out = []
    collected = [[], []]
    for seen, message, position, ok in rows:
        for t in range(2):
            bit = (message >> t) & 1
            take = (seen >> t) & 1 and ok
            if take and position == 0:
                collected[t] = [bit]
            elif take and position == len(collected[t]) and position != 0:
                collected[t].append(bit)
            else:
                collected[t] = []
            if len(collected[t]) == wf.PILOT_CYCLE:
                parsed = wf.parse_service_frame(collected[t])
                out.append((t, int(parsed is not None), *wf.frame_fields(collected[t])))
                if parsed is not None:
                    assert (parsed.order, parsed.next_order, parsed.countdown, parsed.freq & 0x3FFF,
                            parsed.request) == out[-1][2:]
    return out


def service_case(build, quick):
    name = "channel_estimator_smoke/service"
    rng = np.random.default_rng(17)
    rows = service_symbols(rng, 12 if quick else 40)
    stimulus = build / "service_stimulus.txt"
    outputs = build / "service_outputs.txt"
    stimulus.write_text("".join(" ".join(str(x) for x in row) + "\n" for row in rows))
    try:
        simulate(build, "service_tb", [PACKAGE, RTL / "channel_estimator_service.sv", HERE / "service_tb.sv"],
                 [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        got = [tuple(int(x) for x in line.split()) for line in outputs.read_text().splitlines()]
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))
    want = service_reference(rows)
    difference = first_difference(got, want)
    good = sum(w[1] for w in want)
    return result(difference is None and 0 < good < len(want), f"{name}/frames",
                  f"{len(want)} frames, {good} with sync and crc, fields bit exact" if difference is None
                  else f"frame {difference[0]}: rtl {difference[1]} model {difference[2]}")


# channel update at pilot bins and the noise estimate

def update_entries(rng, symbols):
    """Pilot entries of a 2x2 channel in the order of a symbol's pilot bins, with gaps, edge values
    and two resets in traffic. Each entry is (gap, reset, last, tag, y_re, y_im, negative, quarter,
    gain_re, gain_im, h_re, h_im, count)."""
    entries = []
    truth = (rng.normal(size=(2, 2, wf.USED_BINS)) + 1j * rng.normal(size=(2, 2, wf.USED_BINS))) * 0.1
    truth[0, 0] += 0.18
    truth[1, 1] += 0.18
    for n in range(symbols):
        position = n % wf.PILOT_CYCLE
        state = rng.integers(0, 4, 2)
        angle = int(rng.integers(0, 1 << 24, 1)[0])
        cosine, sine = ei.phasor(angle)
        gain = (ei.rnd(int(cosine), 1), ei.rnd(int(sine), 1))
        if n % 7 == 3:
            gain = tuple(int(v) for v in rng.integers(-65536, 65536, 2))
        rows = []
        for t in range(2):
            bins = wf.pilot_bins(t, position)
            sign, quarter = ei.pilot_quarter(t, bins, int(state[t]))
            for index, u in enumerate(bins):
                for r in range(2):
                    pilot = sign[index] * 1j ** quarter[index] * np.exp(2j * np.pi * angle / 2**24)
                    y = truth[r, t, u] * pilot * 1.5 + (rng.normal() + 1j * rng.normal()) * 0.002
                    words = [int(np.clip(round(v * 2**15), -32768, 32767)) for v in (y.real, y.imag)]
                    estimate = truth[r, t, u] + (rng.normal() + 1j * rng.normal()) * 0.003
                    h = [int(np.clip(round(v * 2**15), -32767, 32767)) for v in (estimate.real, estimate.imag)]
                    count = int(rng.choice([0, 1, 2, 5, 63, 64, 64]))
                    if rng.random() < 0.05:
                        words = [int(v) for v in rng.choice([-32768, 32767], 2)]
                        h = [int(v) for v in rng.choice([-32767, 32767], 2)]
                        count = int(rng.choice([0, 64]))
                    gap = int(rng.integers(0, 6)) if rng.random() < 0.3 else 0
                    rows.append([gap, 0, 0, (u << 1) | r, *words, int(sign[index] < 0), int(quarter[index]),
                                 gain[0], gain[1], *h, count])
        # a full-scale entry against a large gain, whose channel word must saturate
        if n % 7 == 3:
            rows[0][4:13] = [32767, -32768, 0, 0, 65535, -65536, 0, 0, 0]
        rows[-1][2] = 1
        entries += rows
    # resets while an entry is in the pipeline, one of them on the last entry of a symbol
    for index in (len(entries) // 3, 64 * (symbols // 2) - 1):
        entries[index][0] = 0
        entries[index + 1][1] = int(rng.integers(1, 4))
    return entries


def update_reference(entries):
    out = []
    noise, total, seen = ei.NOISE_INIT, 0, 0
    for index, entry in enumerate(entries):
        gap, reset, last, tag, y_re, y_im, negative, quarter, g_re, g_im, h_re, h_im, count = entry
        if reset:
            out.append(("reset",))
            noise, total, seen = ei.NOISE_INIT, 0, 0
        lost = index + 1 < len(entries) and entries[index + 1][1]
        if lost:
            continue
        new_re, new_im, n, energy, over = ei.pilot_update(
            np.array([y_re]), np.array([y_im]), np.array([-1 if negative else 1]), np.array([quarter]), (g_re, g_im),
            np.array([h_re]), np.array([h_im]), np.array([count]))
        out.append(("entry", tag, int(new_re[0]), int(new_im[0]), int(n[0]), int(over > 0)))
        if count:
            total += int(energy[0])
            seen += 1
        if last:
            if seen:
                noise, saturated = ei.noise_update(noise, total, seen)
                out.append(("noise", noise, int(saturated)))
            total, seen = 0, 0
    return out


def update_case(build, quick):
    name = "channel_estimator_smoke/update"
    rng = np.random.default_rng(19)
    entries = update_entries(rng, 6 if quick else 20)
    stimulus = build / "update_stimulus.txt"
    outputs = build / "update_outputs.txt"
    stimulus.write_text("".join(" ".join(str(x) for x in entry) + "\n" for entry in entries))
    try:
        simulate(build, "update_tb", [PACKAGE, RTL / "channel_estimator_update.sv", HERE / "update_tb.sv"],
                 [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        got = []
        for line in outputs.read_text().splitlines():
            kind, *values = line.split()
            got.append((kind, *(int(v) for v in values)))
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))
    want = update_reference(entries)
    difference = first_difference(got, want)
    updates = sum(1 for w in want if w[0] == "entry")
    noises = sum(1 for w in want if w[0] == "noise")
    clipped = sum(w[5] for w in want if w[0] == "entry")
    limit = (1 << (ei.CHANNEL_BITS - 1)) - 1
    full = sum(1 for w in want if w[0] == "entry" and limit in (abs(w[2]), abs(w[3])))
    return result(difference is None and full > 0 and clipped > full and noises > 0, f"{name}/entries",
                  f"{updates} channel updates, {noises} noise words, {clipped} saturating entries ({full} at a "
                  f"full-scale channel word), two resets, bit exact" if difference is None
                  else f"line {difference[0]}: rtl {difference[1]} model {difference[2]}")


# angle of a vector

def cordic_vectors(rng, count):
    rows = []
    for n in range(count):
        size = int(rng.integers(0, 40))
        x, y = (int(v) for v in rng.integers(-(1 << 39), 1 << 39, 2) >> (39 - size))
        gap = int(rng.integers(0, 30)) if rng.random() < 0.2 else 0
        rows.append([gap, 0, x, y])
    limit = 1 << 39
    for x, y in ((0, 0), (-limit, 0), (0, -limit), (-limit, -limit), (limit - 1, limit - 1), (-1, 0), (0, 1), (1, 0),
                 (-5, 0), (3, -3), (-(1 << 20), 1), ((1 << 20) - 1, -(1 << 20))):
        rows.append([0, 0, x, y])
    rows[count // 2][0] = 0
    rows[count // 2 + 1][1] = 3
    return rows


def cordic_case(build, quick):
    name = "channel_estimator_smoke/cordic"
    rng = np.random.default_rng(20)
    rows = cordic_vectors(rng, 100 if quick else 400)
    stimulus = build / "cordic_stimulus.txt"
    outputs = build / "cordic_outputs.txt"
    stimulus.write_text("".join(" ".join(str(x) for x in row) + "\n" for row in rows))
    try:
        simulate(build, "cordic_tb", [PACKAGE, RTL / "channel_estimator_cordic.sv", HERE / "cordic_tb.sv"],
                 [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        got = [tuple(line.split()[:1]) + tuple(int(v) for v in line.split()[1:])
               for line in outputs.read_text().splitlines()]
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))
    want = []
    worst = 0.0
    for index, (_, reset, x, y) in enumerate(rows):
        if reset:
            want.append(("reset",))
        if index + 1 < len(rows) and rows[index + 1][1]:
            continue
        angle = ei.vector_angle(x, y)
        want.append(("angle", angle))
        if x or y:
            error = np.angle(np.exp(1j * (angle / 2**24 * 2 * np.pi - np.arctan2(y, x))))
            worst = max(worst, abs(error))
    difference = first_difference(got, want)
    ok = result(difference is None, f"{name}/angles",
                f"{len(want) - 1} angles bit exact, one vector dropped by a reset" if difference is None
                else f"line {difference[0]}: rtl {difference[1]} model {difference[2]}")
    return ok & result(worst < 2e-5, f"{name}/accuracy", f"largest error {worst:.1e} rad against atan2")


# llr gain of a stream

def llr_jobs(rng, count):
    rows = []
    for n in range(count):
        scale = float(rng.choice([0.5, 5.6, 20.0]))
        w = [int(np.clip(round(v), -65536, 65535)) for v in rng.normal(0, scale * 2**ei.W_FRAC, 4)]
        if n % 5 == 0:
            w[2] = w[3] = 0
        noise = int(min(max(rng.lognormal(np.log(85000), 1.5), 0), 2**32 - 1))
        gap = int(rng.integers(0, 30)) if rng.random() < 0.2 else 0
        rows.append([gap, 0, n % 1024, *w, noise])
    low = -65536

    # with this weight the denominator reaches the limit at a noise of 2**20, and the quotient falls from 131,072
    # to 131,068 over the last five noise words
    edge = 1 << (ei.W_FRAC - 1)
    for w, noise in (([0, 0, 0, 0], 85000), ([23000, -4000, 300, 12], 0), ([low, low, low, low], 2**32 - 1),
                     ([low, low, low, low], 1), ([1, 0, 0, 0], 2**32 - 1), ([65535, 65535, 65535, 65535], 7),
                     ([3, 0, 0, 0], 1 << 20), ([4, 0, 0, 0], 1 << 20), ([5, 0, 0, 0], 1 << 20),
                     ([edge, 0, 0, 0], 1 << 20), ([edge, 0, 0, 0], (1 << 20) + 1), ([edge, 0, 0, 0], 2097150),
                     ([edge, 0, 0, 0], 2097153), ([edge, 0, 0, 0], 2097171), ([edge, 0, 0, 0], 2097186),
                     ([edge, 0, 0, 0], 2097201)):
        rows.append([0, 0, len(rows) % 1024, *w, noise])
    # the job ahead of the reset has time to leave the divider, so the reset drops exactly one
    rows[count // 2 - 1][0] = 40
    rows[count // 2][0] = 0
    rows[count // 2 + 1][1] = 2
    return rows


def llr_case(build, quick):
    name = "channel_estimator_smoke/llr"
    rng = np.random.default_rng(21)
    rows = llr_jobs(rng, 100 if quick else 500)
    stimulus = build / "llr_stimulus.txt"
    outputs = build / "llr_outputs.txt"
    stimulus.write_text("".join(" ".join(str(x) for x in row) + "\n" for row in rows))
    try:
        simulate(build, "llr_tb", [PACKAGE, RTL / "channel_estimator_llr.sv", HERE / "llr_tb.sv"],
                 [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        got = [tuple(line.split()[:1]) + tuple(int(v) for v in line.split()[1:])
               for line in outputs.read_text().splitlines()]
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))
    want = []
    for index, (_, reset, tag, *values) in enumerate(rows):
        if reset:
            want.append(("reset",))
        if index + 1 < len(rows) and rows[index + 1][1]:
            continue
        want.append(("llr", tag, ei.llr_gain(values[:4], values[4])))
    difference = first_difference(got, want)
    limited = sum(1 for w in want if w[0] == "llr" and w[2] == 65535)
    return result(difference is None and 0 < limited < len(want) * 3 // 4, f"{name}/gains",
                  f"{len(want) - 1} gains bit exact, {limited} at the limit, one job dropped by a reset"
                  if difference is None else f"line {difference[0]}: rtl {difference[1]} model {difference[2]}")


# timing slope of the continual pilots

def slope_jobs(rng, count):
    """Twelve entries a job, the six continual bins of A and then of B, from a channel with a
    phase slope, noise and edge cases."""
    jobs = []
    for n in range(count):
        gain = [0.18, 0.02] if n % 2 else [0.03, 0.2]
        slope = float(rng.normal(0, 0.01 if n % 4 else 0.2))
        entries = []
        for t in range(2):
            state = int(rng.integers(0, 4))
            sign, quarter = ei.pilot_quarter(t, ei.CONTINUAL[t], state)
            for index, u in enumerate(ei.CONTINUAL[t]):
                k = int(ei.K_OF_U[u])
                h = gain[t] * np.exp(2j * np.pi * rng.random())
                pilot = sign[index] * 1j ** quarter[index] * 1.5
                y = h * pilot * np.exp(1j * slope * k) + (rng.normal() + 1j * rng.normal()) * 0.01
                words = [int(np.clip(round(v * 2**15), -32768, 32767)) for v in (y.real, y.imag)]
                estimate = h + (rng.normal() + 1j * rng.normal()) * 0.002
                channel = [int(np.clip(round(v * 2**15), -32767, 32767)) for v in (estimate.real, estimate.imag)]
                if n % 9 == 4:
                    words = [int(v) for v in rng.choice([-32768, 32767], 2)]
                    channel = [int(v) for v in rng.choice([-32767, 32767], 2)]
                if n % 11 == 6 and t == 1:
                    channel = [0, 0]
                if n % 13 == 7:
                    words = [int(v) for v in rng.integers(-3, 4, 2)]
                entries.append([0, 0, *words, int(sign[index] < 0), int(quarter[index]), *channel, k])
        if rng.random() < 0.3:
            entries[int(rng.integers(0, 12))][0] = int(rng.integers(1, 20))
        jobs.append(entries)
    # the all-zero job and a reset in the middle of the solve of one job
    jobs.append([[0, 0, 0, 0, 0, 0, 0, 0, int(ei.K_OF_U[u])] for t in range(2) for u in ei.CONTINUAL[t]])
    middle = count // 2
    jobs[middle][-1][0] = 60
    jobs[middle + 1][0][1] = 3
    return jobs


def slope_reference(jobs):
    out = []
    for index, job in enumerate(jobs):
        if job[0][1]:
            out.append(("reset",))
        if index + 1 < len(jobs) and jobs[index + 1][0][1]:
            continue
        terms, ks = [], []
        for t in range(2):
            rows = np.array(job[6 * t:6 * t + 6], dtype=np.int64)
            a_re, a_im = ei.times_conj_quarter(rows[:, 2], rows[:, 3], np.where(rows[:, 4] == 1, -1, 1), rows[:, 5])
            h_re, h_im = rows[:, 6], rows[:, 7]
            terms.append((a_re * h_re + a_im * h_im, a_im * h_re - a_re * h_im))
            ks.append([int(x) for x in rows[:, 8]])
        value, saturated = ei.timing_residual(terms, ks)
        out.append(("residual", int(value), int(bool(saturated))))
    return out


def slope_case(build, quick):
    name = "channel_estimator_smoke/slope"
    rng = np.random.default_rng(22)
    jobs = slope_jobs(rng, 60 if quick else 300)
    stimulus = build / "slope_stimulus.txt"
    outputs = build / "slope_outputs.txt"
    stimulus.write_text("".join(" ".join(str(x) for x in entry) + "\n" for job in jobs for entry in job))
    try:
        simulate(build, "slope_tb", [PACKAGE, RTL / "channel_estimator_slope.sv", HERE / "slope_tb.sv"],
                 [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        got = [tuple(line.split()[:1]) + tuple(int(v) for v in line.split()[1:])
               for line in outputs.read_text().splitlines()]
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))
    want = slope_reference(jobs)
    difference = first_difference(got, want)
    saturated = sum(w[2] for w in want if w[0] == "residual")
    zero = sum(1 for w in want if w[0] == "residual" and w[1] == 0)
    return result(difference is None and saturated > 0 and zero > 0, f"{name}/residuals",
                  f"{len(want) - 1} residuals bit exact, {saturated} saturated, {zero} zero, one job dropped by a reset"
                  if difference is None else f"line {difference[0]}: rtl {difference[1]} model {difference[2]}")


# path phases and the transmit gains

PHASES_SOURCES = ["channel_estimator_phases", "channel_estimator_cordic",
                  "channel_estimator_sine_rom"]


def phases_reference(entries, has, first):
    """Angles and gains of one job of 24 entries, receiver A's then B's, each polarization's six
    continual bins in turn."""
    if first:
        difference, transmit = 0, [0, 0]
    else:
        sums = [[(0, 0), (0, 0)] for _ in range(2)]
        for r in range(2):
            for t in range(2):
                rows = np.array(entries[12 * r + 6 * t:12 * r + 6 * t + 6], dtype=np.int64)
                a_re, a_im = ei.times_conj_quarter(rows[:, 0], rows[:, 1], np.where(rows[:, 2] == 1, -1, 1), rows[:, 3])
                if has[r]:
                    sums[r][t] = (int(np.sum(a_re * rows[:, 4] + a_im * rows[:, 5])),
                                  int(np.sum(a_im * rows[:, 4] - a_re * rows[:, 5])))
        difference, transmit, _ = ei.path_phases(sums, has)
    gains = [tuple(ei.rnd(int(v), 1) for v in ei.phasor(angle)) for angle in transmit]
    return ("phases", difference, transmit[0], transmit[1], *gains[0], *gains[1])


def phases_jobs(rng, count):
    jobs = []
    for n in range(count):
        has = {3: (True, False), 5: (False, True)}.get(n % 7, (True, True))
        first = n % 11 == 4
        d = 2 * np.pi * rng.random()
        tau = 2 * np.pi * rng.random(2)
        entries = []
        for r in range(2):
            for t in range(2):
                state = int(rng.integers(0, 4))
                sign, quarter = ei.pilot_quarter(t, ei.CONTINUAL[t], state)
                for index in range(6):
                    h = (0.18 if r == t else 0.02) * np.exp(2j * np.pi * rng.random())
                    pilot = sign[index] * 1j ** quarter[index] * 1.5
                    y = h * pilot * np.exp(1j * (tau[t] - (d if r == 0 else 0)))
                    y += (rng.normal() + 1j * rng.normal()) * 0.01
                    words = [int(np.clip(round(v * 2**15), -32768, 32767)) for v in (y.real, y.imag)]
                    estimate = [int(np.clip(round(v * 2**15), -32767, 32767)) for v in (h.real, h.imag)]
                    if n % 9 == 2:
                        words = [int(v) for v in rng.choice([-32768, 32767], 2)]
                        estimate = [int(v) for v in rng.choice([-32767, 32767], 2)]
                    if n % 13 == 6:
                        estimate = [0, 0]
                    entries.append([*words, int(sign[index] < 0), int(quarter[index]), *estimate])
        jobs.append((entries, has, first))
    return jobs


def phases_rows(jobs, reset_job=None):
    rows = []
    for number, (entries, has, first) in enumerate(jobs):
        for index, entry in enumerate(entries):
            gap = 60 if reset_job is not None and number == reset_job - 1 and index == len(entries) - 1 else 0
            reset = 3 if reset_job is not None and number == reset_job + 1 and index == 0 else 0
            rows.append([gap, reset, int(has[0]) | int(has[1]) << 1, int(first), *entry])
    return rows


def phases_case(build, quick):
    name = "channel_estimator_smoke/phases"
    rng = np.random.default_rng(23)
    jobs = phases_jobs(rng, 30 if quick else 120)
    middle = len(jobs) // 2
    rows = phases_rows(jobs, middle)
    stimulus = build / "phases_stimulus.txt"
    outputs = build / "phases_outputs.txt"
    stimulus.write_text("".join(" ".join(str(x) for x in row) + "\n" for row in rows))
    try:
        simulate(build, "phases_tb", [PACKAGE] + [RTL / f"{m}.sv" for m in PHASES_SOURCES] + [HERE / "phases_tb.sv"],
                 [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        got = [tuple(line.split()[:1]) + tuple(int(v) for v in line.split()[1:])
               for line in outputs.read_text().splitlines()]
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))
    want = []
    for number, job in enumerate(jobs):
        if number == middle + 1:
            want.append(("reset",))
        if number != middle:
            want.append(phases_reference(*job))
    difference = first_difference(got, want)
    single = sum(1 for _, has, _ in jobs if not all(has))
    firsts = sum(1 for _, _, first in jobs if first)
    return result(difference is None, f"{name}/angles",
                  f"{len(want) - 1} jobs bit exact, {single} with one receiver, {firsts} first symbols, one job "
                  f"dropped by a reset" if difference is None
                  else f"line {difference[0]}: rtl {difference[1]} model {difference[2]}")


# the parts on the operands of the integer model over a link

def traced_link(symbols):
    """Trace of the integer estimator over a link with all four oscillators, the offsets of the MER
    study and receiver B lost for four symbols."""
    from xpic import channel as ch
    from xpic import link
    config = ch.ChannelConfig(snr_db=38.0, xpd_db=20.0, phase_noise=ch.OSCILLATORS, tx_offset_hz=(46.0e3, 47.0e3),
                              rx_offset_hz=(-31.0e3, 44.0e3), nco_error_hz=(0.8, -0.8), adc_ppm=(10.0, -8.0), seed=7)
    rng = np.random.default_rng(config.seed + 1000)
    tx, _, _, _ = link.transmit(symbols, (10, 10), rng)
    received, slips, _, _ = ch.propagate(tx, config, rng)
    estimator = ei.IntegerEstimator(trace=True)
    for n in range(symbols):
        has = (True, not symbols - 10 <= n < symbols - 6)
        estimator.process(ei.fd_words(received[:, n]), slips[:, n], n % wf.PILOT_CYCLE, has=has, symbol=n)
    return estimator.trace


def run_part(build, tb, module, rows, defines=None, plusargs=()):
    stimulus = build / f"link_{tb}_stimulus.txt"
    outputs = build / f"link_{tb}_outputs.txt"
    stimulus.write_text("".join(" ".join(str(x) for x in row) + "\n" for row in rows))
    simulate(build, tb, [PACKAGE, RTL / f"{module}.sv", HERE / f"{tb}.sv"],
             [f"+stimulus={stimulus}", f"+outputs={outputs}", *plusargs], defines)
    return [line.split() for line in outputs.read_text().splitlines()]


def link_case(build, quick):
    name = "channel_estimator_smoke/link"
    trace = traced_link(50 if quick else 90)
    ok = True
    try:
        # timing slope, one job per receiver and symbol
        rows = [[0, 0, *entry] for entries, _, _ in trace["slope"] for entry in entries]
        got = [(int(v), int(f)) for _, v, f in run_part(build, "slope_tb", "channel_estimator_slope", rows)]
        want = [(value, int(flag)) for _, value, flag in trace["slope"]]
        ok &= result(got == want, f"{name}/slope", f"{len(want)} residuals of the model bit exact" if got == want
                     else f"first difference {first_difference(got, want)}")

        # path phases and gains, one job a symbol
        jobs = [(entries, has, first) for entries, has, first, _, _, _ in trace["phases"]]
        stimulus = build / "link_phases_stimulus.txt"
        outputs = build / "link_phases_outputs.txt"
        stimulus.write_text("".join(" ".join(str(x) for x in row) + "\n" for row in phases_rows(jobs)))
        simulate(build, "phases_tb", [PACKAGE] + [RTL / f"{m}.sv" for m in PHASES_SOURCES] + [HERE / "phases_tb.sv"],
                 [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        got = [tuple(int(v) for v in line.split()[1:]) for line in outputs.read_text().splitlines()]
        want = [(d, *tau, *gains[0], *gains[1]) for _, _, _, d, tau, gains in trace["phases"]]
        ok &= result(got == want, f"{name}/phases", f"{len(want)} path phases and gains of the model bit exact"
                     if got == want else f"first difference {first_difference(got, want)}")

        # receive-phase difference and transmit phases
        rows = [[0, 0, x, y] for x, y, _ in trace["angle"]]
        got = [int(v) for _, v in run_part(build, "cordic_tb", "channel_estimator_cordic", rows)]
        want = [angle for _, _, angle in trace["angle"]]
        ok &= result(got == want, f"{name}/angle", f"{len(want)} angles of the model bit exact" if got == want
                     else f"first difference {first_difference(got, want)}")

        # channel update and noise, the last entry of each symbol before its noise word
        rows, want = [], []
        for index, item in enumerate(trace["update"]):
            if item[0] == "noise":
                want.append(("noise", item[1]))
            else:
                rows.append([0, 0, 0, *item[0]])
                want.append(("entry", item[0][0], *item[1]))
                # the unit updates the noise after the last entry of a symbol, 64 entries a symbol
                if len(rows) % 64 == 0:
                    rows[-1][2] = 1
        got = []
        for fields in run_part(build, "update_tb", "channel_estimator_update", rows):
            got.append(("noise", int(fields[1])) if fields[0] == "noise" else ("entry", *(int(v) for v in fields[1:5])))
        ok &= result(got == want, f"{name}/update",
                     f"{len(rows)} channel updates and {sum(1 for w in want if w[0] == 'noise')} noise words of the "
                     f"model bit exact" if got == want else f"first difference {first_difference(got, want)}")

        # llr gains of the refreshed bins and of the single-polarization jobs
        rows = [[0, 0, index % 1024, *w, noise] for index, (w, noise, _) in enumerate(trace["llr"])]
        got = [int(v) for _, _, v in run_part(build, "llr_tb", "channel_estimator_llr", rows)]
        want = [value for _, _, value in trace["llr"]]
        ok &= result(got == want, f"{name}/llr", f"{len(want)} llr gains of the model bit exact" if got == want
                     else f"first difference {first_difference(got, want)}")

        # weights of the refreshed bins and of the single-polarization jobs
        rows = [[u, *h, noise] for u, h, noise, _, _, _ in trace["mmse"]]
        got = [tuple(int(v) for v in fields[1:13]) for fields in
               run_part(build, "mmse_tb", "channel_estimator_mmse", rows, {"BANKS": 2}, ["+ready=100"])]
        want = [tuple(words + singles) for _, _, _, words, singles, _ in trace["mmse"]]
        ok &= result(got == want, f"{name}/mmse", f"{len(want)} weight jobs of the model bit exact" if got == want
                     else f"first difference {first_difference(got, want)}")
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))
    return ok


# the parts in a chain on waveform symbols

def chain_case(build, quick):
    """Both received polarizations of a link whose continual pilots carry service frames go through
    the position trackers, the pairing, a zero rotation, the dqpsk detection and the frame receiver."""
    name = "channel_estimator_smoke/chain"
    rng = np.random.default_rng(18)
    count, first_position, skew, base = (100 if quick else 150), 30, 30, 300
    cycles = base + wf.CYCLES_PER_SYMBOL * (count + 1)
    lines = [[(0, 0, 0, 0, 0, 0)] * cycles for _ in range(2)]
    channel = np.zeros((2, 2, wf.USED_BINS), dtype=complex)
    for r in range(2):
        for t in range(2):
            size = 1.0 if r == t else 0.15
            ripple = 1 + 0.2 * np.cos(np.arange(wf.USED_BINS) / 30 + r + 2 * t)
            channel[r, t] = size * ripple * np.exp(2j * np.pi * rng.random())
    messages = {}
    state = [0, 0]
    steps = {}
    for n in range(count):
        position = (first_position + n) % wf.PILOT_CYCLE
        frame_index = (first_position + n) // wf.PILOT_CYCLE
        tx = []
        for t in range(2):
            if (t, frame_index) not in messages:
                messages[t, frame_index] = wf.ServiceMessage(
                    order=int(rng.choice(wf.ORDERS)), next_order=int(rng.choice(wf.ORDERS)),
                    countdown=int(rng.integers(0, 8)), freq=int(rng.integers(-8192, 8192)),
                    request=int(rng.integers(0, 8)))
            bit = int(wf.service_frame(messages[t, frame_index])[position])
            step = wf.dqpsk_step(bit, int(rng.integers(0, 2)))
            steps[t, n] = step
            state[t] = (state[t] + step) % 4
            data = wf.qam_map(rng.integers(0, 16, wf.DATA_BINS), 4)
            tx.append(wf.assemble_symbol(t, position, data, state[t]))
        for r in range(2):
            y = channel[r, 0] * tx[0] + channel[r, 1] * tx[1]
            y = y + 0.03 * (rng.normal(size=wf.USED_BINS) + 1j * rng.normal(size=wf.USED_BINS))
            words = np.clip(np.round(y * 0.177 * 32768), -32768, 32767)
            cycle = base + n * wf.CYCLES_PER_SYMBOL + r * skew
            for u in range(wf.USED_BINS):
                lines[r][cycle] = (1, int(u == 0), u, int(words[u].real), int(words[u].imag), (0x4000 * r + n))
                cycle += 2 if u == wf.HALF_USED - 1 else 1
    stimulus = build / "chain_stimulus.txt"
    outputs = build / "chain_outputs.txt"
    # one reset in traffic, in the middle of a symbol of the second frame
    reset = np.zeros(cycles, dtype=int)
    reset_symbol = 56
    reset_start = base + reset_symbol * wf.CYCLES_PER_SYMBOL + 200
    reset[reset_start:reset_start + 30] = 1
    stimulus.write_text("".join(" ".join(str(x) for x in lines[0][c] + lines[1][c] + (int(reset[c]),)) + "\n"
                                for c in range(cycles)))
    sources = [PACKAGE] + [RTL / f"channel_estimator_{part}.sv" for part in
                           ("continual", "sine_rom", "position", "intake", "pairing", "rotator", "dqpsk", "service")]
    try:
        simulate(build, "chain_tb", sources + [HERE / "chain_tb.sv"], [f"+stimulus={stimulus}", f"+outputs={outputs}"])
        log = [line.split() for line in outputs.read_text().splitlines()]
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return result(False, f"{name}/simulation", str(error))

    ok = True
    records = [[int(x) for x in entry[1:]] for entry in log if entry[0] == "rec"]
    joined = [r for r in records if r[2]]
    wrong_position = [r for r in records if (r[0] or r[1]) and r[3] != (first_position + r[4]) % wf.PILOT_CYCLE]
    ok &= result(len(joined) >= count - 14 and not wrong_position, f"{name}/pairing",
                 f"{len(records)} records, {len(joined)} in 2x2, {len(wrong_position)} with a wrong position")

    checked, wrong = 0, []
    symbol = None
    for entry in log:
        if entry[0] == "rec":
            symbol = int(entry[5]) if int(entry[1]) else None
        elif entry[0] == "step" and symbol is not None:
            seen, step_a, step_b = (int(x) for x in entry[1:4])
            for t, step in ((0, step_a), (1, step_b)):
                if (seen >> t) & 1:
                    checked += 1
                    if step != steps[t, symbol]:
                        wrong.append((symbol, t, step, steps[t, symbol]))
    ok &= result(checked >= 2 * (count - 16) and not wrong, f"{name}/dqpsk",
                 f"{checked} steps against the sent ones, {len(wrong)} wrong"
                 + (f", first {wrong[0]}" if wrong else ""))

    frames = [[int(x) for x in entry[1:]] for entry in log if entry[0] == "frame"]
    good = [f for f in frames if f[1]]
    sent = {(t, m.order, m.next_order, m.countdown, m.freq & 0x3FFF, m.request) for (t, _), m in messages.items()}
    unknown = [f for f in good if (f[0], *f[2:]) not in sent]
    # the frame that the reset cuts is lost
    expected = 2 * ((first_position + count) // wf.PILOT_CYCLE - 2)
    ok &= result(len(good) >= expected and not unknown and len(good) == len(frames), f"{name}/service",
                 f"{len(good)} of {len(frames)} frames with sync and crc, each one that was sent, at least {expected} "
                 f"expected with a reset at symbol {reset_symbol}")
    return ok


CASES = {"pairing": pairing_case, "pilots": pilots_case, "position": position_case, "dqpsk": dqpsk_case,
         "service": service_case, "rotator": rotator_case, "mmse": mmse_case, "mmse_edge": mmse_edge_case,
         "update": update_case,
         "cordic": cordic_case, "llr": llr_case, "slope": slope_case,
         "phases": phases_case,
         "link": link_case,
         "chain": chain_case}


def main():
    global RTL
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "channel_estimator" / "smoke"))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--case", action="append", choices=list(CASES))
    parser.add_argument("--rtl", help="folder that replaces rtl/channel_estimator, to run a changed copy")
    args = parser.parse_args()
    if args.rtl:
        RTL = Path(args.rtl).resolve()
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    failed = False
    for case in args.case or list(CASES):
        failed |= not CASES[case](build, args.quick)
    for top, counts in UNKNOWN.items():
        ok = all(count == 0 for count in counts)
        failed |= not result(ok, f"channel_estimator_smoke/{top}/known_outputs",
                             f"{len(counts)} runs, cycles with an unknown control output: {counts}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
