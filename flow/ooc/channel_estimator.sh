#!/usr/bin/env bash
# usage: flow/ooc/channel_estimator.sh [top] [seed] [build folder], top is channel_estimator or one of its parts
set -euo pipefail
cd "$(dirname "$0")/../.."

top=${1:-channel_estimator}
seed=${2:-1}
out=${3:-build/channel_estimator/ooc}/$top-$seed
mkdir -p "$out"

sources="flow/ecp5_blackbox.sv rtl/common/xpic_pkg.sv rtl/common/dsp_product.sv $(ls rtl/channel_estimator/*.sv | tr '\n' ' ')"

yosys -q -l "$out/yosys.log" -p "
  read_slang --top $top $sources
  synth_ecp5 -nowidelut -top $top -json $out/$top.json
  tee -q -o $out/stat.txt stat
"

nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --freq 93 --seed "$seed" --json "$out/$top.json" --report "$out/report.json" \
  -l "$out/nextpnr.log"

budget=""
if [ "$top" = channel_estimator ]; then
  budget="--budget LUT=4500 --budget EBR=16 --budget MULT18X18D=8"
fi
python3 flow/ooc/host_interface_check.py "$out/report.json" "$out/nextpnr.log" --clock clk=93 $budget
