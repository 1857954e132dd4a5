import importlib.util
from pathlib import Path

import numpy as np

# the unit testbench's log reader and model replay are shared
_SPEC = importlib.util.spec_from_file_location(
    "transmit_chain_run", Path(__file__).resolve().parents[1] / "units" / "transmit_chain" / "run.py")
unit = importlib.util.module_from_spec(_SPEC)
_SPEC.loader.exec_module(unit)

ORDER = 2
BLOCK = 50 * ORDER


def write_bytes(path, pairs, seed=41):
    """Blocks of A and B at 4-QAM, the order in force while no far frame has settled the loop."""
    rng = np.random.default_rng(seed)
    with open(path, "w") as handle:
        for _ in range(pairs):
            for index, value in enumerate(rng.integers(0, 256, 2 * BLOCK)):
                handle.write(f"{int(index == 0)} {int(value):02x}\n")


def read_words(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            rows.append((int(fields[0], 16) << 16) | int(fields[1], 16))
    return rows


def compare(folder, bytes_path):
    """Results (name, ok, detail) of the coded bytes at the pins and the DAC lanes against the model."""
    log = folder / "tx.txt"
    if not log.is_file():
        return [(name, False, "no transmit capture written") for name in ("coded_bits", "dac_capture")]
    segments, _, _, end = unit.read_log(log)
    if end is None or len(segments) != 1:
        return [(name, False, f"capture has {len(segments)} reset segments and {'an' if end else 'no'} end line")
                for name in ("coded_bits", "dac_capture")]
    segment = segments[0]

    # pairs follow the cb_first flags of the file
    offered = [tuple(int(v, 16) if n else int(v) for n, v in enumerate(line.split()))
               for line in Path(bytes_path).read_text().splitlines()]
    taken = segment["bytes"]
    pair = -1
    rebuilt = []
    for cycle, value, first, _ in taken:
        if first:
            pair += 1
            segment["pairs"][pair] = dict(cycle=cycle, target=pair, sizes=(BLOCK, BLOCK), bytes=[], cycles=[])
        rebuilt.append((cycle, value, first, pair))
    segment["bytes"] = rebuilt
    same = [(first, value) for _, value, first, _ in rebuilt] == offered[:len(rebuilt)]
    orders = {s["orders"] for s in segment["starts"]}

    symbols, errors, discards, freed = unit.rebuild(segment)
    segment["freed"] = freed
    per_run, write_errors, count, compared = unit.check_writes(segment, symbols)
    bus_errors = unit.check_bus([segment], [(segment, symbols)])
    stalled = 0
    changes = segment["ready"] + [(end[0], None)]
    for (cycle, value), (following, _) in zip(changes, changes[1:]):
        if value == 0 and segment["bytes"] and cycle < segment["bytes"][-1][0]:
            stalled += following - cycle
    fillers = sum(s["record"].filler for s in symbols)
    pulses = [p for _, p in segment["pulses"]]
    problems = errors + write_errors + bus_errors
    if not same:
        problems.append("the bytes taken differ from the bytes offered")
    if orders != {(ORDER, ORDER)}:
        problems.append(f"orders in force {sorted(orders)}, 4-QAM expected")
    if pulses:
        problems.append(f"pulses {sorted(set(pulses))}")
    results = [("coded_bits", not problems and len(rebuilt) >= 4 * BLOCK and count >= 4,
                "; ".join(problems[:2]) if problems else
                f"{len(rebuilt)} bytes taken at the pins in order with cb_ready low for {stalled} cycles, "
                f"{len(symbols)} symbols ({fillers} filler), {compared} FIFO samples per polarization bit exact "
                f"with the model")]

    # DAC pins
    if not per_run or not per_run[0][0]:
        results.append(("dac_capture", False, "no FIFO samples to compare the DAC words with"))
        return results
    run_a, run_b = (np.array(run, dtype=np.int64) for run in per_run[0])
    words_a, _ = unit.model.dac_words(run_a[:, 0], run_a[:, 1])
    words_b, _ = unit.model.dac_words(run_b[:, 0], run_b[:, 1])
    expected = unit.lane_rows(words_a, words_b)
    captured = [(0, row, 1) for row in read_words(folder / "dac_words.txt")]
    lane_words, _, lane_errors = unit.compare_rows(captured, expected, False)
    results.append(("dac_capture", not lane_errors and lane_words > 4 * 576 * 3,
                    "; ".join(lane_errors) if lane_errors else
                    f"{lane_words} words per polarization at the DAC pins bit exact with the model"))
    return results
