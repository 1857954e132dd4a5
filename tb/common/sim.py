import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMMON = ROOT / "tb" / "common"
RESULT = re.compile(r"^(PASS|FAIL|SKIP) (\S+)(?: (.*))?$")


class SimError(Exception):
    pass


class Report:
    """Prints the runner's result lines and remembers whether anything failed."""

    def __init__(self):
        self.failed = 0
        self.names = set()

    def result(self, name, ok, reason=""):
        if name in self.names:
            name = f"{name}_{len(self.names)}"
        self.names.add(name)
        status = "PASS" if ok else "FAIL"
        if not ok:
            self.failed += 1
        line = f"{status} {name}"
        if reason:
            line += " " + " ".join(str(reason).split())
        print(line, flush=True)
        return ok

    def passed(self, name, reason=""):
        return self.result(name, True, reason)

    def fail(self, name, reason):
        return self.result(name, False, reason)

    def skip(self, name, reason):
        self.names.add(name)
        print(f"SKIP {name} {reason}", flush=True)

    def exit(self):
        sys.exit(1 if self.failed else 0)


def need_tool(name):
    if shutil.which(name) is None:
        raise SimError(f"tool not found: {name}")


def command(argv, cwd, log, timeout):
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(str(arg) for arg in argv) + "\n")
        handle.flush()
        try:
            done = subprocess.run([str(arg) for arg in argv], cwd=cwd, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimError(f"{Path(argv[0]).name} timed out after {timeout} s, see {log}")
    return done.returncode


def log_tail(log, count=3):
    lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if not line.startswith("$ ") and re.search(r"(?i)error|fatal|assert", line)]
    picked = errors[:count] if errors else lines[-count:]
    return " | ".join(line[:160] for line in picked)


def unique(sources):
    kept = []
    for source in sources:
        if not any(Path(source).resolve() == Path(other).resolve() for other in kept):
            kept.append(source)
    return kept


def build_verilator(top, sources, build, includes=(), defines=(), timeout=600):
    need_tool("verilator")
    build = Path(build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    argv = ["verilator", "--binary", "--timing", "-j", "2", "--top-module", top,
            "-Wno-fatal", "-Wno-ZERODLY", "-Wno-WIDTH", "-Wno-TIMESCALEMOD",
            "-CFLAGS", "-O1", "-Mdir", build / "obj", "-o", top]
    argv += [f"-I{path}" for path in includes]
    argv += [f"+define+{define}" for define in defines]
    if os.environ.get("XPIC_COVERAGE"):
        argv.append("--coverage-line")
    argv += unique(sources)
    log = build / "verilator_build.log"
    if command(argv, build, log, timeout) != 0:
        raise SimError(f"verilator build failed: {log_tail(log)}")
    return build / "obj" / top


def build_icarus(top, sources, build, includes=(), defines=(), timeout=300):
    need_tool("iverilog")
    need_tool("vvp")
    build = Path(build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    image = build / f"{top}.vvp"
    argv = ["iverilog", "-g2012", "-s", top, "-o", image]
    argv += [f"-I{path}" for path in includes]
    argv += [f"-D{define}" for define in defines]
    argv += unique(sources)
    log = build / "iverilog_build.log"
    if command(argv, build, log, timeout) != 0:
        raise SimError(f"iverilog build failed: {log_tail(log)}")
    return image


def simulate(image, build, plusargs=(), timeout=600, log_name="sim.log"):
    """Runs a built image and returns the result lines it printed as (status, name, reason)."""
    build = Path(build).resolve()
    image = Path(image)
    if image.suffix == ".vvp":
        argv = ["vvp", "-n", image]
    else:
        argv = [image]
    argv += [f"+{arg}" for arg in plusargs]
    if os.environ.get("XPIC_COVERAGE") and image.suffix != ".vvp":
        argv.append(f"+verilator+coverage+file+{coverage_file(build, log_name)}")
    log = build / log_name
    code = command(argv, build, log, timeout)
    text = log.read_text(errors="replace")
    results = []
    for line in text.splitlines():
        match = RESULT.match(line.strip())
        if match:
            results.append((match.group(1), match.group(2), match.group(3) or ""))
    if code != 0:
        raise SimError(f"simulation exit code {code}: {log_tail(log)}")
    if re.search(r"(?m)^(%Error|ERROR|FATAL|%Fatal)", text):
        raise SimError(f"simulation error: {log_tail(log)}")
    return results, text


def coverage_file(build, log_name):
    # one file per simulation, named after its folder, because an image can run in several folders
    folder = Path(os.environ["XPIC_COVERAGE"]).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    try:
        place = build.relative_to((ROOT / "build").resolve())
    except ValueError:
        place = build.relative_to(build.anchor)
    stem = "__".join(place.parts + (Path(log_name).stem,))
    path = folder / f"{stem}.dat"
    repeat = 1
    while path.exists():
        repeat += 1
        path = folder / f"{stem}_{repeat}.dat"
    return path


def forward(report, results, expected, prefix=""):
    """Re-emits a simulation's result lines and fails every expected check it did not report."""
    seen = set()
    for status, name, reason in results:
        seen.add(name)
        if status == "SKIP":
            report.skip(prefix + name, reason)
        else:
            report.result(prefix + name, status == "PASS", reason)
    for name in expected:
        if name not in seen:
            report.fail(prefix + name, "not reported by the simulation")


def ecp5_models():
    models = sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    if not models:
        raise SimError("no ECP5 cell models in sim/ecp5")
    return models


def rtl_files(*units):
    # the ECP5 cell models come along because rtl/common instantiates MULT18X18D
    files = ecp5_models() + [ROOT / "rtl" / "common" / "xpic_pkg.sv"]
    files += sorted(path for path in (ROOT / "rtl" / "common").glob("*.sv") if path.name != "xpic_pkg.sv")
    for unit in units:
        folder = ROOT / "rtl" / unit
        listing = folder / "files.f"
        if listing.is_file():
            found = [(folder / line.split("//")[0].strip()).resolve() for line in listing.read_text().splitlines()
                     if line.split("//")[0].strip()]
        else:
            found = sorted(folder.glob("*.sv"))
        if not found:
            raise SimError(f"no RTL in rtl/{unit}")
        files += [path for path in found if path not in files]
    return files


def rtl_units():
    return sorted(path.name for path in (ROOT / "rtl").iterdir() if path.is_dir() and path.name != "common")


def read_hex_words(path):
    words = []
    for line in Path(path).read_text().split("\n"):
        line = line.strip()
        if line:
            words.append(int(line.split()[-1], 16))
    return words


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & mask:0{digits}x}\n")


def sys_path_model():
    model = str(ROOT / "model")
    if model not in sys.path:
        sys.path.insert(0, model)
