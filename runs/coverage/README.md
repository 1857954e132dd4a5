# Line coverage of the RTL

Line coverage is measured with Verilator's `--coverage-line` on the quick simulation set, the `units` and `top` groups of `tb/run_tests.py --quick`. When `XPIC_COVERAGE` names a folder, `tb/common/sim.py` adds `--coverage-line` to every Verilator build it makes and gives every Verilator simulation its own `+verilator+coverage+file+` in that folder. With the variable unset the builds and runs are unchanged. `flow/coverage.py` sets the variable, runs the jobs of the two groups through the runner's own discovery and result parsing into `build/coverage/tests`, checks and merges the data with `verilator_coverage`, and counts the lines of every `.sv` file under `rtl/`. Lines of `sim/` and `tb/` are not counted.

The run fails when a test fails, when a coverage file cannot be read, when a file under `rtl/` that contains procedural code has no coverage data, or when the total is below `--threshold`. `make coverage` runs it with a threshold of 90%.

The figures below come from

    python3 flow/coverage.py --threshold 90 -j 3

run on 20 December 2026 (3 min 32 s). All 325 checks of the two groups passed with the variable set, and the 6 listed known misses were skipped as usual. 33 Verilator simulations wrote coverage data. The run failed, because 17 files have no coverage data. The same two groups run with the variable unset, through the same runner functions into a separate build folder, passed the same 325 checks.

## Run on the whole receive path

`make coverage` (`python3 flow/coverage.py --threshold 90`) on commit ffe926c, 20 December 2026, passed. The estimator is now assembled and simulated in Verilator by `tb/channel_estimator` and the top-level testbench, and the unused phasor module is gone, so every file with procedural code has data. The quick set passed 350 checks with 4 listed known misses skipped, and 41 Verilator simulations were merged.

```
PASS coverage/total 97.2% of 8806 lines, threshold 90%
```

| Unit | Files measured | Files without data | Lines | Reached | Coverage |
|---|---|---|---|---|---|
| channel_estimator | 17 | 0 | 4,127 | 3,990 | 96.7% |
| clock_reset | 3 | 0 | 54 | 54 | 100.0% |
| common | 4 | 0 | 61 | 61 | 100.0% |
| decision_pass | 10 | 0 | 1,284 | 1,204 | 93.8% |
| host_interface | 4 | 0 | 289 | 289 | 100.0% |
| payload_bus | 1 | 0 | 55 | 55 | 100.0% |
| rx_front_end | 6 | 0 | 1,310 | 1,309 | 99.9% |
| soft_demapper | 1 | 0 | 160 | 149 | 93.1% |
| symbol_sync | 9 | 0 | 1,422 | 1,405 | 98.8% |
| top | 1 | 0 | 44 | 44 | 100.0% |
| Total | 56 | 0 | 8,806 | 8,560 | 97.2% |

The unreached lines of this run were not sorted into function bodies and real gaps as below, and the sections that follow describe the earlier run on commit f0ea556.

## What is counted

Verilator places line points only in procedural code (`always`, `initial` and function bodies, with their branches and case items). A continuous `assign` or an instance has no line point. Files of instances and assigns only are therefore listed but not counted, and so is the package `xpic_pkg.sv`.

| File | Reason it is not counted |
|---|---|
| rtl/common/xpic_pkg.sv | package without code |
| rtl/clock_reset/clock_reset.sv | instances and assign only |
| rtl/rx_front_end/rx_front_end.sv | instances and assign only |
| rtl/top/dac_lanes.sv | instances and assign only |
| rtl/decision_pass/decision_chain.sv | instances and assign only, and not simulated by any testbench |

The ROM files carry most of the lines (rx_nco_table 1028, symbol_sync_twiddle 860, channel_estimator_pilot_rom 435, one line per case item). Without these three files the total is 2245 of 2341 lines (95.9%).

## Results per unit

| Unit | Files measured | Files without data | Lines | Reached | Coverage |
|---|---|---|---|---|---|
| channel_estimator | 1 | 16 | 435 | 435 | 100.0% |
| clock_reset | 3 | 0 | 54 | 54 | 100.0% |
| common | 4 | 1 | 61 | 61 | 100.0% |
| decision_pass | 9 | 0 | 851 | 781 | 91.8% |
| host_interface | 4 | 0 | 289 | 288 | 99.7% |
| payload_bus | 1 | 0 | 55 | 55 | 100.0% |
| rx_front_end | 6 | 0 | 1310 | 1309 | 99.9% |
| soft_demapper | 1 | 0 | 160 | 149 | 93.1% |
| symbol_sync | 9 | 0 | 1419 | 1402 | 98.8% |
| top | 1 | 0 | 30 | 30 | 100.0% |
| Total | 39 | 17 | 4664 | 4564 | 97.9% |

