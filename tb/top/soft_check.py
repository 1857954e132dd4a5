import json
from pathlib import Path

import numpy as np

import soft_chain as sc

USED_BINS = 432
WORDS = 400
READY_EDGES = 3
HEADER_FIELDS = ("symbol", "position", "order_a", "order_b", "state_a", "state_b", "blanked_a", "blanked_b",
                 "erased_a", "erased_b", "filler", "gain_a_i", "gain_a_q", "gain_b_i", "gain_b_q", "pair_a",
                 "pair_b")


class CaptureError(Exception):
    pass


def read_records(path):
    """Records at the estimator output (header fields, dp cycle and the 432 rows of bin fields), the dp cycle
    and fd_ok of each polarization's last bin by fd_symbol, the pairing's late events and the testbench's
    marks."""
    records = []
    arrivals = [{}, {}]
    late = [[], []]
    marks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "rec" and len(fields) == 19:
            values = [int(field) for field in fields[1:]]
            records.append({"fields": dict(zip(HEADER_FIELDS, values[:17])), "cycle": values[17], "bins": []})
        elif fields and fields[0] == "bin" and len(fields) == 15 and records:
            records[-1]["bins"].append([int(field) for field in fields[1:]])
        elif fields and fields[0] == "end" and len(fields) == 5:
            arrivals[int(fields[1])].setdefault(int(fields[2]), (int(fields[3]), int(fields[4])))
        elif fields and fields[0] == "late" and len(fields) == 3:
            late[int(fields[1])].append(int(fields[2]))
        elif fields and fields[0] == "mark" and len(fields) == 3:
            marks[fields[1]] = int(fields[2])
        else:
            raise CaptureError(f"{Path(path).name} line {number} unparsed: {line[:60]}")
    for record in records:
        record["bins"] = np.array(record["bins"], dtype=np.int64).reshape(-1, 14)
    return records, arrivals, late, marks


def read_passes(path):
    records = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "rec":
            records.append({"symbol": int(fields[1]), "rows": []})
        elif len(fields) == 8 and records:
            records[-1]["rows"].append([int(field) for field in fields])
        else:
            raise CaptureError(f"{Path(path).name} line {number} unparsed: {line[:60]}")
    for record in records:
        record["rows"] = np.array(record["rows"], dtype=np.int64).reshape(-1, 8)
    return records


def read_words(path):
    """Words at the pins (first, data, edges since ss_ready fell) and the count of edges with ss_ready low,
    None when the capture was not closed."""
    words = []
    low_edges = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("0", "1"):
            words.append((int(fields[0]), int(fields[1], 16), int(fields[2])))
        elif len(fields) == 2 and fields[0] == "ready_low":
            low_edges = int(fields[1])
        else:
            raise CaptureError(f"{Path(path).name} line {number} unparsed: {line[:60]}")
    return words, low_edges


def read_fd(path):
    """Whole fd records of an fd_capture file by fd_symbol, the other lines skipped."""
    records = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields[0] != "fd":
            continue
        if len(fields) != 8:
            raise CaptureError(f"{Path(path).name} line {number} unparsed: {line[:60]}")
        symbol, u, i, q, ok, slip, first = (int(field) for field in fields[1:])
        if first:
            current = {"symbol": symbol, "ok": ok, "slip": slip, "i": [], "q": []}
        if current is None or u != len(current["i"]):
            current = None
            continue
        current["i"].append(i)
        current["q"].append(q)
        current["ok"] = current["ok"] and ok
        if u == USED_BINS - 1:
            current["i"] = np.array(current["i"], dtype=np.int64)
            current["q"] = np.array(current["q"], dtype=np.int64)
            records[symbol] = current
            current = None
    return records


