#!/bin/sh
# usage: tb/host_smoke/run.sh [verilator]
set -e
cd "$(dirname "$0")/../.."
out=build/host/smoke
mkdir -p "$out/demapper" "$out/payload"
host="rtl/common/qs_reg_cdc.sv rtl/host_interface/host_spi.sv rtl/host_interface/host_counters.sv \
  rtl/host_interface/host_snapshot.sv rtl/host_interface/host_interface.sv"

iverilog -g2012 -o "$out/host_tb.vvp" $host tb/host_smoke/host_interface_tb.sv
vvp -n "$out/host_tb.vvp" | tail -n 2

python3 tb/host_smoke/vectors.py "$out/demapper" --unit soft_demapper
iverilog -g2012 -o "$out/demapper/tb.vvp" sim/ecp5/mult18x18d.v rtl/common/dsp_product.sv rtl/soft_demapper/soft_demapper.sv \
  tb/host_smoke/soft_demapper_tb.sv
vvp -n "$out/demapper/tb.vvp" +input="$out/demapper/demapper_in.txt" +expect="$out/demapper/demapper_expect.txt" | tail -n 2

python3 tb/host_smoke/vectors.py "$out/payload" --unit payload_bus
iverilog -g2012 -o "$out/payload/tb.vvp" rtl/payload_bus/payload_bus.sv tb/host_smoke/payload_bus_tb.sv
vvp -n "$out/payload/tb.vvp" +input="$out/payload/payload_in.txt" +expect="$out/payload/payload_expect.txt" | tail -n 2

if [ "$1" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module host_interface_tb \
    -Mdir "$out/vobj" $host tb/host_smoke/host_interface_tb.sv > "$out/verilator_build.log" 2>&1
  "$out/vobj/Vhost_interface_tb" | tail -n 2
fi
