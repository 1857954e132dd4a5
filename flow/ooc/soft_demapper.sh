#!/bin/sh
# usage: flow/ooc/soft_demapper.sh [soft_demapper|payload_bus] [seed]
set -e
cd "$(dirname "$0")/../.."
top=${1:-soft_demapper}
seed=${2:-1}
out=build/host/ooc/$top
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang flow/ecp5_blackbox.sv rtl/common/xpic_pkg.sv rtl/common/dsp_product.sv \
  rtl/$top/$top.sv --top $top; \
  synth_ecp5 -nowidelut -top $top -json $out/$top.json; \
  tee -q -o $out/cells.txt stat"

nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed "$seed" --freq 93 \
  --json "$out/$top.json" --report "$out/report.json" -l "$out/nextpnr.log"

python3 flow/ooc/host_interface_check.py "$out/report.json" "$out/nextpnr.log" --clock clk=93
