#!/usr/bin/env bash
# usage: flow/ooc/tx_ifft.sh [seed], the transmit IFFT of both polarizations
set -euo pipefail
cd "$(dirname "$0")/../.."

seed=${1:-1}
out=build/tx-ifft/ooc/seed$seed
mkdir -p "$out"

sources="flow/ecp5_blackbox.sv rtl/common/dsp_product.sv"
sources="$sources rtl/transmit_chain/tx_ifft.sv rtl/transmit_chain/tx_ifft_butterfly.sv rtl/transmit_chain/tx_ifft_twiddle.sv"
sources="$sources rtl/transmit_chain/tx_ifft_rom.sv"

# check -assert stops on a signal with two drivers, which synthesis would otherwise tie to a constant
yosys -q -l "$out/yosys.log" -p "
  read_slang --top tx_ifft $sources
  proc
  check -assert
  synth_ecp5 -nowidelut -top tx_ifft -json $out/tx_ifft.json
  tee -q -o $out/stat.txt stat
"

timeout 1800 nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --placer static \
  --freq 93 --seed "$seed" --json "$out/tx_ifft.json" --report "$out/report.json" \
  -l "$out/nextpnr.log"

# both polarizations against twice the IFFT's share of the chain estimate
python3 flow/ooc/host_interface_check.py "$out/report.json" "$out/nextpnr.log" --clock clk=93 \
  --budget LUT=2800 --budget EBR=8 --budget MULT18X18D=12
