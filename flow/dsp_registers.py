#!/usr/bin/env python3
import argparse
import json
import sys

CELL = "MULT18X18D"


def flag(value):
    if isinstance(value, str):
        value = value.strip()
        return set(value) <= {"0", "1"} and "1" in value
    return bool(value)


def find_top(modules, name):
    if name is not None:
        if name not in modules:
            raise ValueError(f"no module {name} in the netlist")
        return name
    marked = [key for key, module in modules.items() if flag(module.get("attributes", {}).get("top", 0))]
    if len(marked) == 1:
        return marked[0]
    if not marked and len(modules) == 1:
        return next(iter(modules))
    raise ValueError(f"{len(marked)} modules are marked as top, name one with --top")


def multipliers(modules, module_name, path, stack=()):
    """Instance path, source and REG_OUTPUT_CLK of every MULT18X18D below a module."""
    if module_name in stack:
        raise ValueError(f"module {module_name} instantiates itself")
    found = []
    for cell_name, cell in modules[module_name].get("cells", {}).items():
        kind = cell["type"]
        name = f"{path}{cell_name}"
        if kind == CELL:
            clock = cell.get("parameters", {}).get("REG_OUTPUT_CLK")
            found.append((name, cell.get("attributes", {}).get("src", "").split("|")[0], clock))
        elif kind in modules and not flag(modules[kind].get("attributes", {}).get("blackbox", 0)):
            found += multipliers(modules, kind, f"{name}.", stack + (module_name,))
    return found


def check(path, top_name):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        top = find_top(modules, top_name)
        cells = multipliers(modules, top, "")
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"FAIL dsp_registers: cannot read {path}: {error}")
        return False

    if not cells:
        print(f"FAIL dsp_registers: no {CELL} in {top} of {path}, and a netlist of this design always has "
              f"multipliers")
        return False

    unregistered = []
    for name, source, clock in sorted(cells):
        if clock is None or str(clock).strip() == "NONE":
            unregistered.append(name)
            setting = "missing" if clock is None else "NONE"
            print(f"unregistered {name} REG_OUTPUT_CLK {setting} {source}")

    status = "FAIL" if unregistered else "PASS"
    print(f"{status} dsp_registers: {len(unregistered)} of {len(cells)} {CELL} in {top} without an output "
          f"register, {len(cells) - len(unregistered)} registered ({path})")
    return not unregistered


def main():
    parser = argparse.ArgumentParser(description=f"fail on every {CELL} without its output register")
    parser.add_argument("netlists", nargs="+", help="yosys or nextpnr JSON netlists")
    parser.add_argument("--top", help="top module, by default the one marked as top")
    args = parser.parse_args()

    passed = [check(path, args.top) for path in args.netlists]
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
