"""Faults planted in copies of a run's logs, one a check."""
import shutil
from pathlib import Path

import link_logs as ll

SYMBOL_NS = ll.SYMBOL_US * 1000


def rewrite(path, change):
    """The copies are symbolic links to the run's logs, so a planted file is unlinked and written anew."""
    path = Path(path)
    lines = path.read_text().splitlines()
    path.unlink()
    path.write_text("\n".join(change(lines)) + "\n")


def change_field(lines, test, index, value):
    out = []
    for line in lines:
        fields = line.split()
        if test(fields):
            fields[index] = value(fields[index])
            line = " ".join(fields)
        out.append(line)
    return out


def event_time(folder, name):
    for line in (folder / "sim.log").read_text().splitlines():
        fields = line.split()
        if len(fields) > 2 and fields[0] == "EVENT" and fields[2] == name:
            return int(fields[1])
    return None


# faults, each a short description and a function that writes it into the copied logs

def reads_ahead(folder):
    rewrite(folder / "sim.log", lambda lines: change_field(
        lines, lambda f: f and f[0] == "CHANNEL" and f[1] == "0", 7, lambda v: "3"))


def framing_errors(folder):
    rewrite(folder / "sim.log", lambda lines: change_field(
        lines, lambda f: f and f[0] == "INTAKE" and f[1] == "1", 3, lambda v: "1"))


def no_2x2(folder):
    rewrite(folder / "sim.log", lambda lines: change_field(
        lines, lambda f: f and f[0] == "POLL" and f[2] == "1", 3, lambda v: f"{int(v, 16) & ~0x100:08x}"))


def shifts_negated(folder):
    def change(lines):
        out = []
        for line in lines:
            fields = line.split()
            if fields and fields[0] == "POLL":
                fields[7], fields[8] = str(-int(fields[7])), str(-int(fields[8]))
                line = " ".join(fields)
            out.append(line)
        return out
    rewrite(folder / "sim.log", change)


def filler_flipped(folder):
    rewrite(folder / "logs" / "far_records.txt", lambda lines: change_field(
        lines, lambda f: f[14] == "1" and f[7] == "0" and f[8] == "0", 9, lambda v: str(1 - int(v))))


def all_bytes_inverted(folder):
    rewrite(folder / "logs" / "near_bytes.txt",
            lambda lines: [f"{line.split()[0]} {int(line.split()[1], 16) ^ 0xff:02x}" for line in lines])


# at 4-QAM every bit inverted negates each point, which the per-symbol gain of the EVM fit takes up, so the EVM
# check gets one bit of every byte inverted instead.
def low_bits_inverted(folder):
    rewrite(folder / "logs" / "near_bytes.txt",
            lambda lines: [f"{line.split()[0]} {int(line.split()[1], 16) ^ 0x01:02x}" for line in lines])


def streams_swapped(folder):
    for side in ll.SIDES:
        def change(lines):
            out = []
            for line in lines:
                fields = line.split()
                if len(fields) == 8:
                    fields = fields[:4] + fields[6:8] + fields[4:6]
                    line = " ".join(fields)
                out.append(line)
            return out
        rewrite(folder / "logs" / f"{side}_pass_3.txt", change)


def header_bit(folder):
    def change(lines):
        out = list(lines)
        index = len(out) // 2
        while out[index].split()[0] != "1":
            index += 1
        first, word = out[index + 2].split()
        out[index + 2] = f"{first} {int(word, 16) ^ 0x80000000:08x}"
        return out
    rewrite(folder / "logs" / "far_ss.txt", change)


def switch_late(folder):
    """The near end's A order switch of the change is logged one symbol after the boundary."""
    asked = event_time(folder, "order_request_a")

    def change(lines):
        out = [line.split() for line in lines]
        for index in range(1, len(out)):
            if int(out[index][0]) > asked and out[index][3] != out[index - 1][3]:
                out[index][3] = out[index - 1][3]
                break
        return [" ".join(fields) for fields in out]
    rewrite(folder / "logs" / "near_tx.txt", change)


