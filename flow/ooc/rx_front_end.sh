#!/bin/sh
# usage: flow/ooc/rx_front_end.sh [build folder] [seed]
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/front_end/ooc}
seed=${2:-1}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang flow/ecp5_blackbox.sv rtl/common/xpic_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
  rtl/common/async_fifo.sv rtl/common/dsp_product.sv rtl/rx_front_end/rx_lane_align.sv rtl/rx_front_end/rx_halfband_sums.sv \
  rtl/rx_front_end/rx_decimator.sv rtl/rx_front_end/rx_nco_table.sv rtl/rx_front_end/rx_rotator.sv \
  rtl/rx_front_end/rx_front_end_core.sv --top rx_front_end_core; \
  synth_ecp5 -nowidelut -top rx_front_end_core -json $out/rx_front_end_core.json; \
  tee -q -o $out/cells.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed "$seed" --freq 149 \
  --pre-pack flow/ooc/rx_front_end_clocks.py --json "$out/rx_front_end_core.json" \
  --report "$out/report.json" -l "$out/nextpnr.log"

python3 flow/ooc/rx_front_end_check.py "$out/report.json" "$out/nextpnr.log"
