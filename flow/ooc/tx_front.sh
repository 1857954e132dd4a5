#!/usr/bin/env bash
# usage: flow/ooc/tx_front.sh [seed], byte intake and mapper of both polarizations
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=build/tx-front/ooc/seed$seed
mkdir -p "$out"

sources="rtl/transmit_chain/tx_levels_rom.sv rtl/transmit_chain/tx_intake.sv rtl/transmit_chain/tx_symbol.sv"
sources="$sources flow/ooc/tx_front_ooc.sv"

yosys -q -l "$out/yosys.log" -p "
  read_slang --top tx_front_ooc $sources
  synth_ecp5 -nowidelut -top tx_front_ooc -json $out/tx_front_ooc.json
  tee -q -o $out/stat.txt stat
"

timeout 1800 nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --freq 93 --seed "$seed" --json "$out/tx_front_ooc.json" --report "$out/report.json" \
  -l "$out/nextpnr.log"

# the two polarizations against twice the share of one chain's budget
python3 flow/ooc/host_interface_check.py "$out/report.json" "$out/nextpnr.log" --clock clk=93 \
  --budget LUT=1300 --budget EBR=4 --budget MULT18X18D=0
