#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${1:-symbol_sync}
seed=${2:-1}
out=${3:-build/symbol_sync/ooc}/$top-$seed
mkdir -p "$out"

sources=$(sed 's/#.*//' rtl/symbol_sync/files.f | grep . | sed 's|^|rtl/symbol_sync/|' | tr '\n' ' ')

# check -assert stops on a signal with two drivers, which synthesis would otherwise tie to a constant
yosys -q -l "$out/yosys.log" -p "
  read_slang --top $top flow/ecp5_blackbox.sv rtl/common/xpic_pkg.sv rtl/common/dsp_product.sv $sources
  proc
  check -assert
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -o $out/stat.txt stat
"

# every EBR and multiplier output must load only flip-flops, unless the multiplier registers its own output
python3 - "$out/$top.json" "$top" <<'CHECK'
import json
import sys
from collections import defaultdict

cells = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]["cells"]
loads = defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input":
            for bit in bits:
                loads[bit].append((cell["type"], name))
bad = []
for name, cell in cells.items():
    registered = cell["parameters"].get("REG_OUTPUT_CLK", "NONE") != "NONE"
    if cell["type"] == "DP16KD" or (cell["type"] == "MULT18X18D" and not registered):
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                bad += [f"{name}.{port} -> {load}" for bit in bits for kind, load in loads[bit] if kind != "TRELLIS_FF"]
print(f"unregistered EBR or multiplier output loads: {len(bad)}")
for line in bad[:10]:
    print("  " + line)
sys.exit(1 if bad else 0)
CHECK

# a timing failure still leaves its report, so print it before passing on the exit code
status=0
nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --freq 93 --seed "$seed" --json "$out/$top.json" --report "$out/report.json" \
  -l "$out/nextpnr.log" || status=$?

grep -A 30 "Device utilisation" "$out/nextpnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW"
grep "Max frequency" "$out/nextpnr.log" | tail -n 1
exit $status
