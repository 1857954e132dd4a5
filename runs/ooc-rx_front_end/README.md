# Out-of-context runs of rx_front_end

All three runs were made on 20 December 2026 with `flow/ooc/rx_front_end.sh <build folder> 1`, which synthesizes `rx_front_end_core` with yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and places and routes it with nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static --seed 1`), with `adc_clk` constrained to 149 MHz and `dp_clk` to 93 MHz by `flow/ooc/rx_front_end_clocks.py`. The IDDRX2F cells are left out, because nextpnr places them only on a real input pin. They are timed in the full-device run.

Run 1 used four guard bits in the half-band adder trees. Both clocks met their targets, but the unit used 2,315 LUT4 sites against a budget of 1,800. Synthesis of the modules alone showed the excess in the decimators, where every signed digit of the coefficients is an adder. Run 2 cut the guard bits to two, which narrows every adder of both trees by two bits. The model was regenerated with the same setting, the smoke testbench stayed bit exact, and the front-end error on band-limited noise stayed at −59.1 dBc.

| Run | Guard bits | LUT4 | FF | EBR | MULT18X18D | adc_clk Fmax | dp_clk Fmax |
|---|---|---|---|---|---|---|---|
| 1 | 4 | 2,315 | 3,127 | 1 | 4 | 173.3 MHz | 105.6 MHz |
| 2 | 2 | 2,206 | 3,008 | 1 | 4 | 169.6 MHz | 102.9 MHz |
| 3 | 2 | 2,208 | 3,008 | 1 | 4 | 175.5 MHz | 107.6 MHz |

Run 3 is the committed RTL. It differs from run 2 only in the width of one rounding constant of the first half-band and in how the second half-band's saturation is written, both made to clear lint warnings.

From the run 2 log (run 3 gives TRELLIS_COMB 2208 and 175.50 and 107.61 MHz):

```
Info: 	              DP16KD:       1/    208     0%
Info: 	          MULT18X18D:       4/    156     2%
Info: 	          TRELLIS_FF:    3008/  83640     3%
Info: 	        TRELLIS_COMB:    2206/  83640     2%
Info: Max frequency for clock 'adc_clk': 169.58 MHz (PASS at 149.01 MHz)
Info: Max frequency for clock  'dp_clk': 102.92 MHz (PASS at 93.01 MHz)
```

The dp critical path starts at the NCO table's EBR output (5.05 ns clock to output) and ends in the negation of the table value for the quadrant. Registering the table output first would move it well clear of 93 MHz if later changes eat the 10% margin.

The LUT count stays 22.7% over the budget. The reason and the options not taken are given in the resources section of the rx_front_end chapter. `flow/ooc/rx_front_end_check.py` fails on a missed clock target or a missing report entry and prints the budget comparison without failing on it. It was seen to fail on a copy of the run 2 report with the adc_clk figure set to 140 MHz.

Only seed 1 was run. Cross-domain paths are not constrained by nextpnr and were not checked here.

## Run 4, sample-numbered step loads

The rotator used to add `nco_step` from whichever sample it loaded when the word changed, which was 4 or 5 samples after the update sample of `symbol_sync` depending on the FIFO read pattern. The unit now takes `nco_step` only with `nco_load` and holds it until the sample numbered `nco_sample`, counted over delivered samples. The count, the step in force and the held load are reset by `dp_rst_n` alone, and the next sample number is taken again from the delivered count after an ADC reset. Run 4 was made on 20 December 2026 with `flow/ooc/rx_front_end.sh build/nco/ooc_fe 1`, with the same tools and settings as above.

| Run | LUT4 | FF | EBR | MULT18X18D | adc_clk Fmax | dp_clk Fmax |
|---|---|---|---|---|---|---|
| 3 | 2,208 | 3,008 | 1 | 4 | 175.5 MHz | 107.6 MHz |
| 4 | 2,284 | 3,081 | 1 | 4 | 180.9 MHz | 107.1 MHz |

```
PASS adc_clk: 180.9 MHz against 149 MHz
PASS dp_clk: 107.1 MHz against 93 MHz
OVER LUT: 2284 against a budget of 1800
```

The 76 extra LUT4 are the two 8-bit counters, the number compare and the step multiplexer ahead of the phase accumulator. The dp critical path is still the NCO table's EBR output into the quadrant negation, so the new compare does not limit the clock. Only seed 1 was run, and the LUT count is now 26.9% over the budget.

## Products in the multipliers' output registers

RTL with the products in the multipliers' output registers. The four products of `rx_rotator` (i cos, q sin, q cos and i sin, a signed 16-bit sample by a signed 18-bit table value, 34-bit results) are now `dsp_product` instances, so each is held in the output register of its MULT18X18D instead of in fabric flip-flops. The multipliers had no registers of their own before, which in the whole image lets the placer put them far from the fabric registers on both sides within one dp cycle, as it did with the transmit IFFT's twiddles in full run 19 (runs/full). Latency and values are unchanged.

The runs were made with `flow/ooc/rx_front_end.sh <build folder> 1` and `2`, with the same tools and settings as above. The script now reads `flow/ecp5_blackbox.sv` and `rtl/common/dsp_product.sv`. Seed 2 was run only for this change.

| Run | LUT4 | FF | EBR | MULT18X18D | adc_clk Fmax | dp_clk Fmax |
|---|---|---|---|---|---|---|
| 4, seed 1 | 2,284 | 3,081 | 1 | 4 | 180.9 MHz | 107.1 MHz |
| 5, seed 1 | 2,284 | 2,945 | 1 | 4 | 156.5 MHz | 103.3 MHz |
| 5, seed 2 | 2,284 | 2,945 | 1 | 4 | 171.2 MHz | 109.0 MHz |

```
PASS adc_clk: 156.5 MHz against 149 MHz
PASS dp_clk: 103.3 MHz against 93 MHz
OVER LUT: 2284 against a budget of 1800
PASS MULT18X18D: 4 against a budget of 6
INFO FF: 2945
```

The unit has 136 fewer fabric flip-flops, which are the four product registers of 34 bits now inside the cells. Every MULT18X18D of the yosys netlist has REG_OUTPUT_CLK set to CLK0, against none of the four before. The dp critical path of both seeds is still the NCO table's EBR output (5.05 ns clock to output) into the quadrant negation ahead of `cosine`, and the adc path of seed 1 lies in the write pointer of `sample_fifo` (6.39 ns, 4.14 ns of it routing). Neither touches the rotator's products, and the adc logic is unchanged, so the lower adc figure of seed 1 comes from placement. Cross-domain paths and hold were not checked.
