import re

import sim

# The testbench sees each capture through the write port of its EBR and reads the written word back
# from the memory. The names below are those of rtl/spectrum_monitor, and a build fails at once when
# they change.
INSTANCES = {"A": "capture_a", "B": "capture_b"}
MODULE = "spectrum_monitor_capture"
WRITE = "busy"
ADDRESS = "write_address"
MEMORY = "words"


def defines(sources):
    text = {path.name: path.read_text(errors="replace") for path in sources}
    top = text.get("spectrum_monitor.sv", "")
    capture = text.get(f"{MODULE}.sv", "")
    missing = [instance for instance in INSTANCES.values()
               if not re.search(rf"^\s*{MODULE}\s+{instance}\s*\(", top, re.M)]
    missing += [name for name in (WRITE, ADDRESS, MEMORY)
                if not re.search(rf"\b{name}\b", capture)]
    if missing:
        raise sim.SimError(f"capture probe points not found in rtl/spectrum_monitor: {', '.join(missing)}")
    result = []
    for polarization, instance in INSTANCES.items():
        result += [f"CAPTURE_WRITE_{polarization}=dut.{instance}.{WRITE}",
                   f"CAPTURE_ADDRESS_{polarization}=dut.{instance}.{ADDRESS}",
                   f"CAPTURE_MEMORY_{polarization}=dut.{instance}.{MEMORY}"]
    return result
