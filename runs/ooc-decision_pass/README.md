# Out-of-context runs of decision_pass

All runs were made on 20 December 2026 with `flow/ooc/decision_pass.sh <top> 1 "<parameters>"`, which synthesizes the top with yosys 0.69 (`read_slang` of `rtl/common/xpic_pkg.sv` and the files of `rtl/decision_pass/files.f`, `synth_ecp5 -nowidelut`) and places and routes it with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 93`, seed 1). LUT4 is nextpnr's TRELLIS_COMB count, which includes both halves of every CCU2C and the LUTs of distributed RAM. The budget check is that of `flow/ooc/host_interface_check.py`, given 6,000 LUT4, 12 EBR and 10 MULT18X18D for the whole pass.

## Parts

The parts were timed one at a time before and while the pass was assembled. The rows below are the parts of the committed RTL.

| Top | Parameters | LUT4 | FF | EBR | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|
| decision_slicer | | 336 | 286 | 0 | 2 | 106.3 MHz |
| decision_serial_mult | 17 × 17 | 224 | 250 | 0 | 1 | 160.7 MHz |
| decision_lut_mult | 12 × 10 | 854 | 1,317 | 0 | 0 | 277.5 MHz |
| decision_solver | five-tap, before the last fetch stage | 1,319 | 815 | 0 | 2 | 121.3 MHz |

Parts that the settled algorithm did not need were measured and then dropped. A complex product on three MULT18X18D in one cycle reached 152.2 MHz with 148 LUT4, on four 152.4 MHz with 86 LUT4. A complex product by an odd level (18 × 6) in LUTs took 900 LUT4 at 145.3 MHz. A ping-pong buffer of 2 × 512 words of 36 bits took 2 EBR and 3 LUT4 at 516.5 MHz. A sign correlation lane with a LUT RAM ring and a negation per term took about 405 LUT4 at 135 to 148 MHz, and eight of them with the error path (the first five-tap sweep 1) took 3,431 LUT4 at 116.7 MHz. The pass uses instead one MULT18X18D per complex product over three cycles (`decision_serial_mult`), three 12 × 10 products in LUTs per correction lane (`decision_lut_mult`) and sign lanes that add a one's complement and count the missing ones (`decision_sign_lane`).

## Solver

The first solver failed at 60.7 MHz. Rounding, saturation and the saturation count of 48-bit words shared one cycle. Splitting them into stages gave 89.4 MHz, with the reciprocal lookup still in front of the unregistered multiplier inputs. With registered multiplier operands and a 40-bit datapath the solver reached 121.3 MHz (table above).

## Pass 1

The first run of pass 1 failed at 87.1 MHz:

```
Info:   clk-to-q  4.85  4.85 Source correct.roles.rom.word_DP16KD_DOA9.DOA0
Info:                          Sink correct.centre_delay[0]_TRELLIS_FF_Q_103.LSR
```

The pilot role ROM sat in a DP16KD without an output register, and its word was decoded on the way into the centre window. The roles were then registered twice, so they answer three cycles after the address, and a second run passed at 96.3 MHz with 5,828 LUT4, 5 EBR and 10 MULT18X18D. A later run (75.3 MHz) had the roles' address formed from the step counter by an adder in the same cycle, and after that address was registered the pass met 93.08 MHz:

```
Info: 	              DP16KD:       3/    208     1%
Info: 	          MULT18X18D:      10/    156     6%
Info: 	          TRELLIS_FF:    5488/  83640     6%
Info: 	        TRELLIS_COMB:    6528/  83640     7%
Info: Max frequency for clock 'clk': 93.08 MHz (PASS at 93.00 MHz)
Info:   clk-to-q  0.46  0.46 Source separation.products[3].product.out_q_TRELLIS_FF_Q_3.Q
Info:                          Sink separation_over_TRELLIS_FF_Q.DI
```

In this run both pilot role ROMs were built from LUTs (3 DP16KD instead of 5, about 370 LUT4 each), which puts pass 1 over its LUT budget. Between the two runs `channel_estimator_pilot_rom`, which the pass shares with `channel_estimator`, gained a `rom_style = "logic"` attribute that keeps its table out of EBR. The remaining critical path is the separation sum, its rounding and the saturation flag in one cycle, with no margin.

## Passes 2 and 3

| Run | Top | Change | LUT4 | FF | EBR | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|---|
| 1 | pass 2, three-tap | first assembly, sign lanes of one stream each | 11,146 | 10,869 | 5 | 8 | 61.97 MHz, fail |
| 2 | pass 2, three-tap | six sign lanes over three cycles | 12,697 | 10,724 | 5 | 8 | 66.48 MHz, fail |
| 3 | pass 2, five-tap | as run 2 | 14,314 | 12,596 | 5 | 8 | 51.83 MHz, fail |
| 4 | pass 2, three-tap | correction sums over three registered stages | 12,156 | 11,326 | 5 | 8 | 67.29 MHz, fail |
| 5 | pass 3, three-tap | as run 4 | 11,994 | 11,331 | 5 | 8 | 68.08 MHz, fail |
| 6 | pass 2, three-tap | registered sum read, roles' address registered | 12,486 | 11,401 | 4 | 8 | 74.88 MHz, fail |
| 7 | pass 2, three-tap | lane and entry of the read registered | 12,537 | 11,414 | 4 | 8 | 86.54 MHz, fail |
| 8 | pass 3, three-tap | as run 7 | 12,214 | 11,416 | 4 | 8 | 91.02 MHz, fail |
| 9 | pass 2, three-tap | lane word registered before the count | 12,520 | 11,833 | 4 | 8 | 88.13 MHz, fail |
| 10 | pass 2, five-tap | as run 9 | 14,108 | 13,886 | 4 | 8 | 81.02 MHz, fail |
| 11 | pass 3, three-tap | as run 9 | 12,174 | 11,835 | 4 | 8 | 92.02 MHz, fail |

Runs 1 to 3 failed in the correction lanes, where the products of up to five lanes were split by stream, added and accumulated in one cycle. Run 4 sums them over three registered stages. Runs 4 and 5 then failed on the solver's read of a correlation sum, which went from the pair counter through the division of the pair number by the lane count, the LUT RAM read, the count correction and the lane choice. Run 6 registers the sum, and still failed on the same read, now with the lane and entry decode in the path:

```
Info:   clk-to-q  0.46  0.46 Source solver.issue_TRELLIS_FF_Q_2.Q
Info:                          Sink kernels.sum_q_TRELLIS_FF_Q_1.DI
Info:      setup  0.00  13.35 Source kernels.sum_q_TRELLIS_FF_Q_1.DI
```

Runs 7 and 8 register the lane and entry of a pair as well. They failed on the accumulation path of the sign lanes, where the lane's LUT RAM address is chosen between the accumulating entry and the read index, so the read went from the job register through that choice, the LUT RAM, the count correction and the lane choice:

```
Info:   clk-to-q  0.46  0.46 Source kernels.job_TRELLIS_FF_Q_1.Q
Info:                          Sink kernels.sum_q_TRELLIS_FF_Q_22.DI
Info:      setup  0.00  11.56 Source kernels.sum_q_TRELLIS_FF_Q_22.DI
```

Runs 9 to 11 register each lane's word before the count is added back, so a sum reaches the solver three cycles after its index. Run 9 then failed in sweep 2, where the centre's separated word was read from the centre store and subtracted in the same cycle as the saturation flag was formed. Runs 10 and 11 failed in sweep 1, from the held signs through the choice of the term into the lane's adder and its LUT RAM:

```
Info:   clk-to-q  0.46  0.46 Source kernels.job_signs_TRELLIS_FF_Q_13.Q
Info:                          Sink kernels.lanes[4].lane_sums.sums.0.11$DPRAM_COMB1.WD
Info:      setup  0.00  12.34 Source kernels.lanes[4].lane_sums.sums.0.11$DPRAM_COMB1.WD
```

The committed RTL reads the centre's word a cycle early and registers each lane's term on its way in. Its runs are listed below.

| Run | Top | LUT4 | FF | EBR | MULT18X18D | Fmax | Critical path |
|---|---|---|---|---|---|---|---|
| 12 | pass 2, three-tap | 12,579 | 12,070 | 4 | 8 | 99.06 MHz | roles' address into the pilot ROM table in logic |
| 13 | pass 2, five-tap | 14,134 | 14,124 | 4 | 8 | 100.07 MHz | slicer order row into the level clip |
| 14 | pass 3, three-tap | 12,258 | 12,072 | 4 | 8 | 104.69 MHz | header into the eq_scale multiplier input |
| 15 | pass 1 | 6,527 | 5,660 | 3 | 10 | 96.2 MHz | |

```
Info: 	              DP16KD:       4/    208     1%
Info: 	          MULT18X18D:       8/    156     5%
Info: 	          TRELLIS_FF:   12070/  83640    14%
Info: 	        TRELLIS_COMB:   12579/  83640    15%
Info: Max frequency for clock 'clk': 99.06 MHz (PASS at 93.00 MHz)
```

All four meet 93 MHz and fail the LUT budget, which the check script reports as `OVER LUT: 12579 against a budget of 6000` (run 12).

## Three-tap and five-tap passes

Pass 2 of the committed RTL in both builds. The cycles are counted from bin 0 of a symbol entering the pass, in the smoke testbench at a symbol period of 1,439 cycles (Icarus, 20 December 2026).

| Quantity | Three-tap | Five-tap | Change |
|---|---|---|---|
| LUT4 | 12,579 | 14,134 | +1,555 (12.4%) |
| FF | 12,070 | 14,124 | +2,054 |
| EBR | 4 | 4 | 0 |
| MULT18X18D | 8 | 8 | 0 |
| Fmax | 99.06 MHz | 100.07 MHz | |
| correlations, sign lanes | 12 terms, 6 lanes | 16 terms, 6 lanes | 0 lanes |
| corrections, product lanes | 10 terms, 4 lanes | 14 terms, 5 lanes | +1 lane |
| sweep 1 done | 1,321 | 1,324 | +3 |
| solve done | 1,394 | 1,401 | +7 |
| first record bin out | 1,432 | 1,442 | +10 |
| last record bin out | 2,728 | 2,738 | +10 |

The widening costs 12.4% of the three-tap pass, against the tenth that the specification allows. Most of it is the fifth product lane (about 850 LUT4 with its tap and reference choice) and the wider tap and sign windows. Both builds keep a bin every three cycles in both sweeps.

## What failed or was not checked

Every pass is over its LUT budget of 6,000: pass 1 by 9% (6,527), passes 2 and 3 by about a factor of two (12,579 and 12,258 three-tap, 14,134 five-tap). In pass 1 the two copies of the pilot role ROM take about 370 LUT4 each since the shared ROM is kept out of EBR. By yosys statistics before packing (`synth_ecp5 -nowidelut` of each part, LUT4 plus two per CCU2C and per DPR16X4), the correction step of sweep 2 takes about 5,800 (three-tap) and 7,000 (five-tap) of the pass 2 figure. Its four or five product lanes cost about 700 each, against the 510 that the unit chapter estimates, and the rest is the registered sum tree, the centre store, the slicer and the equalizer. Sweep 1 takes about 3,500 (three-tap) and 3,900 (five-tap), of which the six sign lanes are about 250 each, and the solver about 1,200. The products κ × x have a tap that is constant over a symbol, so a lane can be built as a constant-coefficient multiplier from LUT RAM tables of the tap's multiples, loaded during the solve. That is the change proposed next, and it was not tried here.

The widening to five taps costs 12.4% of the three-tap pass, more than the tenth allowed.

Only seed 1 was run, and pass 3 was not run in the five-tap build. The parts table gives the solver before its last two fetch stages. The margin between the reads of sweep 2 and the writes of the next symbol's sweep 1 is 43 cycles (three-tap) at the 1,439-cycle period and 41 and 34 cycles (three-tap and five-tap) at the 1,437-cycle period of a symbol after a window slip, against the 81 that the unit chapter plans, because the solve takes 73 to 77 cycles instead of 60. The smoke testbench asserts the order on every address and passes at 1,437 cycles.

## Three passes chained

`decision_chain` joins pass 1, pass 2 and pass 3 (three taps) record to record, with the estimator record at its input and the equalized bins at its output, as the top level will instantiate them. It was synthesized once and placed and routed out of context at 93 MHz on seeds 1 and 2 side by side (yosys read_slang of `rtl/decision_pass/files.f`, `synth_ecp5 -nowidelut`, nextpnr-ecp5 `--out-of-context --placer static --freq 93`), 22 minutes in all.

| Seed | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Fmax | Critical path |
|---|---|---|---|---|---|---|
| 1 | 30,963 | 28,895 | 11 | 26 | 94.07 MHz | pass_2 sweep 2 sum to its removal saturation flag, 3.54 ns logic, 7.09 ns routing |
| 2 | 30,963 | 28,895 | 11 | 26 | 94.03 MHz | pass_1 separation product to its saturation flag, 4.62 ns logic, 6.01 ns routing |

```
Info: Max frequency for clock 'clk': 94.07 MHz (PASS at 93.00 MHz)
Info: Max frequency for clock 'clk': 94.03 MHz (PASS at 93.00 MHz)
```

The chain meets 93 MHz with 1 % to spare, against 96.2 to 104.7 MHz for the passes placed alone. Both critical paths end in a saturation flag fed from a wide sum, so a register between the sum and its saturation compare is the first cut if the full device takes more. The chain alone fills 37 % of the device's LUTs.

## Passes on hard multipliers

Before any change, pass 2 (three-tap, the RTL of run 12) was synthesized with yosys and each part alone (`synth_ecp5 -nowidelut` of `decision_correct`, `decision_kernels`, `decision_solver` and `decision_slicer`, `stat`). Sweep 2 (`decision_correct`) took 1,591 LUT4, 1,966 CCU2C, 69 DPR16X4 and 7,931 FF, most of it in the four `decision_lut_mult` lanes. Sweep 1 (`decision_kernels`) took 2,164 LUT4, 575 CCU2C and 129 DPR16X4, the solver 621 LUT4 and 297 CCU2C, and the slicer 206 LUT4 and 46 CCU2C. The LUT RAMs cost more in nextpnr's count than in yosys's. A 16 × 16-bit LUT RAM with a registered output, placed alone, took 4 DPR16X4 and 25 TRELLIS_COMB, and run 12 has about 2,400 TRELLIS_COMB beyond its LUT4 and both halves of its CCU2C for 197 DPR16X4.

The changes were made in the order of the table. Each was simulated with `python3 tb/decision_pass_smoke/run.py --simulator verilator --piece passes --quick` before it was placed and matched the model, and all four cases ran after the changes of runs 16, 17, 19 and 20 as well. The solver of run 19 was tested with `--piece solver`, the queue of run 21 with `--simulator icarus --piece kernels` and the slicer of run 24 with `--piece slicer`. Runs 16 to 28 used the commands of `flow/ooc/decision_pass.sh` on the RTL of the time, seed 1, on 20 December 2026.

| Run | Top | Change | LUT4 | FF | EBR | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|---|
| 16 | pass 2, three-tap | a MULT18X18D per correction term, three products over the three cycles of a bin | 9,091 | 6,998 | 4 | 18 | 101.24 MHz |
| 17 | pass 2, three-tap | sign lanes by stream (four), negated terms by carry in, sums cleared in the read register | 6,815 | 6,719 | 4 | 18 | 95.18 MHz |
| 18 | pass 2, three-tap | pilot role table in an EBR (`decision_roles_rom`) | 6,492 | 6,709 | 5 | 18 | 99.14 MHz |
| 19 | pass 2, three-tap | saturation by the high bits, rounding as shift plus carry, 24-bit solver datapath, read word registered before the pre-adds | 5,692 | 6,687 | 5 | 18 | 112.28 MHz |
| 20 | pass 2, three-tap | centre words and equalized words on register delay lines | 5,250 | 7,671 | 5 | 18 | 104.57 MHz |
| 21 | pass 2, three-tap | bin queue of sweep 1 in two registers | 5,191 | 7,874 | 5 | 18 | 103.11 MHz |
| 22 | pass 2, five-tap | as run 21 | 5,965 | 8,898 | 5 | 22 | 103.24 MHz |
| 23 | pass 1 | as run 21 | 4,219 | 6,472 | 5 | 10 | 102.89 MHz |
| 24 | pass 2, three-tap | 22-bit lane sums, slicer level table in an EBR, error multipliers fed from the window | 4,892 | 7,776 | 6 | 18 | 106.21 MHz |
| 25 | pass 2, five-tap | as run 24 | 5,640 | 8,792 | 6 | 22 | 104.84 MHz |
| 26 | pass 2, three-tap | as run 24 with six sign lanes | 5,457 | 7,919 | 6 | 18 | 109.09 MHz |
| 27 | pass 2, three-tap | six lanes, lane words ored on the solve's read | 5,391 | 7,924 | 6 | 18 | 103.69 MHz |
| 28 | pass 2, five-tap | as run 27 | 5,578 | 8,796 | 6 | 22 | 97.76 MHz |

In run 16 every correction term got its own MULT18X18D, which forms (κ_i + κ_q) x_i, κ_i (x_q − x_i) and κ_q (x_i + x_q) in the three cycles of a bin. The reference operands enter a shift register one a cycle, so the operand of the bin m places back always sits 3m stages in, and only the tap side is chosen by cycle. The products of a cycle are summed per stream over a registered tree, and the real and imaginary parts are formed from the three cycle sums. The LUT lanes and their sum tree went, and with them 5,000 flip-flops. Runs 16 to 18 met 93 MHz with the record RAM's output, and its 5.05 ns clock-to-output, in front of the operand pre-adds:

```
Info:   clk-to-q  5.05  5.05 Source ram.0.3.DOB5
Info:    routing  0.86  5.91 Net ram.0.3_DOB17[23] (60,46) -> (61,45)
```

Run 19 registers the read word first. In the same run, saturations of a wide sum to n bits became a check that the bits above bit n − 1 are equal, where yosys had built two constant comparisons as carry chains. rnd(x, s) became (x >>> s) plus bit s − 1, so one adder of the result's width, and the removal s − rnd(sum, 9) became s + ~(sum >>> 9) + !sum[8]. Run 20 replaced the three-port LUT RAM stores of sweep 2 by register delay lines that move one place every three cycles. Run 24 gave the slicer's 5 × 32 level values one EBR with a read port per axis.

Run 17 builds as many sign lanes as the three-tap build needs (four). The five-tap build needs six, and runs 24 and 25 show the widening then costs 748 LUT4, 15.3 % of the three-tap pass. Runs 26 and later give the three-tap build the six lanes of the five-tap build, as the unit chapter had planned, at a cost of 565 LUT4 (run 26 against run 24).

The runs below placed the passes and the chain after the slicer's clip was done on its index, by a mask of the high bits registered a stage early, and after the lint clean-up. Runs 30, 32, 36 and 37 showed paths that the following changes took out.

| Run | Top | Change | LUT4 | FF | EBR | MULT18X18D | Fmax | Critical path |
|---|---|---|---|---|---|---|---|---|
| 29 | pass 2, three-tap | slicer clip on the index | 5,209 | 7,933 | 6 | 18 | 140.65 MHz | at chain to the enable of the centre-word delay line |
| 30 | pass 2, five-tap | as run 29 | 5,556 | 8,807 | 6 | 22 | 118.20 MHz | step counter of sweep 1 to the queue head |
| 31 | pass 1 | as run 29 | 3,957 | 6,448 | 6 | 10 | 111.97 MHz | gain into the pilot product of sweep 1 |
| 32 | pass 3, three-tap | as run 29 | 5,245 | 8,172 | 5 | 18 | 98.87 MHz | header order into the eq_scale multiplier |
| 33 | pass 3, three-tap | eq_scale spacing registered | 5,253 | 8,199 | 5 | 18 | 132.03 MHz | reference operand into a correction multiplier |
| 34 | pass 3, five-tap | as run 33 | 5,620 | 9,101 | 5 | 22 | 121.15 MHz | reference operand into a correction multiplier |
| 35 | chain, seed 1 | as run 33 | 14,660 | 20,649 | 17 | 46 | 107.41 MHz | pass 1 separation products to the separated word |
| 36 | chain, seed 2 | as run 33 | 14,660 | 20,649 | 17 | 46 | 99.64 MHz | pass 1 separation products to the separated word |
| 37 | pass 1 | separation sum registered before its rounding | 3,960 | 6,588 | 6 | 10 | 107.32 MHz | step counter of sweep 1 to the queue head |

Run 32 had the header's order choose the eq_scale spacing in front of its multiplier, and run 33 registers the spacing. Runs 35 and 36 ended in the sum of two 34-bit products, its rounding and its saturation in one cycle, 3.25 ns of logic and 6.33 ns of routing on seed 2. Pass 1 now registers the sum, so the separated word is one cycle later. Runs 30 and 37 ended in the comparison of the sweep 1 step counter with the DC bin and the band edge, which chose the queue head's 105 bits. The flag is now registered a step ahead. The committed RTL has both changes, and runs 38 to 44 placed it with the same flow and seed 1 (and seed 2 for the chain), 20 December 2026.

| Run | Top | LUT4 | FF | EBR | MULT18X18D | Fmax | Critical path |
|---|---|---|---|---|---|---|---|
| 38 | pass 1 | 3,957 | 6,589 | 6 | 10 | 114.74 MHz | gain into the pilot product of sweep 1, 3.21 ns logic |
| 39 | pass 2, three-tap | 5,208 | 7,934 | 6 | 18 | 141.98 MHz | reference operand into a correction multiplier, 3.50 ns in the MULT18X18D |
| 40 | pass 2, five-tap | 5,586 | 8,808 | 6 | 22 | 140.21 MHz | reference operand into a correction multiplier |
| 41 | pass 3, three-tap | 5,250 | 8,200 | 5 | 18 | 138.31 MHz | operand into an error multiplier of sweep 1 |
| 42 | pass 3, five-tap | 5,617 | 9,102 | 5 | 22 | 128.44 MHz | end of sweep 1 into the saturation counter, 5.66 ns routing |
| 43 | chain, seed 1 | 14,650 | 20,792 | 17 | 46 | 111.73 MHz | pass 1 gain into its pilot product |
| 44 | chain, seed 2 | 14,650 | 20,792 | 17 | 46 | 111.35 MHz | pass 1 gain into its pilot product |

```
Info: 	              DP16KD:       6/    208     2%
Info: 	          MULT18X18D:      18/    156    11%
Info: 	          TRELLIS_FF:    7934/  83640     9%
Info: 	        TRELLIS_COMB:    5208/  83640     6%
Info: Max frequency for clock 'clk': 141.98 MHz (PASS at 93.00 MHz)
```

| Quantity | Before (runs 12 to 15 and the chain) | Committed RTL (runs 38 to 44) | Change |
|---|---|---|---|
| LUT4, pass 1 | 6,527 | 3,957 | −2,570 (−39.4 %) |
| LUT4, pass 2 three-tap | 12,579 | 5,208 | −7,371 (−58.6 %) |
| LUT4, pass 2 five-tap | 14,134 | 5,586 | −8,548 (−60.5 %) |
| LUT4, pass 3 three-tap | 12,258 | 5,250 | −7,008 (−57.2 %) |
| LUT4, chain | 30,963 | 14,650 | −16,313 (−52.7 %) |
| FF, chain | 28,895 | 20,792 | −8,103 |
| EBR, passes 1, 2, 3 | 3, 4, 4 | 6, 6, 5 | +3, +2, +1 |
| MULT18X18D, passes 1, 2, 3 | 10, 8, 8 | 10, 18, 18 (22, 22 five-tap) | 0, +10, +10 |
| Fmax, chain seeds 1 and 2 | 94.07 and 94.03 MHz | 111.73 MHz and 111.35 MHz | |
| five-tap against three-tap, pass 2 | +1,555 (12.4 %) | +378 (7.3 %) | |

The widening to five taps costs 378 LUT4 in pass 2 (7.3 %) and 367 in pass 3 (7.0 %), within the tenth. Runs 27 and 29 differ only by the slicer clip and by rewrites that keep the logic, yet the three-tap build lost 182 LUT4 and the five-tap build 22, so the same widening measured 187 LUT4 in runs 27 and 28. Differences of that size between runs depend on how yosys maps the same logic. The chain of three three-tap passes now fills 17.5 % of the device's LUTs, against 37 % before.

The smoke testbench, run with `python3 tb/decision_pass_smoke/run.py` (Verilator and Icarus, every piece) on the committed RTL, matched the model on every case. The record-RAM margins at the 1,437-cycle spacing are unchanged (51, 41 and 41 cycles in the three-tap build, 51, 34 and 34 in the five-tap build), because neither the solve nor the read walk moved. The solve margins rose by five cycles to 114, 48 and 48 (three-tap) and 114, 41 and 41 (five-tap), because sweep 2 now ends 23 cycles after the last centre is ready instead of 28. With `--quick --period` the three-tap passes still keep the RAM order at 1,397 cycles (1 cycle of margin) and fail it at 1,396. A monitor added to a copy of the testbench, run in Icarus at the 1,439-cycle period of the table above, gave the same events for the previous RTL as that table and, for the committed RTL, sweep 1 ending at 1,321 and 1,324 cycles, the solve at 1,394 and 1,401, the first record bin at 1,427 and 1,437 and the last at 2,723 and 2,733 (three-tap and five-tap).

Two checks were added in simulation only, each seen to fail on a planted fault in a copy of the RTL run with `--rtl`. A bin arriving with two bins waiting in the sweep 1 queue stops the simulation (`ERROR decision_kernels: a bin arrived with two bins waiting`, with the walk made to skip steps 100 and 101), and so does a sign lane given terms for one sum in consecutive cycles, which would lose a term in its read-modify-write (`ERROR decision_sign_lane: entry 0 was given terms in consecutive cycles`, with every term sent to entry 0).

### What failed or was not checked

Passes 2 and 3 use 18 MULT18X18D (three-tap) and 22 (five-tap), against the specification's budget of 10 per pass and the plan's about 14, and the check script reports `OVER MULT18X18D: 18 against a budget of 10` (run 39). Pass 1 uses 10. Each correction term needs its own multiplier at one bin every three cycles. The solver's two multipliers are idle during sweep 2 and could serve two terms, but only with new ports between `decision_solver` and `decision_correct`.

Only seed 1 was run for the single passes, and seeds 1 and 2 for the chain. No netlist simulation was run. `decision_roles_rom.py --check` compares the generated ROM with the estimator's table, but nothing in CI calls it. `decision_lut_mult` is no longer instantiated by the pass and is kept because the smoke testbench still tests it.

## Three-tap build with its own lanes

The three-tap build carried the six sign lanes of the five-tap build, two of them idle. SIGN_LANES now follows the pass's own kernels, so the three-tap build has the four lanes it fills and the five-tap build keeps six. Runs 45 to 48 used `flow/ooc/decision_pass.sh` with seed 1 on 21 December 2026, on the RTL of this change. Before them, `python3 tb/decision_pass_smoke/run.py --simulator verilator --piece passes` matched the model in every case, the five-tap stress case included.

| Run | Top | LUT4 | FF | EBR | MULT18X18D | Fmax | Critical path |
|---|---|---|---|---|---|---|---|
| 45 | pass 2, three-tap | 4,842 | 7,788 | 6 | 18 | 143.4 MHz | role position into the pilot flag of B, 4.45 ns routing |
| 46 | pass 2, five-tap | 5,586 | 8,808 | 6 | 22 | 140.2 MHz | reference operand into a correction multiplier |
| 47 | pass 3, three-tap | 4,882 | 8,054 | 5 | 18 | 137.6 MHz | record RAM into the centre-word delay line, 5.25 ns logic |
| 48 | pass 3, five-tap | 5,617 | 9,102 | 5 | 22 | 128.4 MHz | end of sweep 1 into the saturation counter, 5.66 ns routing |

| Quantity | Six lanes (runs 39 to 42) | Own lanes (runs 45 to 48) |
|---|---|---|
| LUT4, pass 2 three-tap | 5,208 | 4,842 |
| LUT4, pass 3 three-tap | 5,250 | 4,882 |
| five-tap against three-tap, pass 2 | +378 (7.3 %) | +744 (15.4 %) |
| five-tap against three-tap, pass 3 | +367 (7.0 %) | +735 (15.1 %) |

The three-tap passes save 734 LUT4 between them. Measured against a pass that has only the lanes it uses, the widening to five taps costs 15.4 % of pass 2 and 15.1 % of pass 3, so the tenth that the requirements allow is missed. The two extra sign lanes (about 370 LUT4 each) are the larger part of the cost, and the rest is the wider windows, taps and correlation registers. The chain was not placed again.


## Solve of fixed length

The solver left its division after one cycle when a centre tap's power was 2^28 or less, which an erased stream gives in every pass, so such a record left each pass 16 cycles a stream earlier than any other. At the estimator's spacing of 1,439 cycles the first record of an erased stream reached pass 2 only 1,423 cycles after the record before it. In the changes case of the smoke testbench, where the survivor's weights are also still zero, pass 3 rewrote the record RAM before sweep 2 of the previous symbol had read it, and that symbol's record and equalized words differed from the model. The division now runs its 17 steps for every centre and sets the quotient to its limit in each of them when the power is that small, so every solve of a pass takes the same number of cycles. Run 49 placed pass 3 (three-tap) with `flow/ooc/decision_pass.sh decision_pass 1 "-G PASS=3"` on 21 December 2026, on the RTL of this change.

| Run | Top | LUT4 | FF | EBR | MULT18X18D | Fmax | Critical path |
|---|---|---|---|---|---|---|---|
| 47 | pass 3, three-tap, division ended early | 4,882 | 8,054 | 5 | 18 | 137.6 MHz | record RAM into the centre-word delay line |
| 49 | pass 3, three-tap, division of 17 steps | 4,884 | 8,054 | 5 | 18 | 139.3 MHz | record RAM into the centre-word delay line, 5.05 ns clock-to-output |

```
Info: 	          MULT18X18D:      18/    156    11%
Info: 	          TRELLIS_FF:    8054/  83640     9%
Info: 	        TRELLIS_COMB:    4884/  83640     5%
Info: Max frequency for clock 'clk': 139.28 MHz (PASS at 93.00 MHz)
```

The check script still reports `OVER MULT18X18D: 18 against a budget of 10`. Passes 1 and 2, the five-tap builds and the chain were not placed again, and only seed 1 was run.

## RTL with the products in the multipliers' output registers

In run 19 of `runs/full/README.md` every worst dp_clk path of both images was a MULT18X18D with no registers of its own, placed away from the fabric registers around it, and on shipping seeds 2 and 4 that path lay in a pass (pass_3.correct.out_llr_a into pass_3.equalized.scaled_a, and pass_2.kernels.hard.error_b.operand_a into its full_product). Every product of the passes was written as a fabric register loaded from `a * b`, which yosys maps to a MULT18X18D without `REG_OUTPUT_CLK` and a row of TRELLIS_FF after it, so the route into the cell, 3.50 ns through the array and the route back out all fell in one cycle. The slicer's products went through the array straight into its index registers in the same way.

Each product is now a `dsp_product` (`rtl/common/dsp_product.sv`), which keeps it in the cell's own output register with the same one-cycle latency: the three-product form of `decision_serial_mult` (error, separation and equalizer products), the two solver multipliers, every correction term of sweep 2, the slicer's two products and the eq_scale products of pass 3. No operand is wider than 18 bits, so no product was split. `flow/ooc/decision_pass.sh` now also reads `flow/ecp5_blackbox.sv` and `rtl/common/dsp_product.sv`. yosys (`synth_ecp5 -nowidelut`, `stat` and the cell parameters of the netlist) counts the same MULT18X18D as before, and none of them is left without its output register:

| Top | MULT18X18D | without REG_OUTPUT_CLK, before | without REG_OUTPUT_CLK, after |
|---|---|---|---|
| pass 1 | 10 | 10 | 0 |
| pass 2, three-tap | 18 | 18 | 0 |
| pass 2, five-tap | 22 | 22 | 0 |
| pass 3, three-tap | 18 | 18 | 0 |
| pass 3, five-tap | 22 | 22 | 0 |
| decision_chain | 46 | 46 | 0 |

Runs 50 to 55 placed the RTL before the change and runs 56 to 61 the RTL after it, with `flow/ooc/decision_pass.sh` and seed 1 and the tools named at the top of this record. Runs 62 and 63 placed the chain before and after on seed 2, side by side. Run 53 repeats run 49 and gives the same figures.

| Top | Before | LUT4 | FF | Fmax | After | LUT4 | FF | Fmax |
|---|---|---|---|---|---|---|---|---|
| pass 1 | 50 | 3,981 | 6,605 | 113.07 MHz | 56 | 3,973 | 6,311 | 117.37 MHz |
| pass 2, three-tap | 51 | 4,843 | 7,788 | 132.84 MHz | 57 | 4,839 | 7,334 | 139.02 MHz |
| pass 2, five-tap | 52 | 5,571 | 8,808 | 130.12 MHz | 58 | 5,580 | 8,258 | 148.24 MHz |
| pass 3, three-tap | 53 | 4,884 | 8,054 | 139.28 MHz | 59 | 4,887 | 7,572 | 142.03 MHz |
| pass 3, five-tap | 54 | 5,615 | 9,102 | 141.78 MHz | 60 | 5,624 | 8,524 | 138.75 MHz |
| decision_chain | 55 | 13,522 | 20,519 | 112.01 MHz | 61 | 13,540 | 19,289 | 114.06 MHz |
| decision_chain, seed 2 | 62 | 13,522 | 20,519 | 108.94 MHz | 63 | 13,540 | 19,289 | 109.23 MHz |

EBR and MULT18X18D are unchanged in every row (6, 6, 6, 5, 5 and 17 EBR, 10, 18, 22, 18, 22 and 46 MULT18X18D). Before the change the worst path of both pass 2 builds ran through a multiplier:

```
Info:   clk-to-q  0.46  0.46 Source kernels.hard.error_b.operand_b_TRELLIS_FF_Q_6.Q
Info:    routing  1.47  1.93 Net kernels.hard.error_b.operand_b[7] (68,38) -> (70,34)
Info:      logic  3.50  5.43 Source kernels.hard.error_b.operand_b_MULT18X18D_B9.P2
Info:    routing  2.10  7.53 Net kernels.hard.error_b.operand_b_MULT18X18D_B9_P9[2] (70,34) -> (71,51)
Info: Max frequency for clock 'clk': 132.84 MHz (PASS at 93.00 MHz)
```

After it no worst path touches a multiplier. Pass 2 ends in the roles' position register into the pilot flag of B (2.50 ns logic, 4.70 ns routing in run 57), pass 3 in the record RAM's 5.05 ns clock-to-output into the centre-word delay line, and pass 1 and the chain on both seeds in pass 1's pilot product of sweep 1, which is built from shifts and adds in LUTs (run 61):

```
Info: 	          MULT18X18D:      46/    156    29%
Info: 	          TRELLIS_FF:   19289/  83640    23%
Info: 	        TRELLIS_COMB:   13540/  83640    16%
Info: Max frequency for clock 'clk': 114.06 MHz (PASS at 93.00 MHz)
Info: 3.67 ns logic, 5.10 ns routing
```

The chain loses 1,230 flip-flops, the product registers that moved into the cells. Pass 3 five-tap lost 3.0 MHz on the record RAM path, which the change did not touch, so that is a placement difference. The multiplier paths that limited the full image came from cells placed far from their registers, and the full image was not placed again with this RTL.

The smoke testbench (`python3 tb/run_tests.py --filter units/decision_pass_smoke`, every piece in Verilator and Icarus) matched the model on every case, with the same RAM and solve margins and solve lengths as the tables of `doc/units/decision_pass.rst`. A testbench made for this change only, which ran the old and the new `decision_pass` side by side on the smoke stimulus in Verilator and compared all 41 outputs of every pass in every cycle, found no difference in the changes, three, five, stress and stress_five cases. With the slicer's second multiplier given its input registers in a copy of the RTL, it reported 9,582 differing cycles.

Not run: seeds other than 1 for the single passes, seeds 3 and 4 for the chain, and the full image with this RTL. The chain was limited before and after the change by the pilot product of pass 1, so registering that product's two terms before their sum is the next cut if the full image needs it. Passes 2 and 3 still exceed the 10 multipliers of the budget, and the check script still ends on `OVER MULT18X18D: 18 against a budget of 10` for them.