The total is taken over the measured files only. It meets the 90% threshold, but the release figure is not met, because 17 files have no data at all.

## Files without coverage data

The channel_estimator testbenches (`tb/channel_estimator_smoke`) run in Icarus only, and channel_estimator is not instantiated in the top level. Its 16 files other than `channel_estimator_pilot_rom.sv` therefore have no line data. The pilot ROM is counted because decision_pass uses it.

`rtl/common/toggle_sync.sv` is not instantiated by any unit or testbench.

The Icarus-only benches (`tb/clock_reset`, `tb/rx_front_end_smoke`, `tb/probes`, `tb/channel_estimator_smoke` and the Icarus runs of the top-level and harness benches) add nothing to the figures. The clock_reset, rx_front_end and common files are measured through the Verilator unit and top-level benches instead.

## Lines no test reaches

100 counted lines are not reached. 85 of them lie inside function bodies, and most of those are not evidence of untested logic. The constant functions that build tables (decision_slicer lines 26-63 and 123-128, the lane and term maps of decision_kernels lines 49-58 and 358-370) run only at elaboration. In functions that are called at run time, Verilator 5.046 counts the entry of the body but reads zero for every branch and case item inside it. An example is `spacing_of` in soft_demapper (lines 35-40), which is entered at least 5000 times over orders 2 to 10 while each of its case items reads zero. The same holds for `llr_of` (soft_demapper lines 153-158), `arctan` (symbol_sync_cordic lines 13-22), `pilot_value` (decision_roles lines 65-70), `spacing` (decision_pass lines 351-355) and `recip_of` (decision_solver lines 53-57). Branches inside functions are therefore not measured by this flow.

The 15 lines outside functions are real gaps.

| File | Lines | Code not reached |
|---|---|---|
| decision_pass/decision_correct.sv | 329-333 | the unpaired last lane, used only with an odd lane count |
| decision_pass/decision_solver.sv | 285 | `default` of the state machine |
| host_interface/host_interface.sv | 437 | read data from the spectrum monitor (`mon_rdata`) |
| rx_front_end/rx_lane_align.sv | 59 | frame pattern found at offset 1 |
| symbol_sync/symbol_sync.sv | 113 | wrap of a window distance above 287 samples |
| symbol_sync/symbol_sync.sv | 437 | rate limit of the timing loop |
| symbol_sync/symbol_sync.sv | 460 | NCO step limit |
| symbol_sync/symbol_sync_twiddle.sv | 31, 101, 363, 881 | `default` of the twiddle ROM cases |

The full list with the source text of every unreached line is written to `build/coverage/uncovered.txt`.

## Checks of the flow

Each check was made to fail once on a bad input, using `--report-only`, which merges the data already in a build folder without running the tests.

| Input | Result |
|---|---|
| `--threshold 101` on the run above | `FAIL coverage/total 97.9% of 4664 lines is below 101%`, exit 1 |
| copy of the data without the 7 decision_pass_smoke files | `FAIL coverage/rtl/decision_pass/decision_pass.sv no coverage data` and the same for the other 8 decision_pass files and the pilot ROM, exit 1 |
| one coverage file with line 3 replaced by `C garbage` | `FAIL coverage/merge ...fifo_full__sim.dat:3: unparsed line: C garbage`, exit 1 |
| empty data folder | `FAIL coverage/merge no coverage data in .../data`, exit 1 |
| lcov file with a line `XX:1,2` | `unparsed line: XX:1,2` raised by the lcov reader |

A malformed line in a coverage file is passed over by `verilator_coverage` without an error, so the flow reads every input itself before the merge. The failure of a test in the instrumented run was not planted.

## Weaknesses

