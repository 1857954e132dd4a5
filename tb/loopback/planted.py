"""Faults planted in copies of a run's logs, one a check."""
import shutil
from pathlib import Path

import loopback_logs as logs


def rewrite(path, change):
    """The copies are links to the run's logs, so a planted file is unlinked and written anew."""
    path = Path(path)
    lines = path.read_text().splitlines()
    path.unlink()
    path.write_text("\n".join(change(lines)) + "\n")


def first_lines(lines):
    return [index for index, line in enumerate(lines) if not line.startswith("-")]


def change_word(folder, symbol, word, change):
    """Changes one word of the stream symbol numbered symbol in soft.txt."""
    def edit(lines):
        index = first_lines(lines)[symbol] + word
        head, value = lines[index].split()
        lines[index] = f"{head} {change(int(value, 16)) & 0xffffffff:08x}"
        return lines
    rewrite(folder / "logs" / "soft.txt", edit)


def negate_llr(value):
    llr = value & 7
    return value & ~7 | (-(llr - 8 if llr > 3 else llr)) & 7


def survivor_sign(folder, run):
    loss = run.loss()
    symbol = run.pairs[loss["first"] + 5][loss["survivor"]]
    change_word(folder, symbol["number"], 10, negate_llr)


def erased_cleared(folder, run):
    loss = run.loss()
    symbol = run.pairs[loss["first"]][1 - loss["survivor"]]
    change_word(folder, symbol["number"], 0, lambda value: value & ~(1 << 30))


def survivor_dropped(folder, run):
    loss = run.loss()
    pair = run.pairs[loss["first"] + 10]

    def edit(lines):
        starts = first_lines(lines) + [len(lines)]
        begin, end = starts[pair[0]["number"]], starts[pair[1]["number"] + 1]
        return lines[:begin] + lines[end:]
    rewrite(folder / "logs" / "soft.txt", edit)


def block_relabelled(folder, run):
    loss = run.loss()
    begin = loss["stop"] + 2_700_000
    block = next(block for block in run.offered if block["t"] >= begin and block["pol"] == 0)

    def edit(lines):
        out = []
        inside = False
        for line in lines:
            t, first, pol, value = line.split()
            if first == "1":
                inside = int(t) == block["t"]
            if inside:
                line = f"{t} {first} 1 {value}"
            out.append(line)
        return out
    rewrite(folder / "logs" / "offered.txt", edit)


def framing_uncounted(folder, run):
    first = run.log["framing"][0][1]

    def edit(lines):
        return [f"FRAMING {line.split()[1]} {first}" if line.startswith("FRAMING") else line for line in lines]
    rewrite(folder / "sim.log", edit)


def four_qam_sign(folder, run):
    step = run.first_shift_ns()
    pair = next(pair for pair in run.pairs if pair["t"] > step + 10 * logs.SYMBOL_NS and pair[0]["order"] == 2)
    change_word(folder, pair[0]["number"], 50, negate_llr)


def never_switched(folder, run):
    def edit(lines):
        out = []
        for line in lines:
            fields = line.split()
            if len(fields) > 3 and fields[0] == "EVENT" and fields[2] == "orders_reached":
                fields[3] = "0"
                line = " ".join(fields)
            out.append(line)
        return out
    rewrite(folder / "sim.log", edit)


def low_bits_zero(folder, run):
    at_256 = [pair[0] for pair in run.pairs if pair[0]["order"] == 8]
    symbol = at_256[len(at_256) // 2]

    def edit(lines):
        index = first_lines(lines)[symbol["number"]]
        for word in range(logs.wf.DATA_BINS):
            head, value = lines[index + word].split()
            lines[index + word] = f"{head} {int(value, 16) & ~0xfff000:08x}"
        return lines
    rewrite(folder / "logs" / "soft.txt", edit)


def short_reads(folder, run):
    def edit(lines):
        out = []
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "CHANNEL":
                fields[7] = "3"
                line = " ".join(fields)
            out.append(line)
        return out
    rewrite(folder / "sim.log", edit)


FAULTS = {
    "loopback_running": ("three ADC reads ahead of the newest DAC word", short_reads),
    "survivor_early_loss": ("one LLR of the sixth survivor symbol after the loss negated", survivor_sign),
    "record_spacing": ("the erased bit of the first lost-stream symbol cleared", erased_cleared),
    "survivor_filler": ("the eleventh soft-symbol pair after the loss removed", survivor_dropped),
    "blanking_follows": ("an A block offered in the window logged as a B block", block_relabelled),
    "blanking_ignored": ("COUNTER 10 unchanged over the window", framing_uncounted),
    "loop_4qam": ("one LLR of a 4-QAM symbol ten symbols after the first shift negated", four_qam_sign),
    "loop_switch": ("ORDER_IN_FORCE never reaching 0x8888", never_switched),
    "loop_256_confidence": ("label bits 4 to 7 of one 256-QAM symbol zero", low_bits_zero),
}


class Quiet:
    def __init__(self):
        self.lines = {}
        self.failed = 0

    def result(self, name, ok, reason=""):
        self.lines[name] = (ok, str(reason))
        self.failed += not ok
        return ok

    def fail(self, name, reason):
        return self.result(name, False, reason)


def run(report, folder, case, checks, evaluate):
    """Copies the case's logs once per fault, plants it and reports whether the check failed."""
    folder = Path(folder).resolve()
    try:
        original = logs.Run(folder)
    except (OSError, logs.LogError, ValueError) as error:
        for check in checks:
            report.fail(f"planted/{check}", f"logs unreadable: {error}")
        return
    own = Quiet()
    evaluate(own, folder, case, 0)
    for check in checks:
        description, plant = FAULTS[check]
        passed, reason = own.lines.get(check, (False, "not reported"))
        if not passed:
            report.fail(f"planted/{check}", f"not shown, because the check fails on the run's own logs: {reason[:200]}")
            continue
        copy = folder / "planted" / check
        if copy.exists():
            shutil.rmtree(copy)
        (copy / "logs").mkdir(parents=True)
        for path in (folder / "logs").iterdir():
            (copy / "logs" / path.name).symlink_to(path)
        (copy / "sim.log").symlink_to(folder / "sim.log")
        try:
            plant(copy, original)
        except (OSError, ValueError, IndexError, TypeError, KeyError, StopIteration, AttributeError) as error:
            report.fail(f"planted/{check}", f"fault could not be planted: {error!r}")
            shutil.rmtree(copy)
            continue
        quiet = Quiet()
        evaluate(quiet, copy, case, 0)
        ok, reason = quiet.lines.get(check, (True, "not reported"))
        report.result(f"planted/{check}", not ok, f"{description}: {'failed' if not ok else 'passed'}, {reason[:300]}")
        shutil.rmtree(copy)
