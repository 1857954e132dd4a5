# Out-of-context runs of symbol_sync

All runs were made on 20 December 2026 with `flow/ooc/symbol_sync.sh <top> <seed>`, which synthesizes the top with yosys 0.69 (`read_slang` of `rtl/common/xpic_pkg.sv` and the files of `rtl/symbol_sync/files.f`, `synth_ecp5 -nowidelut`) and places and routes it with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 93`). LUT4 is nextpnr's TRELLIS_COMB count.

The transform was built and timed first (run 1). It met 93 MHz at once. The first run of the whole unit (run 2) failed at 61.8 MHz. Its critical path ran from the correlator metric through the period maximum, the candidate offset, the wrap-around and the agreement count into one register, all in one cycle. The acquisition search, the timing loop and the `nco_step` update were then split into short pipelines. This costs nothing in behaviour, because each decision is used at a fixed sample position at least 16 samples later, and the smoke testbench stayed bit exact. The halving butterflies lost their saturation logic in the same step, since they cannot overflow. Run 3 passed at 95.6 MHz.

Run 4 rewrote the −j butterflies with one adder per output, where synthesis had built both branches of the operand choice (eight adders instead of four). It saved 341 LUT4 but failed at 90.3 MHz on a new path in the integer search, from the scan counter through the candidate index, the LUT RAM read, both magnitudes and the maximum into the clock enable of the best offset. Run 5 registers the index and the score, so the scan takes two more cycles. Run 5 is the committed RTL. Run 6 repeats it with seed 2, and run 7 places the transform of the committed RTL alone.

| Run | Top | Change | LUT4 | FF | EBR | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|---|
| 1 | symbol_sync_fft | first transform | 3,924 | 3,206 | 6 | 12 | 97.38 MHz |
| 2 | symbol_sync | first unit | 5,690 | 3,814 | 10 | 12 | 61.80 MHz, fail |
| 3 | symbol_sync | pipelined decisions, no saturation in halving stages | 5,636 | 3,969 | 10 | 12 | 95.57 MHz |
| 4 | symbol_sync | four adders in the −j butterflies | 5,295 | 3,969 | 10 | 12 | 90.27 MHz, fail |
| 5 | symbol_sync | pipelined integer scan | 5,293 | 3,991 | 10 | 12 | 98.32 MHz |
| 6 | symbol_sync | run 5, seed 2 | 5,293 | 3,991 | 10 | 12 | 99.61 MHz |
| 7 | symbol_sync_fft | run 5 transform alone | 3,458 | 3,203 | 6 | 12 | 105.74 MHz |

From the run 5 log:

```
Info: 	              DP16KD:      10/    208     4%
Info: 	          MULT18X18D:      12/    156     7%
Info: 	          TRELLIS_FF:    3991/  83640     4%
Info: 	        TRELLIS_COMB:    5293/  83640     6%
Info: 	        TRELLIS_RAMW:      30/  10455     0%
Info: Max frequency for clock 'clk': 98.32 MHz (PASS at 93.00 MHz)
Info:   clk-to-q  5.05  5.05 Source search.sign_memory.0.0.DOB1
Info:      setup  0.00  10.17 Source search.sums.0.3$DPRAM_COMB3.WD
```

The remaining critical path starts at the EBR output of the integer search's sign memory (5.05 ns clock to output) and ends at the write data of its sum LUT RAM. The margin over 93 MHz is 5.7%. Registering the sign memory output would add one cycle to the search and clear it.

The unit stays over its LUT budget (5,293 against 4,200, 26%). EBR (10) and MULT18X18D (12) are exactly at their budgets. The reason and the option not taken are given in the resources section of the symbol_sync chapter.

## Registered EBR outputs and two weaknesses

Runs 8 to 16 were made on 20 December 2026 with the same script and tools, writing to `build/symbol_sync2`. Run 5 was first repeated there and gave the same 98.32 MHz.

Run 5 left 577 loads of EBR outputs on logic. Besides the search's sign memory, the correlator's sign memory fed its product logic, the stage 6 to 8 feedback lines fed the butterfly adders, and the stage 4 to 8 twiddle ROMs fed the twiddle pre-adders. Run 8 put a register behind every one of these reads. The feedback lines now read two addresses ahead and the twiddle ROMs are addressed one cycle early, so the transform latency is unchanged. The correlator and the integer search write each sample two cycles after they read its slot, which delays their results inside the unit but moves no output. Run 8 reached 113.12 MHz, but 37 loads remained. Synthesis had added collision logic behind the correlator, search and window memories, because their reads return the old word when a write meets them. The ports of these memories never meet on a read that is used, so run 9 marks them with `no_rw_check`, and the script now fails when any EBR or MULT18X18D output loads anything but a flip-flop.

Run 9 also decodes the phases of interest on the way into the correlator and registers the peak test, which had set the run 8 path from the correlator phase through the evaluation into the CORDIC. Its new critical path was the CORDIC iteration, a barrel shift and an 18-bit add in one cycle. Run 10 gives the CORDIC two cycles per iteration. Its seed 2 then fell to 97.63 MHz on the integer search (pilot counter, window start subtraction, window compare, scan start). Run 11 counts the distance from the pilot window instead of subtracting it and registers the idle flag of the transform, which had run through `fft_start` into every stage position. Run 11 is not valid. The old reset of `pilot` was left in a second process, so yosys tied `pilot` to zero with only a warning. The script now runs `check -assert` after `proc`, which fails on such a signal (exit 1 on a copy with the second driver put back). Run 12 is run 11 without the fault. Its seed 1 was held by the acquisition search, from the offset difference through the wrap-around and the ±2 compare into the agreement count, so run 13 registers the compare as a fourth search step. Its seed 3 reached 123.24 MHz. Run 14 places the run 13 transform alone. Run 15 differs from run 13 only by two lint corrections that leave the logic the same. Run 16 is the RTL of this change. It gives the integer search its own copy of the window's grid, epoch and adjacency, taken at the first transform output, because with back-to-back windows (input faster than the specification) the search of polarization B ends after the next window has replaced the frame fields. Runs 15 and 16 meet the 115 MHz aimed at on both seeds.

| Run | Top | Change | LUT4 | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| 5, 6 | symbol_sync | before this change | 5,293 | 3,991 | 10 | 12 | 98.32 MHz | 99.61 MHz |
| 8 | symbol_sync | registered EBR reads, quiet band, late flag | 5,374 | 4,307 | 10 | 12 | 113.12 MHz | |
| 9 | symbol_sync | `no_rw_check`, decoded phases | 5,316 | 4,224 | 10 | 12 | 109.35 MHz | |
| 10 | symbol_sync | two-cycle CORDIC iteration | 5,318 | 4,261 | 10 | 12 | 114.86 MHz | 97.63 MHz |
| 11 | symbol_sync | counted pilot distance, registered idle, not valid | 5,280 | 4,268 | 10 | 12 | 120.06 MHz | 118.09 MHz |
| 12 | symbol_sync | run 11 without the second driver | 5,332 | 4,276 | 10 | 12 | 111.26 MHz | 120.45 MHz |
| 13 | symbol_sync | registered acquisition compare | 5,336 | 4,278 | 10 | 12 | 126.65 MHz | 123.81 MHz |
| 14 | symbol_sync_fft | run 13 transform alone | 3,511 | 3,444 | 6 | 12 | 138.70 MHz | |
| 15 | symbol_sync | lint corrections | 5,331 | 4,278 | 10 | 12 | 123.85 MHz | 127.96 MHz |
| 16 | symbol_sync | own frame fields for the integer search | 5,333 | 4,283 | 10 | 12 | 121.33 MHz | 124.94 MHz |

Critical paths:

| Run | Seed | Path | Delay |
|---|---|---|---|
| 5 | 1 | `search.sign_memory` DOB (5.05 ns clock to output) to `search.sums` write data | 10.17 ns |
| 8 | 1 | `correlator.out_phase` through `evaluate` and the CORDIC start into `cordic.step` | 8.84 ns |
| 9 | 1 | `cordic.x` through the variable shift and the adder into `cordic.y` | 9.14 ns |
| 10 | 2 | `search.pilot` through the window start subtraction and compare into `search.scan_step` | 10.24 ns |
| 12 | 1 | `distance` of the acquisition search through the wrap-around into `agree` | 8.99 ns |
| 13 | 1 | stage saturation flags through the `sat_count` adder | 7.90 ns |
| 13 | 2 | `fft.count` through the output count into the stage 5 position | 8.08 ns |
| 15 | 1 | `state` through the CORDIC start into the reset of `cordic.step` | 8.07 ns |
| 15 | 2 | `fft.count` through the output count into the enable of `symbol_count` | 7.82 ns |
| 16 | 1 | stage saturation flags through the `sat_count` adder | 8.24 ns |
| 16 | 2 | `state` through the CORDIC start into the reset of `cordic.step` | 8.00 ns |

From the run 16 seed 1 log:

```
unregistered EBR or multiplier output loads: 0
Info: 	              DP16KD:      10/    208     4%
Info: 	          MULT18X18D:      12/    156     7%
Info: 	          TRELLIS_FF:    4283/  83640     5%
Info: 	        TRELLIS_COMB:    5333/  83640     6%
Info: Max frequency for clock 'clk': 121.33 MHz (PASS at 93.00 MHz)
```

On the committed RTL the new EBR check fails before placement (`unregistered EBR or multiplier output loads: 577`, exit 1). The smoke testbench stayed bit exact with the model after every step (44 checks in Verilator). On the RTL of run 16 it passed 50 checks in Verilator and 19 in Icarus, the new ones counting writes to the word of a used read in the memories marked `no_rw_check`.

The unit still exceeds its LUT budget (5,333 against 4,200, 27%). The script exits with nextpnr's status, so a missed 93 MHz target fails the run (seen in runs 2 and 4), but it does not compare the figures with the budget or with the 115 MHz aimed at here. Runs 8 and 9 were placed with seed 1 only, seed 3 only for run 13, and no hold analysis was made out of context.

## Run 17, nco_load and nco_sample

The unit now counts the samples it accepts and sends `nco_load` with `nco_sample` = update sample + 16 beside every new `nco_step`, so `rx_front_end` applies the word at a fixed sample. Run 17 was made on 20 December 2026 with `flow/ooc/symbol_sync.sh symbol_sync <seed> build/nco/ooc_ss` (seeds 1 and 2) and the same tools.

| Run | Top | Change | LUT4 | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| 16 | symbol_sync | before this change | 5,333 | 4,283 | 10 | 12 | 121.33 MHz | 124.94 MHz |
| 17 | symbol_sync | sample count and step load | 5,351 | 4,308 | 10 | 12 | 118.25 MHz | 119.70 MHz |

```
unregistered EBR or multiplier output loads: 0
Info: 	          TRELLIS_FF:    4308/  83640     5%
Info: 	        TRELLIS_COMB:    5351/  83640     6%
Info: Max frequency for clock 'clk': 118.25 MHz (PASS at 93.00 MHz)
```

The seed 1 critical path is the one of run 16 seed 2, from `state` through the CORDIC start into the reset of `cordic.step` (8.46 ns). The new count adds 8 bits and a registered sum and lies on no critical path.

## Run 18, integer search on odd offsets

Adjacent windows are 576 samples apart, so an odd integer offset turns the continual pilots by an odd multiple of 45° between them. The sign products of the true offset were then split between two neighbouring quarter turns, and in multipath its score often stayed below the threshold of 4. The search now takes the current window's signs from Re + Im and Im − Re for odd candidates, which turns them back by 45°. This adds two 17-bit sums, four flip-flops and a 2-bit multiplexer ahead of the quarter-turn logic, and the search latency is unchanged.

Run 18 was made on 20 December 2026 with `flow/ooc/symbol_sync.sh symbol_sync <seed> build/syncfix/ooc` (seeds 1 and 2) and the same tools.

| Run | Top | Change | LUT4 | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| 17 | symbol_sync | before this change | 5,351 | 4,308 | 10 | 12 | 118.25 MHz | 119.70 MHz |
| 18 | symbol_sync | turned signs for odd candidates | 5,396 | 4,312 | 10 | 12 | 113.84 MHz | 126.09 MHz |

```
unregistered EBR or multiplier output loads: 0
Info: 	          TRELLIS_FF:    4312/  83640     5%
Info: 	        TRELLIS_COMB:    5396/  83640     6%
Info: Max frequency for clock 'clk': 113.84 MHz (PASS at 93.00 MHz)
```

The seed 1 critical path is the stage saturation flags through the `sat_count` adder (8.78 ns), as in run 16. The seed 2 path runs from `search.distance` into the reset of `search.scan_step` (7.93 ns) and does not pass through the new sums. The smoke testbench stayed bit exact with the model (95 checks, among them the new odd_offset stream). No hold analysis was made, and the unit remains over its LUT budget.

## Run 19, centre of the run of equal maxima

On a link without noise the prefix metric is flat over the last five samples of the symbol, and the acquisition search kept the first of them, so polarization B locked 4 samples early. The search now also counts the samples that follow the first maximum with the same metric and takes the centre of that run. This adds a 10-bit run length, a flag, a 9-bit half length beside the period's phase and one more step (an 11-bit sum and its wrap) to the evaluation after the period end, which now takes five cycles. The model changed with it, and the unit testbench, the smoke testbench and the quick top-level run stayed bit exact.

Run 19 was made on 21 December 2026 with `flow/ooc/symbol_sync.sh symbol_sync <seed> build/rx/ooc_symbol_sync` (seeds 1 and 2), yosys 0.69 and nextpnr-ecp5 0.11.1, on the working tree of this change over commit 45e0414.

| Run | Top | Change | LUT4 | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| 18 | symbol_sync | before this change | 5,396 | 4,312 | 10 | 12 | 113.84 MHz | 126.09 MHz |
| 19 | symbol_sync | centre of the run of equal maxima | 5,456 | 4,343 | 10 | 12 | 117.95 MHz | 117.07 MHz |

```
unregistered EBR or multiplier output loads: 0
Info: 	          TRELLIS_FF:    4343/  83640     5%
Info: 	        TRELLIS_COMB:    5456/  83640     6%
Info: Max frequency for clock 'clk': 117.95 MHz (PASS at 93.00 MHz)
```

The seed 1 critical path is the stage saturation flags through the `sat_count` adder (8.48 ns), as in run 18. The seed 2 path runs from `state` through the CORDIC start into the reset of `cordic.step` (8.54 ns), as in run 17. Neither passes through the search. The count rose by 60 LUT4, which was not traced to single cells. No hold analysis was made, and the unit remains over its LUT budget.

## Run 20, registers inside the twiddle multipliers

Yosys mapped the three products of each rotator to MULT18X18D cells without their own registers, so one dp cycle held the route from an operand register into the multiplier, its array of about 3.5 ns and the route out to the product register. Out of context this left margin, but in the whole image the multipliers sit in fixed rows away from the transform's logic, and the worst dp path of seed 4 in full run 17 (runs/full) was of this kind, from `sync_b.fft.rot2.diff_dc` into `rot2.k2` with 3.96 ns of logic and 11.39 ns of routing.

Each product now goes through `symbol_sync_multiplier`, which instantiates MULT18X18D with its A, B and output registers on CLK0 (clock enable high, no reset). The sums a + b, c + d and d − c are formed ahead of the cell's input registers instead of ahead of fabric registers, so the latency and every output are unchanged, and the route into and out of each multiplier has a whole cycle. The unit has 829 fewer fabric flip-flops, because the operand and product registers are now inside the cells. The cell's shift inputs (SRIA, SRIB) are left open. With them and C tied low, seed 1 failed to route the constant net (`ERROR: Routing design failed` on an arc of `$PACKER_GND_NET`), and with C alone tied low, as yosys ties it for the multipliers it infers, every seed routed. The script now reads `flow/ecp5_blackbox.sv` for the cell's ports, and its load check passes a MULT18X18D that registers its own output. It reported 592 loads on a copy of the run 20 netlist with REG_OUTPUT_CLK set back to NONE.

Before the change, a single MULT18X18D with its three registers between fabric registers, and in a second trial behind an 18-bit adder, was placed out of context with the same nextpnr-ecp5, which timed the cell's registers as clocked ends of paths:

```
Info:   clk-to-q  0.66  0.66 Source mult.P24
Info:      setup  0.06  4.00 Source mult.A17
```

Run 20 was made on 21 December 2026 with `flow/ooc/symbol_sync.sh symbol_sync <seed> build/ooc` (seeds 1 and 2), yosys 0.69 and nextpnr-ecp5 0.11.1, on the working tree of this change.

| Run | Top | Change | LUT4 | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| 19 | symbol_sync | before this change | 5,456 | 4,343 | 10 | 12 | 117.95 MHz | 117.07 MHz |
| 20 | symbol_sync | input and output registers in the multipliers | 5,460 | 3,514 | 10 | 12 | 105.97 MHz | 120.06 MHz |

```
unregistered EBR or multiplier output loads: 0
Info: 	          TRELLIS_FF:    3514/  83640     4%
Info: 	        TRELLIS_COMB:    5460/  83640     6%
Info: Max frequency for clock 'clk': 105.97 MHz (PASS at 93.00 MHz)
```

Neither critical path passes through a multiplier. Seed 1 runs from the transform's sample count `fft.count` through its next-count logic into `fft.pos_rot4` (9.44 ns, 6.75 ns of it routing), and seed 2 from `fft.count` into the stage 5 butterfly (8.33 ns, 5.14 ns routing). Seed 1 fell by 12 MHz on this control path, which the change does not touch, and it stays below the 115 MHz aimed at here. Seed 3 of the same netlist gives 120.24 MHz. The unit testbench and the smoke testbench stayed bit exact with the model. No hold analysis was made, and the whole image has not been placed with this change.

## Run 21, the shared multiplier module

RTL with the products in the multipliers' output registers. The three products of each rotator now use `dsp_product` of rtl/common with its input registers, in place of `symbol_sync_multiplier`, which is removed. The cell is configured as in run 20 (A, B and output registers on CLK0, clock enable high, no reset, C tied low and the shift inputs open), so the latency and every output are unchanged. Run 21 was made with `flow/ooc/symbol_sync.sh symbol_sync <seed> build/ooc` (seeds 1 and 2), with the same tools and settings as run 20. The script now reads `rtl/common/dsp_product.sv`.

| Run | LUT4 | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|
| 20 | 5,460 | 3,514 | 10 | 12 | 105.97 MHz | 120.06 MHz |
| 21 | 5,460 | 3,514 | 10 | 12 | 125.03 MHz | 119.77 MHz |

```
unregistered EBR or multiplier output loads: 0
Info: 	          MULT18X18D:      12/    156     7%
Info: 	        TRELLIS_COMB:    5460/  83640     6%
Info: Max frequency for clock 'clk': 125.03 MHz (PASS at 93.00 MHz)
```

Neither critical path passes through a multiplier. Seed 1 runs from the transform's sample count `fft.count` into `fft.pos_rot6` (8.00 ns, 5.22 ns of it routing), the control path of run 20, so its higher figure comes from placement. Seed 2 runs from `state` into the reset of `cordic.step` (8.35 ns, 5.87 ns routing), as in run 17. The load check still fails on a bad netlist. It reported 592 loads on a copy of the run 21 netlist with REG_OUTPUT_CLK set to NONE on every multiplier. No hold analysis was made.
