# Out-of-context runs of the channel_estimator parts

Every run was made on 20 December 2026 with `flow/ooc/channel_estimator.sh <part> <seed> [build folder]`. The script synthesizes the part with yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and places and routes it with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 93`). The check at the end is `flow/ooc/host_interface_check.py`, which fails on a missed clock or a missing report entry. The assembled unit `channel_estimator` and its budget of 4,500 LUTs, 16 EBR and 8 MULT18X18D are in the section Assembly.

## Results

The table gives the last run of each part. LUT is TRELLIS_COMB as nextpnr counts it, so an adder bit and a LUT RAM cell count as LUTs.

| Part | Function | LUT | FF | EBR | MULT18X18D | LUT RAM (RAMW) | Fmax |
|---|---|---|---|---|---|---|---|
| `channel_estimator_pairing` | intake of both streams, pairing, deadline, reader | 392 | 435 | 4 | 0 | 0 | 155.8 MHz |
| `channel_estimator_pilots` | bin roles and pilot values, table in LUTs | 426 | 62 | 0 | 0 | 0 | 234.1 MHz, 265.5 MHz (seed 2) |
| `channel_estimator_position` | pilot-cycle position of one stream | 635 | 183 | 0 | 0 | 20 | 117.1 MHz |
| `channel_estimator_dqpsk` | DQPSK steps of the continual pilots, operands registered | 688 | 532 | 0 | 1 | 16 | 143.5 MHz |
| `channel_estimator_service` | service frames of both polarizations | 88 | 166 | 0 | 0 | 0 | 227.9 MHz |
| `channel_estimator_rotator` | timing ramp and receive phase | 601 | 687 | 1 | 3 | 0 | 127.8 MHz |
| `channel_estimator_mmse` | 2x2 weights and both survivors' own weights of a bin in one job, seeds in LUTs, negated copy of the words (two banks), run of 21 December 2026 | 4,104 | 2,247 | 0 | 3 | 36 | 106.6 MHz |
| `channel_estimator_slope` | timing residual of one receiver, one multiply-accumulate | 1,657 | 1,154 | 0 | 1 | 31 | 121.7 MHz, 123.7 MHz (seed 2) |
| `channel_estimator_phases` | path phases and gains, with its own angle part and phasor table, one multiply-accumulate | 1,404 | 948 | 1 | 1 | 20 | 109.1 MHz, 106.2 MHz (seed 2) |
| `channel_estimator_cordic` | angle of a vector, one shifter | 568 | 214 | 0 | 0 | 0 | 101.9 MHz, 103.3 MHz (seed 2) |
| `channel_estimator_update` | channel update at pilot entries, noise estimate, one accumulator | 1,494 | 728 | 0 | 1 | 0 | 131.1 MHz, 138.0 MHz (seed 2) |
| `channel_estimator_llr` | llr gain of one stream, two quotient bits a cycle | 1,345 | 581 | 0 | 1 | 0 | 112.6 MHz |

The position part is needed once per polarization. The first seven parts came to 5,872 LUTs, 7 EBR and 7 MULT18X18D with the pilot table and the weight-engine seeds in EBR. With both tables in LUTs, which the EBR plan of the estimator chapter needs, and with the slope, path-phase, update and llr parts, the parts came to 18,961 LUTs, 6 EBR and 11 MULT18X18D (the angle part is counted once, inside the path-phase part, and the path-phase part's own phasor table is the sixth EBR). After the slope, path-phase and angle parts were rebuilt around one multiply-accumulate each (section below), the same sum is 12,935 LUTs. The assembled unit is in the section Assembly.

From the last `channel_estimator_mmse` log (seed 1, seeds in LUTs, `flow/ooc/channel_estimator.sh channel_estimator_mmse 1 build/ooc/channel_estimator`, 21 December 2026), whose worst path runs from the shift count of the weight unit's output stage (post_right) into its shifted sum:

```
Info: 	              DP16KD:       0/    208     0%
Info: 	          MULT18X18D:       3/    156     1%
Info: 	          TRELLIS_FF:    2247/  83640     2%
Info: 	        TRELLIS_COMB:    4104/  83640     4%
Info: 	        TRELLIS_RAMW:      36/  10455     0%
Info: Max frequency for clock 'clk': 106.55 MHz (PASS at 93.00 MHz)
```

## Weight engine

The first three runs of `channel_estimator_mmse` failed. A run between runs 2 and 3, with only the grouped bit lengths, was overwritten before its result was read.

| Run | Change | LUT | Fmax |
|---|---|---|---|
| 1 | first version | not read | 78.9 MHz |
| 2 | entry and term counters instead of a division by three in the operand select | not read | 82.6 MHz |
| 3 | bit lengths in groups of six over two cycles, no per-bin normalization of the channel, one shared output shifter | 3,827 | 73.2 MHz |
| 4 | operand negation ahead of the multipliers, half-step rounding after a shift of one less, no left shift, gain limited to 15 | 2,936 | 109.4 MHz |
| 5 | one multiplier shared by the gram and inverse units, the gram unit first | 2,946 | 105.7 MHz |
| 6 | channel words taken one a cycle into LUT RAM, four bins held | 2,994 | 102.4 MHz |
| 7 | as run 6 with two bins held (`BANKS = 2`) | 2,771 | 110.4 MHz |
| 8 | as run 7 with the reciprocal seeds in LUTs instead of an EBR | 3,189 | 107.2 MHz, 104.8 MHz (seed 2) |

Run 1 failed in the operand select of the weight multipliers, where `weight_step / 3` and `% 3` became a divider in front of an 8-way mux. Run 2 failed on the 38-bit bit-length loop that sets the gram gain, which synthesized as one priority chain. In run 3 the critical path ran through the rounding constant `1 <<< (right - 1)` and the left shifter of the output stage, and most of the LUTs were muxes and add-subtract pairs. Run 4 negates one operand before each multiplier (every operand is kept off −2^17 so that the negation cannot overflow), accumulates with plain adders, rounds by shifting one bit less and adding half a step, and saturates any weight that would need a left shift unless its sum is zero. The smoke testbench (`tb/channel_estimator_smoke/run.py`, 20 December 2026) stayed bit exact with the reference after each change, and the error against floating point did not change (largest 28.3 LSB of s17.12, mean 0.82 LSB over 1,117 unsaturated bins).

Run 5 takes one multiplier out, so that the weights need three as the estimator chapter plans. Run 6 takes the channel words one a cycle, as they would come from the channel store, and keeps them in LUT RAM, which removed 400 flip-flops and the operand multiplexers but added as many LUTs in the RAM cells. Run 7 holds two bins instead of four, so the gram unit waits for the weight unit more often. The engine then takes 39.4 cycles a bin (28.0 with four banks, smoke run with the output ready in 70% of cycles), so the 32 bins whose channel changes at a symbol's pilots take 1,261 cycles of the shortest symbol of 1,439. A refresh of all 432 bins takes about twelve symbols. The algebra needs about 43 real products a bin, 18,600 a symbol for all bins, against 11,520 multiplier cycles of all eight MULT18X18D, so no schedule within the budget refreshes every bin in every symbol.

## Other parts

The first run of `channel_estimator_position` reached 63.2 MHz with 808 LUTs. The comb sums were added in the same cycle as the bin arrived and the scan compared a difference, its magnitude and the best value in one cycle. Registering the addition and splitting the scan into three stages gave 114.8 MHz with 820 LUTs. Summing one's complement magnitudes divided by 16 in 17-bit words instead of exact magnitudes in 21-bit words then gave 673 LUTs at 106.7 MHz, and the smoke run still locked at the sent position on 23 symbols of each polarization. The last run takes the continual bins from `channel_estimator_continual`, which the pilot table generator now writes from the waveform model, and gave 635 LUTs at 117.1 MHz. The first runs of `channel_estimator_dqpsk` (104.1 MHz, 885 LUTs) and `channel_estimator_rotator` (107.3 MHz, 1,022 LUTs, 2 EBR) met the clock, and their LUTs were then cut: the DQPSK part now decides the two polarizations in turn with one pair of adders and a sign test instead of two magnitude comparisons, and the rotator takes the angle of bin k = −216 as an input and steps it with one adder instead of four. The rotator's phasor table then moved to one EBR that reads the sine at the index and at its mirror. Its first run with that table fell to 98.1 MHz, with the path from the EBR output (5.05 ns clock to output) through the quadrant negation, and it reached 127.8 MHz once the EBR output register was used. The DQPSK part then took the same generated continual flags instead of its own copy of the pilot table, which freed one EBR (690 LUTs, 121.4 MHz). The pairing part rose from 338 to 392 LUTs when the minimum record spacing was added.

## Update and angle parts

The first run of `channel_estimator_update` reached 21.0 MHz with 3,178 LUTs, because the table of round(2^16 / n) was written as a division by the sample count and became a divider in front of the multiplier operands. As a table of constants the part reached 79.9 MHz, limited by the noise step, where the mean, the difference, the shift and the sum ran through four adders of up to 59 bits in one cycle. Spread over four cycles of the noise sequencer it reached 80.8 MHz, limited by the error step, which selected its operands by the step counter ahead of a 39-bit subtraction and a saturation. Separate registers for the real and imaginary errors, each computed over two steps, gave 127.1 MHz. yosys put the table into EBR ROMs (one EBR in run 4, two in run 5), and `(* rom_style = "logic" *)` on the table moved it back to LUTs.

| Run | Change | LUT | EBR | Fmax |
|---|---|---|---|---|
| 1 | first version | 3,178 | 0 | 21.0 MHz |
| 2 | reciprocal as a table, noise multiplication by shift and add | 1,972 | not read | 79.9 MHz |
| 3 | noise step over four cycles | not read | not read | 80.8 MHz |
| 4 | error and channel sums over two steps each | 2,256 | 1 | 127.1 MHz |
| 5 | table as a function with a case statement | 2,163 | 2 | 131.4 MHz, 126.9 MHz (seed 2) |
| 6 | `rom_style` attribute on the table | 2,378 | 0 | 120.5 MHz, 126.6 MHz (seed 2) |

The first run of `channel_estimator_cordic` reached 87.8 MHz with 1,687 LUTs. The path ran from the iteration register through the variable shift by the step number into the adder. Scaling the input one bit a cycle instead of by a barrel shifter, and taking two cycles an iteration with the shifted values registered in the first, gave 162.5 MHz with 1,233 LUTs. The part then takes 43 to 63 cycles an angle, and a symbol needs three.

From the last `channel_estimator_update` log (seed 1):

```
Info: 	          MULT18X18D:       1/    156     0%
Info: 	          TRELLIS_FF:    1051/  83640     1%
Info: 	        TRELLIS_COMB:    2378/  83640     2%
Info: Max frequency for clock 'clk': 120.45 MHz (PASS at 93.00 MHz)
```

The smoke testbench (`tb/channel_estimator_smoke/run.py --case update --case cordic`) stayed bit exact with `model/xpic/estimator_integer.py` after each change.

## Slope and llr parts

The first run of `channel_estimator_slope` reached 50.7 MHz with 4,740 LUTs and 2 MULT18X18D. yosys had turned the limb shift of each product, `product <<< (17 * shift)`, into a second multiplier, and the 70-bit accumulators followed it in the same cycle. A registered term with the four shifts as a case, and accumulators sized to their targets, gave 71.0 MHz. The rounding of the block scaling then ran through the bias, the variable shift and the set sum in one cycle, and splitting it over two steps gave 71.7 MHz, limited by the bit length of the scaling, which was one priority chain of 35 bits. A binary search still chained its adders (90.8 MHz), and the tests of the moment sums fed the state enables (91.6 MHz). Bit lengths in groups of five over two cycles and registered tests of the sums gave 106.4 MHz.

| Run | Change | LUT | Fmax |
|---|---|---|---|
| 1 | first version | 4,740 | 50.7 MHz |
| 2 | registered term, sized accumulators | not read | 71.0 MHz, 73.6 MHz (seed 2) |
| 3 | rounding over two steps | 4,295 | 71.7 MHz, 71.4 MHz (seed 2) |
| 4 | bit length by binary search | not read | 90.8 MHz, 84.6 MHz (seed 2) |
| 5 | registered tests of the sums (from run 3) | 4,260 | 91.6 MHz, 86.5 MHz (seed 2) |
| 6 | bit length in groups of five over two cycles | 4,286 | 106.4 MHz, 106.1 MHz (seed 2) |

`channel_estimator_llr` met the clock in its first run (149.0 MHz, 844 LUTs). Its operand selects were then moved out of the combinational block, because Icarus warned that it could not make that block sensitive to part selects, and it gave 151.3 MHz with 840 LUTs. The same warning came from the seed select of the weight engine, which was fixed the same way.

The pilot table of `channel_estimator_pilots` and the reciprocal seeds of `channel_estimator_mmse` were moved from EBR to LUTs for the EBR plan of the unit. The pilot table takes `(* rom_style = "logic" *)` on its case statement in the generator. The seeds are read by a select over constant indices, because read_slang rejects the attribute on an array that is driven by continuous assignments. The smoke testbench stayed bit exact after both changes.

The first run of `channel_estimator_phases` reached 70.2 MHz (73.5 MHz on seed 2) with 4,840 LUTs and 2 MULT18X18D. The set of each entry was found by dividing the entry count by six, and the test for the first entry of a set multiplied the set back, which yosys put on a second multiplier ahead of the load flag of the product pipeline. Counting the entries of a set beside the entry count gave 105.7 MHz (115.0 MHz on seed 2) with 4,801 LUTs and one multiplier.

## Slope and path-phase parts on one multiply-accumulate

The slope part had thirteen accumulators of up to 68 bits, each with its own adder, a limb shifter in front of them and an 80-bit divider. The path-phase part had eight correlation accumulators, and its angle part had a 40-bit magnitude register and two barrel shifters. Each part now shares its one MULT18X18D with a single accumulator.

The slope part takes an entry every five cycles and keeps c, k and k² in LUT RAM. It forms the sums of each set in four passes over the store, and the scaled parts come from a staged shifter as they are read. Wide products are summed one 17-bit limb column at a time from the top, so the accumulator only shifts by one limb. The A sums are taken with 512 k, which puts rnd(first × mean, 8) on a limb boundary. One 55-bit restoring divider forms floor(2a / b) from the magnitude of the dividend, rounded to rdiv in three registered steps, and the products are issued again, negated, when the dividend is negative. The path-phase part takes an entry every four cycles. Its real and imaginary sums take turns in one 40-bit accumulator and resume from their partial sums in LUT RAM, and it reads the sine table itself and applies the quadrant signs to the products. The angle part scales its 40-bit inputs one bit a cycle and tests the shifted words with a sticky bit, so it needs no magnitude register, and both halves of an iteration share one shifter.

With entries offered back to back, a residual now takes at most 302 cycles (332 before) and a path-phase job 319 in the smoke run (337 before), 351 at most by counting cycles. From the last entry the slope part takes up to 247 cycles (222 before) and the path-phase part 227 (222). The smoke testbench (`tb/channel_estimator_smoke/run.py`, all cases) stayed bit exact after every change.

| Run | Change | LUT | Fmax seed 1, seed 2 |
|---|---|---|---|
| 1 | serial slope part | 2,575 (3 MULT18X18D) | 69.5, 69.5 MHz |
| 2 | limb shift as a case, quotient rounding registered | 2,041 | 78.9, 82.4 MHz |
| 3 | operand select registered ahead of the negation | 1,993 | 102.6, 99.4 MHz |
| 4 | limb columns from the top, simpler quotient rounding | 1,815 | 101.4, 99.8 MHz |
| 5 | S in two more accumulator passes (not kept) | 1,827 | 95.2, 93.3 MHz |
| 6 | staged shifter, S = 0 tested on S | 1,801 | 94.7, 95.4 MHz |
| 7 | operand selects registered at issue | 1,691 | 125.2, 125.1 MHz |
| 8 | first set's numerator carried in the register file | 1,657 | 121.7, 123.7 MHz |

Run 1 failed from the divider remainder through the rounding of the quotient, and yosys had made the limb shift `<<< (17 * position)` into two more multipliers. Runs 1 to 6 were made on copies of the files with a copy of the flow script, because another file of the folder did not elaborate at the time, and runs 7 and 8 with the committed script. The path-phase part went from 1,572 LUTs to 1,475 (sums resumed from LUT RAM), 1,460 and 1,409 (angle part 640, 631, 568), and 1,404 with registered selects. The angle part's Fmax fell from 162.5 to 101.9 MHz.

```
Info: 	        TRELLIS_COMB:    1657/  83640     1%
Info: 	        TRELLIS_RAMW:      31/  10455     0%
Info: Max frequency for clock 'clk': 121.74 MHz (PASS at 93.00 MHz)
```

## Not checked

The pairing, position, DQPSK, service and rotator parts were run on seed 1 only, the others on seeds 1 and 2, and the DQPSK, weight-engine, update and llr parts only on seed 1 after their changes for the assembly. The weight engine alone takes 62% of the LUT budget of the unit, which leaves too little for the rest. Most of its LUTs are now in three shifters (gram rounding, determinant mantissa, weight output), the accumulators and the saturation logic. One datapath that time-shares a single shifter and adder between the gram, inverse and weight steps would remove more, at about twice the cycles a bin, and it has not been built. The update part spent most of its LUTs on adders of 37 to 59 bits that existed once per real and imaginary part, until it was rebuilt on one accumulator (Assembly, Update on one accumulator). Of the slope part's 1,657 LUTs, about 430 are in the divider, its rounding and the divisor select, 141 in the accumulator, about 220 in the operand selects and negation, 106 in the shifter for the scaled parts and about 130 in LUT RAM. The path-phase part's worst-case job of 351 cycles comes from counting cycles, and no committed test checks it (the longest seen in the smoke run is 319).

## Assembly

The unit `channel_estimator` was placed with `make ooc UNIT=channel_estimator FREQ=93 OOC_BUILD=build/ce_asm/ooc` (seed 1, the Makefile passes no seed) and with `flow/ooc/channel_estimator.sh channel_estimator 2 build/ce_asm/ooc_seed2` (seed 2) on 20 December 2026, seven times in all. The slope, path-phase, angle and phasor parts were being reduced at the same time, so every run took the versions of those four files that were in the working tree when it started, and its LUT figure moves with them.

| Run | Change | LUT | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|
| 1 | first assembly | 19,383 | 9,976 | 20 | 12 | 56.0 MHz | not run |
| 2 | frequency field over several cycles without a multiplier, rate step, record start angles and the first continual angle registered, refresh job chosen a cycle ahead | 19,342 | 10,349 | 20 | 11 | 83.5 MHz | 81.2 MHz |
| 3 | llr quotient as three trial subtractions side by side, reciprocal of the error count registered in the update part | 19,546 | 10,436 | 20 | 11 | 88.7 MHz | 81.2 MHz |
| 4 | negated copy of the channel words in the weight engine, first-bin conditions of the record sender registered | 19,686 | 10,437 | 20 | 11 | 84.8 MHz | 93.0 MHz (92.97) |
| 5 | DQPSK multiplier operands registered | 19,643 | 10,471 | 20 | 11 | 90.6 MHz | 91.9 MHz |
| 6 | head of the update queue registered | 19,694 | 10,588 | 20 | 11 | 94.2 MHz | 94.0 MHz |
| 7 | record start one cycle earlier, so that records can be 1,439 cycles apart (the files as left) | 19,647 | 10,588 | 20 | 11 | 94.5 MHz | 94.6 MHz |

LUT is TRELLIS_COMB as nextpnr counts it. Run 1 failed in the frequency field, where the divisor 18,432 M was a multiplication in front of the divider. Run 2 failed in the llr part (two quotient bits a cycle from chained subtractions) and in the update part (the reciprocal table behind the error count). Run 3 failed in the weight engine, where the operand negation followed the LUT RAM read, and in the record sender. Run 4 failed in the DQPSK part, whose operand select fed the multiplier unregistered, and in the path-phase part. Run 5 failed between the update queue's LUT RAM and the update part's count logic on seed 1, and in the angle part of the path-phase part on seed 2. Runs 6 and 7 meet 93 MHz on both seeds with 1% to 2% to spare. In run 7 the critical paths are in the angle part of the path-phase part (seed 1) and from an intake slot's EBR output, which has no output register, into the continual-bin capture in LUT RAM (seed 2).

From the run 7 log (seed 1):

```
Info: 	              DP16KD:      20/    208     9%
Info: 	          MULT18X18D:      11/    156     7%
Info: 	          TRELLIS_FF:   10588/  83640    12%
Info: 	        TRELLIS_COMB:   19647/  83640    23%
Info: 	        TRELLIS_RAMW:     370/  10455     3%
Info: Max frequency for clock 'clk': 94.51 MHz (PASS at 93.00 MHz)
```

`flow/ooc/host_interface_check.py` passes the clock on both seeds and reports the budget as over:

```
PASS clk: 94.5 MHz against 93 MHz
OVER LUT: 19647 against a budget of 4500
OVER EBR: 20 against a budget of 16
OVER MULT18X18D: 11 against a budget of 8
```

| Resource | Unit | Budget | Reason for the excess |
|---|---|---|---|
| LUT | 19,647 | 4,500 | Most of it is in the parts, whose own runs are in the table above, above all the slope part, the path-phase part and the weight engine. The weight engine runs with four banks in the unit. With two banks and the first results path the refresh took 1,778 cycles in simulation, longer than a record period, and four banks, a queue of two results in front of the llr part and the faster llr part bring it to about 1,390. The unit's own logic with the pairing and intake, synthesized with yosys with the other parts as black boxes, is 4,136 LUT4, 603 CCU2C and 210 LUT RAM blocks: the record queue, the pilot pass and update queue, the store address and clear logic, the frequency divider and the sequencing of the front and the refresh. |
| EBR | 20 | 16 | Three symbol slots per receiver (6) instead of two, because the front of a pair takes up to 1,146 cycles with one slope part. The path-phase part keeps its own phasor table (1). The weights, llr gains and single-polarization words are in 8 blocks, one more than a packed layout, because each is written at its own time. |
| MULT18X18D | 11 | 8 | Each part has its own: rotator 3, weight engine 3, DQPSK, update, slope, path phases and llr 1 each. |

### After the arithmetic fixes

The zero-column rule of the weight engine, the 24-bit wrapping timing word and the llr numerator of 2^60 (estimator chapter, Integer arithmetic) were placed again with `flow/ooc/channel_estimator.sh <part> <seed> <folder>` on 20 December 2026.

| Top | Before | After |
|---|---|---|
| `channel_estimator_mmse`, seed 1 | 3,231 LUT, 107.7 MHz | 3,364 LUT, 109.0 MHz |
| `channel_estimator_llr`, seed 1 | 1,345 LUT, 112.6 MHz | 1,346 LUT, 116.4 MHz |
| `channel_estimator_rotator`, seed 1 | 601 LUT, 127.8 MHz | 613 LUT, 127.1 MHz |
| `channel_estimator`, seed 1 | 19,647 LUT, 90.85 MHz | 19,599 LUT, 90.27 MHz, fail |
| `channel_estimator`, seed 2 | 94.6 MHz | 94.8 MHz |

The unit's seed 1 run failed at 90.85 MHz already before the fixes, with the files of the tree at that time (run 7 above had reached 94.5 MHz), and after them at 90.27 MHz. Its critical path then runs through the scan of `position_of_b`, a magnitude compare on a carry chain followed by the best-value select, which reached 117.1 MHz when the part was placed alone. The unit therefore misses the 93 MHz out-of-context target on seed 1 by 3 %, and no fix has been run. A first version of the zero-column rule took its flags from the input word and put them on the critical path (85.9 MHz), and the committed one takes them from the gram operands.

### Position scan and record start

Two paths of the runs above were then cut by a register each. The position part's scan compared the magnitude of a difference with the best value in the cycle in which it formed the magnitude, two carry chains in series, and the magnitude is now registered first, one cycle before the compare. The record start compared the 11-bit spacing counter with its limit on the way into every user of `record_start`, and the comparison is now registered a cycle ahead as `spacing_ready`. The unit checks in simulation that `spacing_ready` always equals the comparison it replaces, and that check fired on a copy whose limit was off by one (`ERROR channel_estimator: spacing_ready disagrees with since_first 1197`, testbench case link). The part smoke tests and all seven cases of `tb/channel_estimator` stayed bit exact.

| Run | Change | LUT | FF | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|
| 8 | magnitude of the position scan registered | 19,668 | 10,674 | 93.8 MHz | 90.2 MHz, fail |
| 9 | and `spacing_ready` registered | 19,647 | 10,675 | 96.2 MHz | 91.5 MHz, fail |

The position part alone reached 116.6 MHz with 658 LUTs after the change. In run 9 the seed 2 path runs from the word counter of the refresh through the 8-to-1 word select and the weight engine's input clamp and negation into its LUT RAM (2.75 ns logic, 8.18 ns routing). The unit therefore meets 93 MHz on one of two seeds, as before, with the committed seed 1 now passing. The full-device run 10 was made before these two changes.

The DQPSK, weight-engine, update and llr parts changed for the assembly and were placed again on seed 1 with `flow/ooc/channel_estimator.sh <part> 1 build/ce_asm/parts`, and their rows in the table above are from those runs. The llr part rose from 840 to 1,345 LUTs for its three trial subtractions. With one quotient bit a cycle the two gains of a 2×2 bin take 40 cycles, more than the 38.6 cycles a bin of the weight engine, and the refresh would then outlast the record period.

Not checked: the unit was placed on seeds 1 and 2 only, and its Fmax margin of 1% to 2% depends on the versions of the slope, path-phase and angle parts. The unit's own logic has not been reduced yet.

### Weights in s17.8

The record's weight word went from s17.12 to s17.8 so that a channel notch no longer clips it (design review, row 23). The weight engine shifts its sums four bits further, the llr part divides 2^52 instead of 2^60 and limits at a denominator of 2^34, and the single-polarization words are 16 bits, 64 of the 72 bits of their two EBR. Every run below was made on 21 December 2026 with `flow/ooc/channel_estimator.sh channel_estimator <seed> <folder>`, two seeds side by side (6 to 8 minutes each), or for the tree before the change and for seeds 4 and 5 of run 10 with the same nextpnr command on the synthesized netlist. Other changes had landed since run 9, so the tree before the change was synthesized and placed again as the baseline.

| Run | Change | LUT | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|---|---|
| baseline | tree before the change | 19,719 | 10,669 | 97.48 MHz | 94.97 MHz | | | |
| 10 | weights s17.8, single-polarization words in 16 bits | 19,762 | 10,725 | 89.98 MHz, fail | 92.33 MHz, fail | 90.53 MHz, fail | 90.33 MHz, fail | 93.72 MHz |
| 11 | and two cuts in the weight engine's gram unit | 19,831 | 10,763 | 94.75 MHz | 96.64 MHz | 97.21 MHz | 94.42 MHz | not run |

Every run has 20 EBR and 11 MULT18X18D. The format change alone costs 43 LUTs, 56 flip-flops and two LUT RAM cells (372 against 370), for the wider single-polarization words through the results queue and into their store.

Run 10 missed 93 MHz on four of five seeds where the baseline met it on both seeds tried, although none of its worst paths passes through logic that the change touched. On seed 1 the path ran from the record queue's count through the sender's first-bin conditions into `weights_fetch`, whose fanout reaches the read enables of the weight stores, and on to the enable of `header_taken` (1.72 ns logic, 9.41 ns routing). On seed 2 it lay in the angle part of the path-phase part (3.34 ns logic, 7.47 ns routing). On seeds 3 and 4 it ran from the gram unit's step through the operand index and the LUT RAM read of the weight engine, on seed 3 into the compare that sets the column flags (2.56 ns logic, 8.51 ns routing) and on seed 4 through the negation of a determinant term into the multiplier's input register.

Run 11 cuts both weight-engine paths. The column flags are set from the multiplier's input register one cycle after the operand's issue, which is still eight cycles before they are read, and the two negated cross terms of the determinant are registered in the determinant's first step, which does not use them, so no carry chain follows the operand select. The weights are unchanged: the `mmse` and `mmse_edge` smoke cases and every quick case of `tb/channel_estimator` stayed bit exact, and a copy that set the wrong column flag failed the `mmse` case at job 1,506. The cuts add 69 LUTs and 38 flip-flops. Run 11 meets 93 MHz on four seeds, and on seeds 1, 2 and 4 its worst path runs from an intake slot's EBR output, which has no output register (4.85 ns clock to output), into the continual-bin capture in LUT RAM, as in run 7. From the seed 1 log and the check:

```
Info: 	              DP16KD:      20/    208     9%
Info: 	          MULT18X18D:      11/    156     7%
Info: 	          TRELLIS_FF:   10763/  83640    12%
Info: 	        TRELLIS_COMB:   19831/  83640    23%
Info: 	        TRELLIS_RAMW:     372/  10455     3%
Info: Max frequency for clock 'clk': 94.75 MHz (PASS at 93.00 MHz)
PASS clk: 94.8 MHz against 93 MHz
OVER LUT: 19831 against a budget of 4500
```

| Resource | Baseline | Run 11 |
|---|---|---|
| LUT (TRELLIS_COMB) | 19,719 | 19,831 |
| FF | 10,669 | 10,763 |
| LUT RAM (RAMW) | 370 | 372 |
| EBR | 20 | 20 |
| MULT18X18D | 11 | 11 |

Pass 1 of `decision_pass`, whose separation now shifts its sums by 11 instead of 15 and keeps four more bits of each, was placed on seed 1 with the commands of `flow/ooc/decision_pass.sh` and `-G PASS=1`. It came to 3,974 LUTs, 6,605 FF, 6 EBR and 10 MULT18X18D at 112.89 MHz, against 3,957 LUTs, 6,589 FF and 114.74 MHz in run 38 of `runs/ooc-decision_pass`, with its critical path in the pilot product of sweep 1 as before.

Not checked: the margin of run 11 is 1.5 % to 4.5 %, and its worst path, the unregistered EBR output of the intake slots, is unchanged from run 7. Run 10 shows how a small change of the netlist can move the unit below 93 MHz. The record sender's fanout and the angle part, which limited run 10 on seeds 1 and 2, were not changed. Pass 1 was placed on seed 1 only, and the chain of three passes was not placed again.

### Update on one accumulator

The channel update part now sums on one accumulator, as the estimator chapter plans it (Shared arithmetic, Update). Its cross, sample, energy and channel sums each had a register of up to 37 bits with its own adder and rounding, and the mean of the noise step was a shift-and-add product on a 59-bit adder. One 37-bit accumulator now takes every pair of products, with the rounding bias or the channel word as its start value, and one stage after it rounds and clips. The error energy goes into the noise sum straight from its products, and the mean is formed from three limb products on the part's multiplier. The entry keeps its 17 steps, and the noise step takes 10 cycles instead of 23.

Every run below was made on 21 December 2026 with `flow/ooc/channel_estimator.sh <top> <seed> <folder>`, the unit on seeds 1 and 2 side by side. The tree before the change was synthesized again with the same yosys commands for the LUT4 and CCU2C counts, and its flip-flop count equals run 11's.

| Run | Change | LUT | FF | LUT4 | CCU2C | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 11 | tree before the change | 19,831 | 10,763 | 12,015 | 2,330 | 94.75 MHz | 96.64 MHz |
| 12 | update on one accumulator | 18,940 | 10,440 | 11,692 | 2,078 | 93.27 MHz | 96.14 MHz |

Both runs have 20 EBR, 11 MULT18X18D and 372 LUT RAM cells. The change removes 891 LUTs as nextpnr packs them, 827 LUT equivalent (LUT4 + 2 CCU2C) and 323 flip-flops. The part alone went from 2,360 to 1,494 LUTs and from 1,051 to 728 flip-flops, and from 1,238 to 936 LUT4 and 487 to 236 CCU2C in yosys (2,212 to 1,408 LUT equivalent). It reached 131.1 and 138.0 MHz on seeds 1 and 2 against 126.7 MHz before. A first version selected the real or imaginary part of the entry by the step counter ahead of the error subtraction and reached 95.1 MHz alone, and the selected part is now registered one step earlier.

Neither worst path of run 12 passes through the update part. On seed 1 it runs from the refresh's word index through the word select into the negation and the LUT RAM of the weight engine (2.28 ns logic, 7.97 ns routing), the path of seed 2 in run 9. On seed 2 it lies in the path-phase part, from its step counter into the reset of its table angle (1.68 ns logic, 7.92 ns routing). From the seed 1 log and the check:

```
Info: 	              DP16KD:      20/    208     9%
Info: 	          MULT18X18D:      11/    156     7%
Info: 	          TRELLIS_FF:   10440/  83640    12%
Info: 	        TRELLIS_COMB:   18940/  83640    22%
Info: 	        TRELLIS_RAMW:     372/  10455     3%
Info: Max frequency for clock 'clk': 93.27 MHz (PASS at 93.00 MHz)
PASS clk: 93.3 MHz against 93 MHz
OVER LUT: 18940 against a budget of 4500
```

The `update` smoke case (`tb/channel_estimator_smoke/run.py --case update`) and every case of `tb/channel_estimator`, quick and at full length, stayed bit exact with `model/xpic/estimator_integer.py`, which did not change. The smoke case failed on a copy whose limb sum of the noise mean shifted by 16 instead of 17 (first noise word, 678,819,781 against 495,841,093) and on a copy without the rounding bias in the start value of the new channel word (first entry, 4,606 against 4,607). It passed on a copy whose sample bias was 16,383 instead of 16,384, because none of its entries meets a tie of that rounding.

Every update now ends 13 cycles sooner, and the refresh starts 13 cycles sooner with it. With event lines in a copy of the unit, every case of `python3 tb/channel_estimator/run.py --rtl <copy>` at full length gave 1,182 to 1,273 cycles from the record start to the end of the update (1,195 to 1,286 before), a closest margin of 185 cycles from a refresh write to the next record's read (172) and 919 from a record's read to its refresh write (932). Every case printed the same results as on the tree before the change, the five known misses included.

Not checked: the margin of seed 1 is 0.3 %, on a path that the change does not touch, and the unit was placed on two seeds only. The smoke case does not reach the ties of the sample rounding.

### Survivor filler flag and frame bits

The filler flag of a single-polarization record now comes from the survivor's own polarization, and the service frames take no bits from a polarization whose receiver is lost. Both changes are a few gates in the front sequence and at the input of the service part. Both runs below were made on 21 December 2026 with `flow/ooc/channel_estimator.sh channel_estimator <seed> build/ooc/channel_estimator`, seeds 1 and 2 side by side.

| Run | Change | LUT | FF | LUT4 | CCU2C | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|
| 12 | update on one accumulator | 18,940 | 10,440 | 11,692 | 2,078 | 93.27 MHz | 96.14 MHz |
| 13 | filler flag and frame bits | 18,976 | 10,440 | | | 92.77 MHz | 100.45 MHz |
| 14 | as run 13, next single pair stepped in a register | 18,934 | 10,450 | 11,692 | 2,077 | 91.20 MHz | 93.59 MHz |

Every run has 20 EBR, 11 MULT18X18D and 372 LUT RAM cells. Run 13 missed 93 MHz on seed 1 on a path that the change does not touch, from the refresh's pilot count through the job list in LUT RAM and the wrap of the next single pair (single_next plus the jobs taken, modulo 864) into the compare that picks the next job (10.78 ns). Run 14 keeps that pair in a register, which steps on each single job and is loaded from single_next when a refresh starts, so the pick sees a register and the compare alone. The records are unchanged, and the closest store-order margins of the quick testbench run stay at 185 and 943 cycles.

Run 14 misses 93 MHz on seed 1 in the angle part of the path-phase part, from its scaled input through the sticky test into the next y word (3.33 ns logic, 7.63 ns routing), which the change does not touch and which limited seed 1 in run 7. Seed 2 meets it with its worst path from an intake slot's EBR output, which has no output register, into the continual-bin capture in LUT RAM (5.88 ns logic, 4.81 ns routing), the path of seed 2 in run 7. From the run 14 logs and checks:

```
Info: 	        TRELLIS_COMB:   18934/  83640    22%
ERROR: Max frequency for clock 'clk': 91.20 MHz (FAIL at 93.00 MHz)
PASS clk: 93.6 MHz against 93 MHz
OVER LUT: 18934 against a budget of 4500
```

Seed 1 fails in both runs, by 0.2 % and 1.9 %, on paths that neither change touches, and seed 2 of run 14 passes with 0.6 % to spare. Not checked: the LUT4 and CCU2C counts of run 13, whose folder was cleared for run 14, and any seed but 1 and 2.

### Single-polarization weights with every 2×2 bin

A survivor kept single-polarization weights that were zero or computed from the channel before it converged, because the refresh computed them four jobs a symbol in turn over the 864 pairs of bin and survivor (216 symbols for all of them), and single-polarization records make no channel update. Each 2×2 job of the weight engine now also gives the own weights of both survivors from the same channel words and noise. The gram unit sums the squares of each row from its first eight products into two more accumulators and rounds them with their own gains, the inverse unit takes the mantissa, seed and Newton step of three determinants, and the weight unit issues two more entries. The refresh walks the 32 pilot bins alone, and a second llr part computes the two single-polarization gains of each bin in step with the 2×2 gains. The engine has no new multiplier, and the llr part brings its own.

Both runs were made on 21 December 2026 with `flow/ooc/channel_estimator.sh channel_estimator <seed> build/ooc/channel_estimator`, seeds 1 and 2 side by side, 12 to 13 minutes each.

| Run | Change | LUT | FF | LUT4 | CCU2C | LUT RAM | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| 14 | next single pair stepped in a register | 18,934 | 10,450 | 11,692 | 2,077 | 372 | 11 | 91.20 MHz | 93.59 MHz |
| 15 | single-polarization weights with every 2×2 bin, second llr part | 20,945 | 11,544 | 12,765 | 2,431 | 397 | 12 | 95.92 MHz | 95.24 MHz |

Both runs have 20 EBR. The change adds 2,011 LUTs as nextpnr packs them, 1,781 LUT equivalent (LUT4 + 2 CCU2C), 1,094 flip-flops and one MULT18X18D. Run 15 meets 93 MHz on both seeds with 3.1 % and 2.4 % to spare, and neither worst path passes through the weight engine or the llr parts. On seed 1 it runs from an intake slot's EBR output into the continual-bin capture in LUT RAM (5.69 ns logic, 4.74 ns routing), and on seed 2 through the angle part of the path-phase part (3.21 ns logic, 7.29 ns routing). From the run 15 logs and checks:

```
Info: 	          MULT18X18D:      12/    156     7%
Info: 	          TRELLIS_FF:   11544/  83640    13%
Info: 	        TRELLIS_COMB:   20945/  83640    25%
Info: Max frequency for clock 'clk': 95.92 MHz (PASS at 93.00 MHz)
Info: Max frequency for clock 'clk': 95.24 MHz (PASS at 93.00 MHz)
PASS clk: 95.9 MHz against 93 MHz
OVER LUT: 20945 against a budget of 4500
OVER EBR: 20 against a budget of 16
OVER MULT18X18D: 12 against a budget of 8
```

The refresh takes 1,390 cycles in every case of `python3 tb/channel_estimator/run.py` at full length, measured with event lines in a copy of the unit, against 1,391 to 1,396 for 36 jobs before. The closest store-order margins of the quick `link` case are 281 cycles from a refresh write to the next record's read and 972 from a record's read to its refresh write (185 and 943 before), and over every case at full length 239 and 972. Every case stays bit exact with the changed `IntegerEstimator`.

The weight engine placed alone with two banks (seed 1) takes 4,104 LUTs and 2,247 flip-flops and reaches 106.6 MHz, against 3,231, 1,547 and 107.7 MHz before (Results table). Not checked: any seed but 1 and 2 for the unit, seed 2 for the weight engine alone, and the second llr part placed alone, which is the same module as the first.

### Products in the multipliers' output registers

In full run 19 (runs/full) every worst dp_clk path ran through a MULT18X18D without registers of its own, placed far from the fabric registers around it, so the route in, the array and the route out shared one cycle. All twelve multipliers of the unit were built that way. Each product is now held in the output register of its MULT18X18D (`dsp_product`): the DQPSK part, both llr parts, the weight engine's shared, re and im products, the path-phase, slope and update parts and the rotator's three products. The operand registers stay in the fabric and every product still arrives one cycle after its operands, so no latency of the unit changes. The rotator adds its rounding bias of 2^15 after the product register, in the sums of its stage 6. Synthesis gives 12 MULT18X18D before and after, all 12 with REG_OUTPUT_CLK at NONE before and at CLK0 after.

The runs were made with `flow/ooc/channel_estimator.sh channel_estimator <seed> build/ooc/channel_estimator`, which now also reads `flow/ecp5_blackbox.sv` and `rtl/common/dsp_product.sv`, seed 1 alone and then seeds 2 to 4 beside it, about 8 minutes each. Seeds 3 and 4 were also run on the RTL of run 15 with the script as it was.

| Run | Change | LUT | FF | LUT4 | CCU2C | LUT RAM | MULT18X18D | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 15 | single-polarization weights with every 2×2 bin, second llr part | 20,945 | 11,544 | 12,765 | 2,431 | 397 | 12 | 95.92 MHz | 95.24 MHz | 93.98 MHz | 94.63 MHz |
| 16 | products in the multipliers' output registers | 21,018 | 11,120 | 12,862 | 2,420 | 397 | 12 | 95.54 MHz | 89.02 MHz | 89.43 MHz | 89.95 MHz |

```
Info: 	          MULT18X18D:      12/    156     7%
Info: 	          TRELLIS_FF:   11120/  83640    13%
Info: 	        TRELLIS_COMB:   21018/  83640    25%
Info: Max frequency for clock 'clk': 95.54 MHz (PASS at 93.00 MHz)
ERROR: Max frequency for clock 'clk': 89.02 MHz (FAIL at 93.00 MHz)
ERROR: Max frequency for clock 'clk': 89.43 MHz (FAIL at 93.00 MHz)
ERROR: Max frequency for clock 'clk': 89.95 MHz (FAIL at 93.00 MHz)
```

Run 16 misses 93 MHz on seeds 2, 3 and 4, where the RTL of run 15 meets it on all four. No failing path passes through a multiplier. All three run inside the weight engine and are mostly routing. On seeds 3 and 4 the path runs from the job words or their index through the clean-word test into the write data of the negated copy of the channel words in LUT RAM, with one net of 2.80 ns (x 87 to x 38) and 3.39 ns (y 67 to y 25). On seed 2 it runs from the shift count of the output stage (post_right) into the rounded sum, with 8.36 ns of routing in 11.23 ns. Seed 1 keeps the worst path of run 15, from an intake slot's EBR output into the continual-bin capture in LUT RAM (5.88 ns logic, 4.59 ns routing). The change adds no logic on any of these paths, and the cause was not traced. The five LUT RAM copies of the channel words feed the weight engine's three multipliers, which now have no fabric register beside them, so the placement of the multipliers may pull the copies apart. The weight engine placed alone (`flow/ooc/channel_estimator.sh channel_estimator_mmse 1 build/ooc/parts`) reaches 103.67 MHz with 4,020 LUTs and 2,139 flip-flops, against 106.55 MHz, 4,104 LUTs and 2,247 flip-flops for the RTL of run 15 placed the same way, and its worst path runs from post_right into the rounded sum in both, with 0.26 ns more routing after the change.

The flip-flops fall by 424 because the product bits are now held inside the multipliers. LUT4 rises by 97 and CCU2C falls by 11. Every case of `tb/channel_estimator/run.py` stays bit exact at full length, with the known misses of the test runner and no store-order error, but the refresh length and the store-order margins were not measured again. Not checked: the full-device runs, the other parts placed alone and any seed beyond 4.

## Per-part accounting

The figures of this section come from yosys 0.69 alone, without placement, on the files of commit b0cb4f5 with a clean tree, on 21 December 2026. Each part was synthesized with the commands of `flow/ooc/channel_estimator.sh` and counted with `stat`:

```
sources="rtl/common/xpic_pkg.sv $(ls rtl/channel_estimator/*.sv | tr '\n' ' ')"
yosys -p "read_slang --top <part> $sources; synth_ecp5 -nowidelut -top <part>; stat"
```

The weight engine was also synthesized with `-G BANKS=4`, its setting in the unit. The LUT equivalent is LUT4 + 2 CCU2C + 4 DPR16X4, the number of LUT positions that the cells fill. The packed LUT is nextpnr's TRELLIS_COMB count of the same netlist after `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pack-only`, which is 2 % to 20 % above the LUT equivalent, 9 % for the unit. It differs by at most 34 from the placed figures of the tables above, where both exist.

| Part | LUT4 | CCU2C | FF | DPR16X4 | EBR | MULT18X18D | LUT equivalent | Packed LUT |
|---|---|---|---|---|---|---|---|---|
| `channel_estimator_pairing` | 276 | 38 | 435 | 0 | 4 | 0 | 352 | 386 |
| `channel_estimator_pilots` | 404 | 6 | 62 | 0 | 0 | 0 | 416 | 426 |
| `channel_estimator_position` | 294 | 88 | 209 | 20 | 0 | 0 | 550 | 658 |
| `channel_estimator_dqpsk` | 422 | 76 | 532 | 16 | 0 | 1 | 638 | 688 |
| `channel_estimator_service` | 76 | 6 | 166 | 0 | 0 | 0 | 88 | 98 |
| `channel_estimator_rotator` | 291 | 132 | 687 | 0 | 1 | 3 | 555 | 613 |
| `channel_estimator_mmse` | 2,366 | 313 | 1,550 | 36 | 0 | 3 | 3,136 | 3,336 |
| `channel_estimator_mmse`, `BANKS = 4` | 2,461 | 322 | 1,563 | 61 | 0 | 3 | 3,349 | 3,597 |
| `channel_estimator_slope` | 1,075 | 171 | 1,154 | 31 | 0 | 1 | 1,541 | 1,657 |
| `channel_estimator_phases` (with its angle part) | 986 | 120 | 948 | 20 | 1 | 1 | 1,306 | 1,404 |
| `channel_estimator_cordic` | 472 | 39 | 214 | 0 | 0 | 0 | 550 | 568 |
| `channel_estimator_update` | 1,238 | 487 | 1,051 | 0 | 0 | 1 | 2,212 | 2,360 |
| `channel_estimator_llr` | 706 | 295 | 581 | 0 | 0 | 1 | 1,296 | 1,346 |
| `channel_estimator`, flat | 11,939 | 2,301 | 10,669 | 370 | 20 | 11 | 18,021 | 19,681 |

### Attribution

Inside a netlist the LUTs were attributed to source lines. Synthesis was stopped before LUT mapping (`synth_ecp5 -nowidelut -top <top> -run begin:map_luts`), and every gate was put in the group of the line in its `src` attribute. Gates without a line (register-array reads, case selects and enable logic) took the group of the cells that read them, or else of their drivers. Each group was then mapped to LUT4 on its own with `abc -lut 4` on a selection of its gates, and the CCU2C, FF and MULT18X18D cells were counted by their lines and the DPR16X4 cells by memory name. Because no LUT can merge logic of two groups, the groups of a part come to 2 % to 11 % more LUT4 than the part mapped whole. The script that did this is not in the repository.

In the assembled unit, mapped flat, the groups come to 18,681 LUT equivalent, 4 % above the flat run. The parts account for 10,809 of it, the position, pairing and table parts for 1,449, and the unit's own logic for 5,880. 222 CCU2C of comparisons (444 LUT equivalent), 99 LUT4 and 2,209 FFs carry no source line and are left out of the rows.

| Group | LUT4 | CCU2C | DPR16X4 | MULT18X18D | LUT equivalent |
|---|---|---|---|---|---|
| weight engine `mmse` | 2,407 | 354 | 61 | 3 | 3,359 |
| update | 1,195 | 479 | 0 | 1 | 2,153 |
| slope | 1,154 | 184 | 31 | 1 | 1,646 |
| llr | 663 | 296 | 0 | 1 | 1,255 |
| path phases without the angle part | 582 | 77 | 20 | 1 | 816 |
| angle part `cordic` | 483 | 39 | 0 | 0 | 561 |
| dqpsk | 354 | 76 | 16 | 1 | 570 |
| rotator and both phasor tables | 179 | 135 | 0 | 3 | 449 |
| position, both polarizations | 501 | 160 | 40 | 0 | 981 |
| pairing and intake | 183 | 33 | 0 | 0 | 249 |
| continual flags, pilots, service | 195 | 12 | 0 | 0 | 219 |
| front sequence | 865 | 42 | 0 | 0 | 949 |
| continual-bin capture and channel banks | 381 | 0 | 64 | 0 | 637 |
| pilot pass | 463 | 32 | 24 | 0 | 623 |
| record producer and bin queue | 408 | 35 | 32 | 0 | 606 |
| results and llr queue | 224 | 59 | 46 | 0 | 526 |
| frequency field and its divider | 304 | 88 | 0 | 0 | 480 |
| record sender and outputs | 422 | 24 | 0 | 0 | 470 |
| refresh sequence | 313 | 24 | 12 | 0 | 409 |
| pilot feeder and update queue | 163 | 6 | 22 | 0 | 263 |
| rotator sharing | 230 | 0 | 2 | 0 | 238 |
| ten smaller groups of the unit, each under 130 | 493 | 93 | 0 | 0 | 679 |

Most gates of the front sequence (72 %) and of the pilot pass (77 %) have no source line and were given to these groups by their readers. The split between neighbouring groups of the unit's own logic is therefore uncertain, but not their sum. The pilot table is one such case. `channel_estimator_pilots` takes 416 LUT equivalent alone but 46 in its row of the unit, because the gates of its table have no source line and were given to the logic that reads the table, most of it in the pilot pass.

### Inside the largest parts

Each part was attributed in its own run, the weight engine with `BANKS = 4`.

| Part | Structure | LUT4 | CCU2C | LUT equivalent |
|---|---|---|---|---|
| weight engine | reciprocal seed table | 446 | 0 | 446 |
| | weight output shifter, rounding and saturation | 374 | 36 | 446 |
| | gram multiplier and four accumulators | 248 | 79 | 406 |
| | weight products and sums | 217 | 76 | 369 |
| | gram rounding shifter and saturation | 294 | 30 | 354 |
| | reciprocal and scaled adjugate | 139 | 60 | 259 |
| | inverse operands and control | 215 | 18 | 251 |
| | channel words in LUT RAM (61 DPR16X4) | 0 | 0 | 244 |
| | gram operand select | 222 | 9 | 240 |
| | determinant length and mantissa shifter | 171 | 7 | 185 |
| | gram largest term and gain | 121 | 24 | 169 |
| | weight operand select | 142 | 0 | 142 |
| | bit-length functions | 88 | 6 | 100 |
| | input and bank control | 56 | 12 | 80 |
| update | cross, sample, energy and channel sums with their rounding | 230 | 213 | 656 |
| | noise step (shift-and-add mean, step, limit) | 173 | 152 | 477 |
| | operand select and multiply | 256 | 18 | 292 |
| | noise accumulation | 173 | 25 | 223 |
| | entry control and registers | 178 | 3 | 184 |
| | error and channel clipping | 76 | 46 | 168 |
| | reciprocal table | 128 | 4 | 136 |
| | quarter turn of the entry | 102 | 18 | 138 |
| | comparisons without a source line and other | 32 | 58 | 148 |
| slope | divider and quotient rounding | 253 | 61 | 375 |
| | sequencer and scale length | 289 | 5 | 299 |
| | operand select | 210 | 0 | 210 |
| | multiply and 70-bit accumulator | 103 | 44 | 191 |
| | staged shifter of the scaled parts | 120 | 12 | 144 |
| | LUT RAM of c, k, k² and limbs (31 DPR16X4) | 0 | 0 | 124 |
| | captures, totals and magnitude | 25 | 44 | 113 |
| | S sums and register file | 94 | 18 | 130 |
| path phases | angle part, scaling of the 40-bit inputs and steps | 306 | 15 | 336 |
| | sequencer | 223 | 9 | 241 |
| | angle part, shifter and adders | 182 | 24 | 230 |
| | block scaling shifter | 159 | 13 | 185 |
| | accumulator and partial sums | 98 | 39 | 176 |
| | operand select, multiply, phasor table and LUT RAM (20 DPR16X4) | 123 | 21 | 245 |
| llr | divider, limit and rounding | 305 | 193 | 691 |
| | power and denominator sums | 276 | 103 | 482 |
| | operand select | 150 | 0 | 150 |

By kind, the unit spends about 1,550 LUT equivalent on its three dividers with their rounding (slope 375, llr 691, frequency field 480 with its step sums), about 1,880 on barrel and staged shifters (weight output, gram rounding, mantissa, slope, path phases, angle with its input scaling), 1,480 on LUT RAM and about 950 on tables in LUTs (reciprocal seeds 446, update reciprocals 136 and most of the pilots part). The dividers of the slope and the frequency field work about 150 cycles of a 1,439-cycle record and the llr divider about 680, and most shifters work a few cycles of each job. A structure that shares them is given in the estimator chapter, section Shared arithmetic.

Not checked: these are synthesis and packing figures without placement, and the split by source line is an attribution with the limits above, not a measurement of separate netlists. The smaller parts were not attributed inside.

### Review of the shared-arithmetic plan

The LUT figures of the plan in the estimator chapter (section Shared arithmetic) were checked with yosys 0.69 alone on 21 December 2026, without placement, with `TMPDIR=/tmp`. The dqpsk, slope, phases, cordic, update and llr parts and the weight engine with `BANKS = 4` were synthesized with the commands of the section above and gave the same LUT4, CCU2C, DPR16X4, FF and MULT18X18D counts as its table. The divider and the frequency field were then measured on probe modules written for the review, which are not in the repository, each synthesized with `yosys -p "read_slang --top <probe> <files>; synth_ecp5 -nowidelut -top <probe>; stat"`. The llr part without its division stage is the part's own file cut after the denominator, with the quotient taken from a port and the limit and rounding kept. The frequency field is the block of the unit with its inputs on ports.

| Probe | LUT4 | CCU2C | FF | LUT equivalent |
|---|---|---|---|---|
| shared divider, three clients in request order, 70-bit remainder, 86-bit divisor, two quotient bits a cycle, odd quotient lengths | 846 | 174 | 287 | 1,194 |
| the same, even quotient lengths only | 767 | 174 | 287 | 1,115 |
| the same with one client | 673 | 174 | 285 | 1,021 |
| `channel_estimator_llr` as built | 706 | 295 | 581 | 1,296 |
| `channel_estimator_llr` without its division stage | 373 | 133 | 327 | 639 |
| frequency field with its divider | 249 | 95 | 260 | 439 |
| frequency field without its divider | 146 | 78 | 188 | 302 |

The llr division stage therefore takes 657 LUT equivalent and the frequency field's divider 137. With the slope's divider at about 315 (the attributed 375 less its quotient rounding, which stays with the client), the dividers that the plan replaces come to about 1,110. The shared divider costs about as much, and the select of three clients only about 170 of it, because a divider for all three needs the widest remainder and divisor of any client and a loadable dividend.

| Figure | Plan | Review |
|---|---|---|
| shared divider | about 880 | 1,115 to 1,194 |
| frequency field after the change | about 150 | 302 |
| change from sharing the divider | counted as a saving | +6 to +85 |
| unit, LUT equivalent | about 15,940 | about 16,400 |
| unit, as nextpnr packs (ratio 1.054 of the flat run) | about 16,800 | about 17,250 |
| saving against 18,681 | about 2,750 | about 2,300 |

The findings and the actions are row 30 of the design review. Not checked: the probes are first cuts, not designs, and were neither placed nor simulated. The front engine, update and weight-engine figures of the plan were compared with the attribution above only, and at the time no unit with the change existed. The update was built afterwards (Assembly, Update on one accumulator).
