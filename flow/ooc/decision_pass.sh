#!/usr/bin/env bash
# usage: flow/ooc/decision_pass.sh [top] [seed] [yosys parameters], top is decision_pass or one of its parts
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${1:-decision_pass}
seed=${2:-1}
parameters=${3:-}
name=$top${parameters:+_$(echo "$parameters" | tr -c 'A-Za-z0-9\n' '_' | sed 's/_*$//')}
out=build/decision_pass/ooc/$name
mkdir -p "$out"

sources="rtl/common/xpic_pkg.sv rtl/common/dsp_product.sv $(sed 's|//.*||' rtl/decision_pass/files.f | grep . | sed 's|^|rtl/decision_pass/|' | tr '\n' ' ')"

yosys -q -l "$out/yosys.log" -p "
  read_slang --top $top $parameters flow/ecp5_blackbox.sv $sources
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -q -o $out/stat.txt stat
"

# the static placer has been seen to spin without converging on netlists of registers alone, so it
# gets a time limit and the run fails rather than waiting.
timeout 1800 nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --freq 93 --seed "$seed" --json "$out/$top.json" --report "$out/report.json" \
  -l "$out/nextpnr.log"

budget=""
if [ "$top" = decision_pass ]; then
  budget="--budget LUT=6000 --budget EBR=12 --budget MULT18X18D=10"
fi
python3 flow/ooc/host_interface_check.py "$out/report.json" "$out/nextpnr.log" --clock clk=93 $budget