def survivor_erased(folder):
    stop = event_time(folder, "adc_b_stop")
    rewrite(folder / "logs" / "far_records.txt", lambda lines: change_field(
        lines, lambda f: int(f[0]) > stop + 40 * SYMBOL_NS and int(f[0]) < stop + 42 * SYMBOL_NS, 7, lambda v: "1"))


def waiting_pair_discarded(folder):
    """The first symbol after the stop with B blanked and a pair waiting is logged as a filler that discarded it."""
    stop = event_time(folder, "adc_b_stop")

    def change(lines):
        out = [line.split() for line in lines]
        found = next((fields for fields in out if int(fields[0]) > stop and fields[6] == "1" and fields[9] != "0"),
                     None)
        if found is None:
            raise ValueError("no symbol with B blanked found a pair waiting")
        found[2] = found[10] = "1"
        return [" ".join(fields) for fields in out]
    rewrite(folder / "logs" / "near_tx.txt", change)


def never_blanked(folder):
    rewrite(folder / "logs" / "near_tx.txt", lambda lines: change_field(lines, lambda f: True, 6, lambda v: "0"))


def b_never_back(folder):
    back = event_time(folder, "adc_b_return")
    rewrite(folder / "logs" / "far_records.txt", lambda lines: change_field(
        lines, lambda f: int(f[0]) > back, 8, lambda v: "1"))


def never_up(folder):
    rewrite(folder / "sim.log", lambda lines: change_field(
        lines, lambda f: f and f[0] == "EVENT" and f[2] == "link_up", 3, lambda v: "0"))


FAULTS = {
    "channel_running": ("three reads ahead of the newest DAC word in direction 0", reads_ahead),
    "transmit_words": ("a framing error at the far end's intake", framing_errors),
    "link_lock": ("the far end never in 2x2 mode", no_2x2),
    "tx_loop_moves": ("every transmit shift applied with the wrong sign", shifts_negated),
    "tx_loop_settles": ("every transmit shift applied with the wrong sign", shifts_negated),
    "records_follow_transmit": ("the filler flag of every far 2x2 record inverted", filler_flipped),
    "coded_bits": ("every coded byte of the near end inverted", all_bytes_inverted),
    "transmit_evm": ("bit 0 of every coded byte of the near end inverted", low_bits_inverted),
    "mer_per_pass": ("streams A and B exchanged at the output of pass 3", streams_swapped),
    "soft_headers": ("bit 31 of the third word of a far soft symbol inverted", header_bit),
    "order_change": ("the near end's switch of A one symbol after the boundary", switch_late),
    "b_stop_survivor": ("far stream A erased in two records of the outage", survivor_erased),
    "b_stop_survivor_blocks": ("a pair waiting at the start of B's blanking discarded, its symbol a filler",
                               waiting_pair_discarded),
    "b_stop_survivor_llrs": ("every coded byte of the near end inverted", all_bytes_inverted),
    "b_stop_blanking": ("the near end never blanks B", never_blanked),
    "b_rejoin_time": ("far stream B erased after its clock returned", b_never_back),
    "link_up_1024": ("the link_up event without 1024-QAM", never_up),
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


def run(report, folder, case, channel, checks, evaluate):
    """Copies the case's logs once per fault, plants it and reports whether the check failed."""
    folder = Path(folder)
    for check in checks:
        if check not in FAULTS:
            continue
        description, plant = FAULTS[check]
        copy = folder / "planted" / check
        if copy.exists():
            shutil.rmtree(copy)
        (copy / "logs").mkdir(parents=True)
        for path in (folder / "logs").iterdir():
            (copy / "logs" / path.name).symlink_to(path)
        (copy / "sim.log").symlink_to(folder / "sim.log")
        try:
            plant(copy)
        except (OSError, ValueError, IndexError, TypeError) as error:
            report.fail(f"planted/{check}", f"fault could not be planted: {error!r}")
            continue
        quiet = Quiet()
        evaluate(quiet, copy, case, channel, 0)
        ok, reason = quiet.lines.get(check, (True, "not reported"))
        report.result(f"planted/{check}", not ok, f"{description}: {'failed' if not ok else 'passed'}, {reason[:300]}")
        shutil.rmtree(copy)
