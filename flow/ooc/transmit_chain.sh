#!/bin/sh
# usage: flow/ooc/transmit_chain.sh [transmit_chain|tx_dac] [seed] [build folder]
set -e
cd "$(dirname "$0")/../.."
top=${1:-transmit_chain}
seed=${2:-1}
out=${3:-build/tx/ooc}/$top/seed$seed
mkdir -p "$out"

# one line, because a line break would end the yosys command
sources="flow/ecp5_blackbox.sv rtl/common/xpic_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
  rtl/common/dsp_product.sv rtl/rx_front_end/rx_nco_table.sv $(ls rtl/transmit_chain/*.sv | grep -v tx_service.sv | tr '\n' ' ')"

yosys -q -l "$out/yosys.log" -p "read_slang $sources --top $top; \
  synth_ecp5 -nowidelut -top $top -json $out/$top.json; \
  tee -q -o $out/cells.txt stat"

nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed "$seed" \
  --pre-pack flow/ooc/transmit_chain_clocks.py --json "$out/$top.json" \
  --report "$out/report.json" -l "$out/nextpnr.log"

if [ "$top" = tx_dac ]; then
  python3 flow/ooc/host_interface_check.py "$out/report.json" "$out/nextpnr.log" --clock clk=93 --clock dac_clk=149
else
  python3 flow/ooc/host_interface_check.py "$out/report.json" "$out/nextpnr.log" --clock dp_clk=93 --clock dac_clk=149 \
    --budget LUT=8000 --budget EBR=20 --budget MULT18X18D=24
fi
