TOP := xpic_modem_top
BUILD := build/top
LPF := constraints/xpic_modem.lpf
PACKAGE_RTL := rtl/common/xpic_pkg.sv
RTL := $(PACKAGE_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(wildcard rtl/*/*.sv)))

# units wired into the top level; a unit joins this list when it is instantiated there
TOP_UNITS := common clock_reset host_interface rx_front_end symbol_sync channel_estimator decision_pass soft_demapper payload_bus \
  spectrum_monitor transmit_chain top
TOP_RTL := $(PACKAGE_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(foreach unit,$(TOP_UNITS),$(wildcard rtl/$(unit)/*.sv))))
MODELS := $(sort $(wildcard sim/ecp5/*.v))
BLACKBOX := flow/ecp5_blackbox.sv
NEXTPNR := nextpnr-ecp5 --85k --package CABGA554 --speed 7
STAGE := python3 flow/stage.py

# the committed seed comes first. Seed 2 met every clock of both images in full run 20, where seed 1 of the
# shipping image missed dp_clk.
SEEDS := 2 1 3 4
SEED := $(firstword $(SEEDS))

NETLIST := $(BUILD)/synth/$(TOP).json

.PHONY: ci mutation docs test two-end loopback coverage pins generated flow-selftest lint synth pack full pincheck ooc placement results clean-top \
  synth-upgrade pack-upgrade full-upgrade placement-upgrade image-check dsp-check

# what every landing runs, in about twenty minutes; the test runner goes last so that its summary closes the log
ci:
	$(MAKE) --no-print-directory pins generated flow-selftest docs lint
	$(MAKE) --no-print-directory -j3 pack pack-upgrade mutation
	$(MAKE) --no-print-directory dsp-check
	$(MAKE) --no-print-directory image-check
	python3 tb/run_tests.py --quick -j 6

mutation:
	python3 tb/mutation/run.py

docs:
	python3 flow/doccheck.py

test:
	python3 tb/run_tests.py

# two modems joined through the model's channel, the link case and the worst-offset case side by side
two-end:
	python3 tb/two_end/run.py --build build/two-end

# every case of the loopback testbench, three at a time
loopback:
	python3 tb/loopback/run.py --build build/loopback --jobs 3

# line coverage of rtl/ by the quick simulation set
coverage:
	python3 flow/coverage.py --threshold 90

pins:
	python3 flow/pinplan.py --check

# committed generated sources against their generators
generated:
	python3 rtl/channel_estimator/channel_estimator_pilot_rom.py --check
	python3 rtl/channel_estimator/channel_estimator_sine_rom.py --check
	python3 rtl/decision_pass/decision_roles_rom.py --check
	python3 rtl/spectrum_monitor/spectrum_monitor_rom.py --check
	python3 rtl/transmit_chain/tx_ifft_rom.py --check
	python3 rtl/transmit_chain/tx_dac_sums.py --check
	python3 rtl/transmit_chain/tx_levels_rom.py --check

# the pin, timing and crossing checks against planted faults
flow-selftest:
	python3 flow/selftest.py

lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module $(TOP) flow/lint.vlt $(MODELS) $(RTL)
	yosys -q -l $(BUILD)/lint/yosys.log -p "read_slang $(BLACKBOX) $(RTL) --top $(TOP); hierarchy -check -top $(TOP)"
	iverilog -g2012 -o $(BUILD)/lint/$(TOP).vvp -s $(TOP) $(MODELS) $(RTL)
	verilator --lint-only --timing -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module $(TOP) -GIMAGE=2 flow/lint.vlt $(MODELS) $(RTL)
	yosys -q -l $(BUILD)/lint/yosys_upgrade.log -p "read_slang $(BLACKBOX) $(RTL) --top $(TOP) -G IMAGE=2; hierarchy -check -top $(TOP)"
	iverilog -g2012 -P$(TOP).IMAGE=2 -o $(BUILD)/lint/$(TOP)_upgrade.vvp -s $(TOP) $(MODELS) $(RTL)

synth: $(NETLIST)

$(NETLIST): FORCE
	$(STAGE) $(BUILD)/synth -i $(BLACKBOX) $(TOP_RTL) -o $(NETLIST) -- \
	  yosys -q -l $(BUILD)/synth/yosys.log -p "read_slang $(BLACKBOX) $(TOP_RTL) --top $(TOP); synth_ecp5 -nowidelut -top $(TOP) -json $(NETLIST)"

# packing only checks the netlist against the device and the pins; ecppack needs a routed design, so the
# bitstream is made by make full
pack: $(NETLIST)
	$(STAGE) $(BUILD)/pack -i $(NETLIST) $(LPF) -o $(BUILD)/pack/packed.json -- \
	  $(NEXTPNR) -q --json $(NETLIST) --lpf $(LPF) --pack-only --write $(BUILD)/pack/packed.json -l $(BUILD)/pack/nextpnr.log

# a seed that has not routed within SEED_LIMIT seconds is stopped, and the timing report counts it as unreadable.
# Three hours, because shipping seed 4 of run 20 still had 155 overused wires when two hours stopped it.
SEED_LIMIT := 10800
FLOORPLAN := flow/monitor_region.py

# The upgrade image is placed freely with HeAP, like the shipping image. With the transmit chains no run placed
# it with the monitor held in its region (runs 12 and 14 to 17), so UPGRADE_REGION=1 holds the monitor there
# with flow/monitor_region.py, as in run 13, only on request. HeAP then needs unlimited tries per cell, because
# the region's cells used up the default 10,000 in the trial runs, and the modem's cells are kept out of the
# region, because with the monitor held alone HeAP filled it with modem cells (run 15).
UPGRADE_REGION := 0
UPGRADE_KEEP_OUT := 1
ifeq ($(UPGRADE_REGION),1)
UPGRADE_PLACE := --placer heap --placer-heap-cell-placement-timeout 0 --pre-place $(FLOORPLAN)
else
UPGRADE_PLACE := --placer heap
endif

# The shipping image is placed freely, since each image is placed on its own. With the transmit chains
# the static placer missed dp_clk on all four seeds (run 15) and HeAP met it on three (run 17).
SHIP_PLACER := heap

full: $(NETLIST)
	printf '%s\n' $(SEEDS) | xargs -P 4 -I {} $(STAGE) $(BUILD)/full/seed{} -i $(NETLIST) $(LPF) flow/crossing_nets.py \
	  -o $(BUILD)/full/seed{}/report.json $(BUILD)/full/seed{}/crossing_nets.json $(BUILD)/full/seed{}/$(TOP).config -- \
	  env CROSSING_NETS=$(BUILD)/full/seed{}/crossing_nets.json \
	  timeout $(SEED_LIMIT) $(NEXTPNR) -q --json $(NETLIST) --lpf $(LPF) --placer $(SHIP_PLACER) --seed {} \
	  --post-route flow/crossing_nets.py --report $(BUILD)/full/seed{}/report.json \
	  --write $(BUILD)/full/seed{}/routed.json --textcfg $(BUILD)/full/seed{}/$(TOP).config \
	  -l $(BUILD)/full/seed{}/nextpnr.log || true
	python3 flow/timing_report.py $(foreach seed,$(SEEDS),$(BUILD)/full/seed$(seed))
	python3 flow/crossing_report.py $(foreach seed,$(SEEDS),$(BUILD)/full/seed$(seed))
	python3 flow/clock_sites.py $(BUILD)/full/seed$(SEED)/routed.json
	$(STAGE) $(BUILD)/bitstream -i $(BUILD)/full/seed$(SEED)/$(TOP).config -o $(BUILD)/$(TOP).bit -- \
	  ecppack --compress $(BUILD)/full/seed$(SEED)/$(TOP).config $(BUILD)/$(TOP).bit

# every figure of the run records from committed files, in several hours. The out-of-context checks fail
# on the units that are over budget, which is the finding they record, so their status is ignored here and
# read from their output.
results: full placement full-upgrade placement-upgrade coverage
	$(MAKE) --no-print-directory pincheck
	-flow/ooc/rx_front_end.sh build/results/ooc/rx_front_end 1
	-flow/ooc/symbol_sync.sh symbol_sync 1 build/results/ooc
	-flow/ooc/symbol_sync.sh symbol_sync 2 build/results/ooc
	-flow/ooc/channel_estimator.sh channel_estimator 1 build/results/ooc/channel_estimator
	-flow/ooc/channel_estimator.sh channel_estimator 2 build/results/ooc/channel_estimator
	-for part in pairing pilots position dqpsk service rotator mmse slope phases cordic update llr; do \
	  flow/ooc/channel_estimator.sh channel_estimator_$$part 1 build/results/ooc/channel_estimator; done
	-flow/ooc/decision_pass.sh decision_pass 1 "-G PASS=1"
	-flow/ooc/decision_pass.sh decision_pass 1 "-G PASS=2"
	-flow/ooc/decision_pass.sh decision_pass 1 "-G PASS=2 -G CO_HALF=2"
	-flow/ooc/decision_pass.sh decision_pass 1 "-G PASS=3"
	-flow/ooc/decision_pass.sh decision_pass 1 "-G PASS=3 -G CO_HALF=2"
	-flow/ooc/decision_pass.sh decision_chain 1
	-flow/ooc/host_interface.sh
	-flow/ooc/soft_demapper.sh soft_demapper
	-flow/ooc/soft_demapper.sh payload_bus
	-flow/ooc/transmit_chain.sh transmit_chain 1 build/results/ooc
	-flow/ooc/transmit_chain.sh transmit_chain 2 build/results/ooc
	-flow/ooc/transmit_chain.sh tx_dac 1 build/results/ooc
	python3 tb/run_tests.py
	python3 tb/top/run.py --build build/results/top_mer --mer
	python3 model/scripts/mer_study.py --taps 3 5 7 --integer --jobs 3
	python3 model/scripts/frequency_loop.py --cycles 10
	python3 model/scripts/polarization_loss.py
	python3 model/scripts/clean_link_cause.py --study --pull-in 4 6
	python3 model/scripts/window_pull_in.py

# the upgrade image: the same tree, LPF and clocks with IMAGE=2
UPGRADE_BUILD := build/top_upgrade
UPGRADE_NETLIST := $(UPGRADE_BUILD)/synth/$(TOP).json

synth-upgrade: $(UPGRADE_NETLIST)

$(UPGRADE_NETLIST): FORCE
	$(STAGE) $(UPGRADE_BUILD)/synth -i $(BLACKBOX) $(TOP_RTL) -o $(UPGRADE_NETLIST) -- \
	  yosys -q -l $(UPGRADE_BUILD)/synth/yosys.log -p "read_slang $(BLACKBOX) $(TOP_RTL) --top $(TOP) -G IMAGE=2; synth_ecp5 -nowidelut -top $(TOP) -json $(UPGRADE_NETLIST)"

pack-upgrade: $(UPGRADE_NETLIST)
	$(STAGE) $(UPGRADE_BUILD)/pack -i $(UPGRADE_NETLIST) $(LPF) -o $(UPGRADE_BUILD)/pack/packed.json -- \
	  $(NEXTPNR) -q --json $(UPGRADE_NETLIST) --lpf $(LPF) --pack-only --write $(UPGRADE_BUILD)/pack/packed.json \
	  -l $(UPGRADE_BUILD)/pack/nextpnr.log

full-upgrade: $(UPGRADE_NETLIST)
	printf '%s\n' $(SEEDS) | xargs -P 4 -I {} $(STAGE) $(UPGRADE_BUILD)/full/seed{} -i $(UPGRADE_NETLIST) $(LPF) $(FLOORPLAN) \
	  flow/crossing_nets.py -o $(UPGRADE_BUILD)/full/seed{}/report.json $(UPGRADE_BUILD)/full/seed{}/crossing_nets.json \
	  $(UPGRADE_BUILD)/full/seed{}/$(TOP).config -- \
	  env CROSSING_NETS=$(UPGRADE_BUILD)/full/seed{}/crossing_nets.json MONITOR_KEEP_OUT=$(UPGRADE_KEEP_OUT) \
	  timeout $(SEED_LIMIT) $(NEXTPNR) -q --json $(UPGRADE_NETLIST) --lpf $(LPF) $(UPGRADE_PLACE) --seed {} \
	  --post-route flow/crossing_nets.py --report $(UPGRADE_BUILD)/full/seed{}/report.json \
	  --write $(UPGRADE_BUILD)/full/seed{}/routed.json --textcfg $(UPGRADE_BUILD)/full/seed{}/$(TOP).config \
	  -l $(UPGRADE_BUILD)/full/seed{}/nextpnr.log || true
	python3 flow/timing_report.py $(foreach seed,$(SEEDS),$(UPGRADE_BUILD)/full/seed$(seed))
	python3 flow/crossing_report.py $(foreach seed,$(SEEDS),$(UPGRADE_BUILD)/full/seed$(seed))
	python3 flow/clock_sites.py $(UPGRADE_BUILD)/full/seed$(SEED)/routed.json
	python3 flow/image_check.py $(BUILD)/full/seed$(SEED)/routed.json $(UPGRADE_BUILD)/full/seed$(SEED)/routed.json
	$(STAGE) $(UPGRADE_BUILD)/bitstream -i $(UPGRADE_BUILD)/full/seed$(SEED)/$(TOP).config -o $(UPGRADE_BUILD)/$(TOP).bit -- \
	  ecppack --compress $(UPGRADE_BUILD)/full/seed$(SEED)/$(TOP).config $(UPGRADE_BUILD)/$(TOP).bit

placement-upgrade:
	python3 flow/placement_png.py $(UPGRADE_BUILD)/full/seed$(SEED)/routed.json $(UPGRADE_BUILD)/placement.png

# every MULT18X18D of both images must hold its product in its output register
dsp-check:
	python3 flow/dsp_registers.py $(NETLIST) $(UPGRADE_NETLIST)

# pins, banks, I/O settings and clock cells of the two images must match
image-check:
	python3 flow/image_check.py $(BUILD)/pack/packed.json $(UPGRADE_BUILD)/pack/packed.json

# the pin plan with DDR cells on every converter lane, independent of the state of the units
PINCHECK_RTL := $(PACKAGE_RTL) rtl/common/sync_bits.sv rtl/common/reset_sync.sv $(sort $(wildcard rtl/clock_reset/*.sv)) \
  rtl/top/dac_lanes.sv flow/pincheck/pincheck_top.sv

pincheck:
	$(STAGE) $(BUILD)/pincheck/synth -i $(BLACKBOX) $(PINCHECK_RTL) -o $(BUILD)/pincheck/pincheck.json -- \
	  yosys -q -l $(BUILD)/pincheck/synth/yosys.log -p "read_slang $(BLACKBOX) $(PINCHECK_RTL) --top pincheck_top; synth_ecp5 -nowidelut -top pincheck_top -json $(BUILD)/pincheck/pincheck.json"
	$(STAGE) $(BUILD)/pincheck/seed$(SEED) -i $(BUILD)/pincheck/pincheck.json $(LPF) flow/crossing_nets.py \
	  -o $(BUILD)/pincheck/seed$(SEED)/report.json $(BUILD)/pincheck/seed$(SEED)/crossing_nets.json -- \
	  env CROSSING_NETS=$(BUILD)/pincheck/seed$(SEED)/crossing_nets.json \
	  $(NEXTPNR) -q --json $(BUILD)/pincheck/pincheck.json --lpf $(LPF) --placer static --seed $(SEED) \
	  --post-route flow/crossing_nets.py \
	  --report $(BUILD)/pincheck/seed$(SEED)/report.json --write $(BUILD)/pincheck/seed$(SEED)/routed.json \
	  --textcfg $(BUILD)/pincheck/seed$(SEED)/pincheck.config -l $(BUILD)/pincheck/seed$(SEED)/nextpnr.log
	python3 flow/timing_report.py $(BUILD)/pincheck/seed$(SEED)
	python3 flow/crossing_report.py $(BUILD)/pincheck/seed$(SEED)
	python3 flow/clock_sites.py $(BUILD)/pincheck/seed$(SEED)/routed.json
	ecppack --compress $(BUILD)/pincheck/seed$(SEED)/pincheck.config $(BUILD)/pincheck/pincheck.bit

placement:
	python3 flow/placement_png.py $(BUILD)/full/seed$(SEED)/routed.json $(BUILD)/placement.png

# out-of-context timing of one unit: make ooc UNIT=name FREQ=MHz [CLOCKS=file.py] [OOC_BUILD=folder]
UNIT ?=
FREQ ?= 93
CLOCKS ?=
OOC_BUILD ?= $(BUILD)/ooc/$(UNIT)
OOC_RTL = $(PACKAGE_RTL) $(filter-out $(PACKAGE_RTL),$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/$(UNIT)/*.sv))

ooc:
	test -n "$(UNIT)" || { echo "ooc: UNIT is not set"; exit 2; }
	test -d rtl/$(UNIT) || { echo "ooc: rtl/$(UNIT) does not exist"; exit 2; }
	$(STAGE) $(OOC_BUILD)/synth -i $(BLACKBOX) $(OOC_RTL) -o $(OOC_BUILD)/$(UNIT).json -- \
	  yosys -q -l $(OOC_BUILD)/synth/yosys.log -p "read_slang $(BLACKBOX) $(OOC_RTL) --top $(UNIT); synth_ecp5 -nowidelut -top $(UNIT) -json $(OOC_BUILD)/$(UNIT).json"
	$(STAGE) $(OOC_BUILD)/pnr -i $(OOC_BUILD)/$(UNIT).json $(CLOCKS) -o $(OOC_BUILD)/pnr/report.json -- \
	  $(NEXTPNR) -q --out-of-context --placer static --json $(OOC_BUILD)/$(UNIT).json --freq $(FREQ) \
	  $(if $(CLOCKS),--pre-pack $(CLOCKS)) --report $(OOC_BUILD)/pnr/report.json -l $(OOC_BUILD)/pnr/nextpnr.log

clean-top:
	rm -rf $(BUILD)

FORCE:
