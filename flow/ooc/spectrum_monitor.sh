#!/bin/sh
# usage: flow/ooc/spectrum_monitor.sh [seed]
set -e
cd "$(dirname "$0")/../.."
seed=${1:-1}
out=build/mon/ooc/spectrum_monitor/seed$seed
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "read_slang flow/ecp5_blackbox.sv rtl/common/xpic_pkg.sv \
  rtl/common/sync_bits.sv rtl/common/dsp_product.sv \
  rtl/spectrum_monitor/spectrum_monitor_rom.sv rtl/spectrum_monitor/spectrum_monitor_capture.sv \
  rtl/spectrum_monitor/spectrum_monitor_engine.sv rtl/spectrum_monitor/spectrum_monitor_buffers.sv \
  rtl/spectrum_monitor/spectrum_monitor.sv --top spectrum_monitor; \
  synth_ecp5 -nowidelut -top spectrum_monitor -json $out/spectrum_monitor.json; \
  tee -q -o $out/cells.txt stat"

nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed "$seed" --freq 93 \
  --pre-pack flow/ooc/spectrum_monitor_clocks.py --json "$out/spectrum_monitor.json" \
  --report "$out/report.json" -l "$out/nextpnr.log"

python3 flow/ooc/host_interface_check.py "$out/report.json" "$out/nextpnr.log" \
  --clock dp_clk=93 --clock adc_a_clk=149 --clock adc_b_clk=149 \
  --budget LUT=6500 --budget EBR=19 --budget MULT18X18D=14