def rtl_header(record):
    f = record["fields"]
    return {
        "symbol": f["symbol"], "position": f["position"], "orders": (f["order_a"], f["order_b"]),
        "states": (f["state_a"], f["state_b"]), "blanked": (f["blanked_a"], f["blanked_b"]),
        "erased": (f["erased_a"], f["erased_b"]), "filler": f["filler"],
        "gains": (f["gain_a_i"], f["gain_a_q"], f["gain_b_i"], f["gain_b_q"]),
        "pairs": (None if f["erased_a"] else f["pair_a"], None if f["erased_b"] else f["pair_b"]),
    }


def compared_range(rtl, marks):
    """Records up to the first that carries a B symbol from after the rejoin, and how many of them were made
    before ADC B stopped."""
    stop = marks.get("adc_b_stop")
    rejoin = marks.get("adc_b_rejoin")
    end = len(rtl)
    for index, record in enumerate(rtl):
        if rtl_header(record)["pairs"][1] is not None and rejoin is not None and record["cycle"] >= rejoin:
            end = index
            break
    before = sum(1 for record in rtl[:end] if stop is None or record["cycle"] < stop)
    return end, before


def model_pairs(vectors, arrivals, marks, after):
    """Pairs by the specification's rules: positions from the model of the position tracker, windows on the
    RTL's arrival cycles, and ADC B's records only up to the rejoin, as the RTL delivered them after its
    stop."""
    params = json.loads((vectors / "params.json").read_text())
    truth = params["truth"]
    records = [sc.read_records(vectors / f"fd_{name}.txt") for name in ("a", "b")]
    _, wrong = sc.usable_symbols(records, truth)

    # B's records that leave symbol_sync between its stop and the rejoin hold samples from both sides of the
    # outage, which the model cannot know, so they are taken as the RTL delivered them
    rejoin = marks.get("adc_b_rejoin")
    kept = [{symbol: cycle for symbol, (cycle, _) in arrivals[0].items()},
            {symbol: cycle for symbol, (cycle, _) in arrivals[1].items() if rejoin is None or cycle < rejoin}]
    for symbol, record in after.items():
        if symbol in kept[1]:
            records[1][symbol] = record
    pairs, late = sc.window_pairs(records, truth, kept)
    return pairs, late, wrong


def rtl_pairs(vectors, rtl):
    """Pairs exactly as the RTL's record headers name them, for as long as the model has those records."""
    params = json.loads((vectors / "params.json").read_text())
    truth = params["truth"]
    records = [sc.read_records(vectors / f"fd_{name}.txt") for name in ("a", "b")]
    pairs = []
    for record in rtl:
        header = rtl_header(record)
        chosen = [None, None]
        for r in range(2):
            symbol = header["pairs"][r]
            if symbol is not None and (symbol not in records[r] or str(symbol) not in truth[r]):
                return pairs
            chosen[r] = None if symbol is None else records[r][symbol]
        anchor = 0 if chosen[0] is not None else 1
        entry = truth[anchor][str(header["pairs"][anchor])]
        pairs.append({"sent": entry["sent"], "position": entry["position"], "records": chosen})
    return pairs


def first_difference(got, want):
    differ = np.argwhere(got != want)
    if len(differ) == 0:
        return ""
    row, column = differ[0]
    return f"{len(differ)} values differ, first at bin {row} field {column}: {got[row, column]} against {want[row, column]}"