- A structural file is accepted without data, so a structural module that no testbench instantiates is not reported.
- Branches and case items inside functions called at run time read zero with Verilator 5.046 (see above), which lowers the figures of soft_demapper, symbol_sync_cordic and decision_pass.
- The line count is dominated by the ROM case tables.
- Expression, toggle and branch coverage are not measured, and neither are continuous assigns.
- Data from the Icarus simulations is not collected.
- `tb/clock_reset/run.py` ignores `--build` and writes into `build/top/tb` during the coverage run as well.

## Run on both images with the transmit chains

`nice -n 15 python3 flow/coverage.py --threshold 90 -j 2` on commit 4e0f8e5, 21 December 2026, about 18 minutes beside the full-device runs, passed. The quick set now holds the transmit chain's smoke and unit testbenches, the top-level reset testbench, the two-end quick case and the monitor's testbenches, and 76 files with procedural code have data. 732 checks passed and the 8 listed known misses were skipped.

```
PASS coverage/total 97.8% of 12125 lines, threshold 90%
```

| Unit | Files | Lines | Hit | % |
|---|---|---|---|---|
| channel_estimator | 17 | 4,141 | 4,009 | 96.8 |
| decision_pass | 11 | 1,285 | 1,205 | 93.8 |
| rx_front_end | 6 | 1,310 | 1,309 | 99.9 |
| symbol_sync | 9 | 1,442 | 1,425 | 98.8 |
| transmit_chain | 14 | 2,076 | 2,052 | 98.8 |
| spectrum_monitor | 5 | 1,192 | 1,192 | 100.0 |
| total | 76 | 12,125 | 11,860 | 97.8 |

The lowest files are tx_intake (87.0 %) and tx_symbol (91.9 %). The estimator's update part changed after this run (commit b21d3b2) and was not measured again.

## Run with the products in the multipliers' own registers

`python3 flow/coverage.py --threshold 90 -j 3` on commit 249083b, 22 December 2026, beside the eight seeds of full run 20, passed. The quick set held 974 checks, which passed, with the 8 listed known misses skipped. rtl/common now holds dsp_product, whose lines are reached by every unit that multiplies.

```
PASS coverage/total 97.8% of 12120 lines, threshold 90%
```

| Unit | Files | Lines | Hit | % |
|---|---|---|---|---|
| channel_estimator | 17 | 4,138 | 4,008 | 96.9 |
| common | 5 | 70 | 70 | 100.0 |
| decision_pass | 11 | 1,286 | 1,206 | 93.8 |
| rx_front_end | 6 | 1,306 | 1,305 | 99.9 |
| soft_demapper | 1 | 156 | 145 | 92.9 |
| spectrum_monitor | 5 | 1,190 | 1,190 | 100.0 |
| symbol_sync | 9 | 1,434 | 1,417 | 98.8 |
| transmit_chain | 14 | 2,082 | 2,058 | 98.8 |
| total | 77 | 12,120 | 11,857 | 97.8 |

The lowest files are still tx_intake (87.0 %) and tx_symbol (91.9 %).

## Run on the RTL of full run 21

`nice -n 15 python3 flow/coverage.py --threshold 90 -j 2` on commit 177e44e, 22 December 2026, beside the first 18 minutes of the eight seeds of full run 21, passed. Its RTL sends every pair taken across a change of blanking (commits 2224a12 and caa2fe6), and the quick set now holds tb/tx_blanking. 986 checks passed and the 8 listed known misses were skipped.

```
PASS coverage/total 97.8% of 12126 lines, threshold 90%
```

| Unit | Files | Lines | Hit | % |
|---|---|---|---|---|
| channel_estimator | 17 | 4,138 | 4,008 | 96.9 |
| common | 5 | 70 | 70 | 100.0 |
| decision_pass | 11 | 1,286 | 1,206 | 93.8 |
| rx_front_end | 6 | 1,306 | 1,305 | 99.9 |
| soft_demapper | 1 | 156 | 145 | 92.9 |
| spectrum_monitor | 5 | 1,190 | 1,190 | 100.0 |
| symbol_sync | 9 | 1,434 | 1,417 | 98.8 |
| transmit_chain | 14 | 2,088 | 2,064 | 98.9 |
| total | 77 | 12,126 | 11,863 | 97.8 |

tx_intake reaches 87.6 % and tx_symbol 92.0 %. Their unreached lines are inside functions, the case items of the block-size tables and tx_symbol's sign seed, which Verilator does not count, and in tx_intake the framing error of a pair offered while both polarizations are blanked, which no test of the quick set offers.