def match(entries, rtl, passes, pins):
    """Problems of each record at the estimator output, after each pass and at the pins, in order."""
    word_index = 0
    for index, entry in enumerate(entries):
        record = rtl[index]
        got = rtl_header(record)
        problems = []
        if got != entry["header"]:
            keys = [key for key in got if got[key] != entry["header"][key]]
            problems.append("header " + ", ".join(f"{key} {got[key]} against {entry['header'][key]}" for key in keys))
        if record["bins"].shape != entry["bins"].shape:
            problems.append(f"{len(record['bins'])} record bins")
        elif not np.array_equal(record["bins"], entry["bins"]):
            problems.append("record bins " + first_difference(record["bins"], entry["bins"]))
        for number in range(3):
            captured = passes[number][index]["rows"]
            if captured.shape != entry["passes"][number].shape:
                problems.append(f"pass {number + 1} has {len(captured)} bins")
            elif not np.array_equal(captured, entry["passes"][number]):
                problems.append(f"pass {number + 1} " + first_difference(captured, entry["passes"][number]))
        expected = entry["words"]
        got_words = pins[word_index:word_index + len(expected)]
        word_index += len(expected)
        entry["pin_words"] = [word[1] for word in got_words]
        firsts = [n % WORDS == 0 for n in range(len(expected))]
        same = [w[1] == e and bool(w[0]) == f for w, e, f in zip(got_words, expected, firsts)]
        if len(got_words) < len(expected):
            problems.append(f"{len(got_words)} of {len(expected)} words at the pins")
        elif not all(same):
            at = same.index(False)
            problems.append(f"{len(same) - sum(same)} words differ at the pins, first word {at}: "
                            f"{got_words[at][0]} {got_words[at][1]:08x} against {int(firsts[at])} {expected[at]:08x}")
        entry["problems"] = problems


def finished_count(rtl, passes, pins, words):
    """Records that had left the pins when the run ended."""
    needed = np.cumsum(words)
    finished = min(len(rtl), len(words))
    while finished > 0 and (len(rtl[finished - 1]["bins"]) < USED_BINS or len(passes[2]) < finished or
                            len(passes[2][finished - 1]["rows"]) < USED_BINS or needed[finished - 1] > len(pins)):
        finished -= 1
    return finished


def summary(entries):
    good = sum(1 for entry in entries if not entry["problems"])
    words = sum(len(entry["words"]) for entry in entries if not entry["problems"])
    first = next((f"record {index}: " + "; ".join(entry["problems"])
                  for index, entry in enumerate(entries) if entry["problems"]), "")
    return good, words, first


def compare(folder, vectors, text, wanted, keep=None):
    """Results (name, ok, detail) of rx_soft_symbols and adc_reset_soft_symbols for one simulation. keep, a
    dict, receives the model entries and the captures."""
    folder = Path(folder)
    try:
        rtl, arrivals, late, marks = read_records(folder / "records.txt")
        passes = [read_passes(folder / f"pass_{number}.txt") for number in (1, 2, 3)]
        pins, low_edges = read_words(folder / "soft.txt")
        after = read_fd(folder / "fd_b_after.txt") if (folder / "fd_b_after.txt").is_file() else {}
    except (OSError, ValueError, CaptureError) as error:
        return [("rx_soft_symbols", False, f"capture unreadable: {error}"),
                ("adc_reset_soft_symbols", False, f"capture unreadable: {error}")]
    if not rtl:
        reason = "no record left channel_estimator"
        return [("rx_soft_symbols", False, reason), ("adc_reset_soft_symbols", False, reason)]
    end, before = compared_range(rtl, marks)

    # the model's own pairing, then the RTL's pairing to localize a miss
    if marks.get("adc_b_stop") is not None and not (folder / "fd_b_after.txt").is_file():
        reason = "ADC B stopped but fd_b_after.txt is missing"
        return [("rx_soft_symbols", False, reason), ("adc_reset_soft_symbols", False, reason)]
    pairs, model_late, wrong = model_pairs(vectors, arrivals, marks, after)
    entries, service, _ = sc.run_chain(pairs[:end])
    finished = finished_count(rtl[:end], passes, pins, [len(entry["words"]) for entry in entries])
    entries = entries[:finished]
    match(entries, rtl, passes, pins)
    _, _, first_miss = summary(entries)
    stop = marks.get("adc_b_stop")
    normal = entries[:min(before, finished)]
    after = entries[before:finished]
    normal_good = sum(1 for entry in normal if not entry["problems"])
    orders = sorted(set(entry["header"]["orders"] for entry in normal))
    first_paired = [next((entry["header"]["pairs"][r] for entry in entries if entry["header"]["pairs"][r] is not None),
                         None) for r in range(2)]
    rtl_first = [next((rtl_header(record)["pairs"][r] for record in rtl if rtl_header(record)["pairs"][r] is not None),
                      None) for r in range(2)]
    rejoin = marks.get("adc_b_rejoin")
    late_counts = [len([c for c in late[r] if rejoin is None or c < rejoin]) for r in range(2)]
    model_late = [[c for c in model_late[r] if rejoin is None or c < rejoin] for r in range(2)]
    detail = (f"{normal_good} of {len(normal)} records before the ADC B stop bit-exact at the estimator output, after "
              f"each pass and at the pins ({len(rtl)} captured, {wanted} wanted), "
              f"{sum(len(entry['words']) for entry in normal if not entry['problems'])} soft-symbol words in "
              f"{sum(1 for entry in normal if entry['words'] and not entry['problems'])} symbols; first paired "
              f"fd_symbol A {first_paired[0]} and B {first_paired[1]} in the model, {rtl_first[0]} and {rtl_first[1]} "
              f"in the RTL; late records up to the rejoin A {late_counts[0]} and B {late_counts[1]} in the RTL, "
              f"{len(model_late[0])} and {len(model_late[1])} in the model; orders {orders}, service frames good "
              f"{service.good} of {service.frames}; {wrong} tracked positions wrong")
    if first_miss:
        detail += f"; first miss at {first_miss}"
        followed, _, _ = sc.run_chain(rtl_pairs(vectors, rtl[:finished]))
        match(followed, rtl, passes, pins)
        followed_good, followed_words, followed_miss = summary(followed)
        detail += (f"; on the RTL's own pairing {followed_good} of {len(followed)} records and {followed_words} words "
                   f"bit-exact" + (f", first miss at {followed_miss}" if followed_miss else ""))
    # words offered later than three edges after the companion dropped ss_ready
    overrun = [index for index, word in enumerate(pins) if word[2] > READY_EDGES]
    longest = max((word[2] for word in pins), default=0)
    detail += (f"; ss_ready low on {low_edges} ss_clk edges, {sum(1 for word in pins if word[2])} words sent with "
               f"ss_ready low, at most {longest} edges after it fell")
    if overrun:
        detail += f", {len(overrun)} words later than {READY_EDGES} edges, the first is word {overrun[0]}"
    if low_edges is None:
        detail += ", capture not closed"
    results = [("rx_soft_symbols", normal_good == len(normal) and len(normal) >= wanted and not overrun and
                low_edges is not None, detail)]
    if keep is not None:
        keep.update(entries=entries, rtl=rtl[:finished], passes=[capture[:finished] for capture in passes])

    single = [entry for entry in after if entry["header"]["erased"] == (0, 1)]
    after_good = sum(1 for entry in after if not entry["problems"])
    if stop is None:
        detail = "no ADC B stop in the run"
    else:
        detail = (f"{after_good} of {len(after)} records after the ADC B stop bit-exact, {len(single)} of them with "
                  f"stream B erased, {sum(len(entry['words']) for entry in after)} words, up to the first record "
                  f"with a B symbol from after the rejoin ({len(rtl) - end} records after it, B refused as late "
                  f"{sum(1 for c in late[1] if rejoin is not None and c >= rejoin)} times after the rejoin)")
        if min(len(rtl), end) > finished:
            detail += f", {min(len(rtl), end) - finished} unfinished at the end of the run"
        first_after = next((entry["problems"] for entry in after if entry["problems"]), None)
        if first_after:
            detail += "; first miss: " + "; ".join(first_after)
    results.append(("adc_reset_soft_symbols", stop is not None and normal_good == len(normal) and
                    after_good == len(after) and len(single) > 0, detail))
    return results
