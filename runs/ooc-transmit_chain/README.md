# Out-of-context runs of the transmit chain

All runs were made on 21 December 2026 with yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 `--out-of-context --placer static`, on the RTL of commit f88224f or the working tree just before it, with the machine shared by other jobs. LUT is nextpnr's TRELLIS_COMB count, carry cells included. Every part covers both polarizations.

| Part | Command | LUT | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 | Target |
|---|---|---|---|---|---|---|---|---|
| tx_intake and tx_symbol | `flow/ooc/tx_front.sh 1` and `2` | 1,027 | 538 | 4 | 0 | 116.8 MHz | 116.0 MHz | 93 MHz |
| tx_ifft | `flow/ooc/tx_ifft.sh 1` and `2` | 3,934 | 3,149 | 11 | 16 | 117.8 MHz | 122.9 MHz | 93 MHz |
| tx_prefix | synthesis and placement of tx_prefix alone with `--freq 93` (script kept in the build folder, not committed) | 1,294 | 888 | 6 | 4 | 123.0 MHz | 120.7 MHz | 93 MHz |
| tx_dac | `flow/ooc/transmit_chain.sh tx_dac 1` | 2,428 | | 0 | 0 | dp 180.6, dac 157.8 MHz | | 93 and 149 MHz |
| transmit_chain | `flow/ooc/transmit_chain.sh transmit_chain 1` and `2` | 8,609 | | 21 | 20 | dp 106.3, dac 161.3 MHz | dp 107.3, dac 168.0 MHz | 93 and 149 MHz |

Every clock is met on both seeds. The whole chain is over its budget of 4,000 LUT, 10 EBR and 12 multipliers per polarization (8,000, 20 and 24 for both): 8,609 LUT and 21 EBR, with 20 multipliers within it, and `transmit_chain.sh` exits 1 on its budget check, which is the finding it records. The specification's estimate of 4,100 LUT per chain did not hold for the IFFT (about 1,970 per polarization against 1,400) or the prefix and rotator (about 650 against 250, because the estimate left out the bank and pacing control). The IFFT uses four EBR a polarization instead of three, because moving the 32-word delay line into EBR saved 179 LUT, and its 8-point twiddles use a multiplier pair each instead of adders built from 46,341.

## Changes made on the way

| Part | Run | Finding | Change |
|---|---|---|---|
| tx_intake and tx_symbol | first | 60 MHz: yosys made 50 × order into five multipliers and the steering path was deep | block sizes from a table and the pilot-cycle count kept in the intake |
| tx_ifft | first | 85.1 and 83.4 MHz | register stages around the twiddle products, 142.3 and 132.2 MHz at 4,112 LUT and 16 multipliers, then 3,934 LUT as committed |
| tx_prefix | first | 98.7 and 97.7 MHz: the EBR clock-to-output (about 5 ns) fed the quadrant negation | table and buffer outputs registered first |
| transmit_chain | first | dac_clk 107.9 MHz on the FIFO fill flags | fill flags registered, then 100.4 MHz on the saturation logic |
| transmit_chain | second | saturation of the up-mix | range tests on the top bits, 158.8 MHz; one pair of adder trees shared by both polarizations took the DAC side from 4,060 to 2,428 LUT |

The whole-chain figures were made just before two small multiplexers were rewritten from `always_comb` to `assign` statements for Icarus, which leaves the logic unchanged. The benches were run again after it and the timing was not.

## Intake drop rule, commit a857432

A byte without cb_first where a pair must start is now written to no FIFO and counted. `flow/ooc/transmit_chain.sh transmit_chain 1` and `2` on 21 December 2026 gave 8,640 LUT, 8,652 FF, 21 EBR and 20 MULT18X18D, dp 118.6 and 96.2 MHz and dac 168.9 and 169.2 MHz on seeds 1 and 2, 31 LUTs more than before. Seed 2's worst dp path lies in tx_prefix (flight to active to the rotator's issue and the phase register's enable, 2.2 ns of routing), not in the intake. tx_service is not part of these figures; it is placed in the top level and takes 677 LUTs since its corrections are ramped (doc/link.rst).

## Not checked

No hold analysis was made out of context. The figures of the whole device are in runs/full.

## Products in the multipliers' output registers

RTL with the products in the multipliers' output registers. In full run 19 (runs/full) the worst dp path of several seeds was a twiddle multiplier of the transmit IFFT that had no registers of its own and was placed far from the fabric registers around it, for example 5.71 ns of route to a MULT18X18D at tile (9,34), 3.50 ns through the array and 4.98 ns back to `twiddle3.product_a` within one cycle. The twiddle products of `tx_ifft_twiddle` (16 multipliers) and the rotator products of `tx_prefix_rotator` (4) are now `dsp_product` instances, so every product is held in the output register of its MULT18X18D and the routes into and out of the cell each get a whole cycle. Latency and values are unchanged, and every product was already a plain register with no enable or reset, so no other logic moved.

The runs were made with `flow/ooc/transmit_chain.sh transmit_chain 1` and `2` and `flow/ooc/tx_ifft.sh 1` and `2`, with the same tools and settings as the earlier sections. The scripts now read `flow/ecp5_blackbox.sv` and `rtl/common/dsp_product.sv`.

| Part | RTL | LUT | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 | Target |
|---|---|---|---|---|---|---|---|---|
| transmit_chain | intake drop rule (above) | 8,640 | 8,652 | 21 | 20 | dp 118.6, dac 168.9 MHz | dp 96.2, dac 169.2 MHz | 93 and 149 MHz |
| transmit_chain | products in the output registers | 8,652 | 7,932 | 21 | 20 | dp 113.0, dac 156.8 MHz | dp 111.8, dac 163.6 MHz | 93 and 149 MHz |
| tx_ifft | first table (above) | 3,934 | 3,149 | 11 | 16 | 117.8 MHz | 122.9 MHz | 93 MHz |
| tx_ifft | products in the output registers | 3,930 | 2,573 | 11 | 16 | 113.2 MHz | 120.1 MHz | 93 MHz |

```
Info: 	          MULT18X18D:      20/    156    12%
Info: 	          TRELLIS_FF:    7932/  83640     9%
Info: 	        TRELLIS_COMB:    8652/  83640    10%
Info: Max frequency for clock 'dac_clk': 156.81 MHz (PASS at 149.01 MHz)
Info: Max frequency for clock  'dp_clk': 112.98 MHz (PASS at 93.01 MHz)
```

The chain has 720 fewer fabric flip-flops, which are the 20 product registers of 36 bits now inside the cells (576 of them in tx_ifft). In the yosys netlist every one of the 20 MULT18X18D has REG_OUTPUT_CLK set to CLK0, against none before. No worst path passes through a multiplier. The dp path of seed 1 is the one seen before on seed 2, from `prefix.flight` through `active` and `issue` to the enable of the rotator's phase register (8.85 ns, 6.15 ns of it routing), and that of seed 2 starts at the IFFT's `count_at` into its `primed` flags. The dac path of seed 1 is the release of the dac reset synchronizer into the reset of the write-pointer synchronizer (6.38 ns, 5.35 ns of it routing across the die). The tx_ifft path of seed 1 runs from `count_at` into the saturation flag of stage 5. The changes of Fmax between the runs lie on these paths, which the change does not touch. Both scripts still exit 1 on the budget check, as before.

No hold analysis was made out of context, and the whole image has not been placed with this change.

## Pairs sent across a change of blanking

The intake now takes the head pair at every symbol that is not blanked on both polarizations, sends each block whose polarization is not blanked and skips the others (doc/units/transmit_chain.rst, Byte input). The runs below were made on 22 December 2026 with the same tools, `flow/ooc/transmit_chain.sh transmit_chain <seed>` and `flow/ooc/tx_front.sh <seed>`, beside the full runs of both images.

| Part | RTL | LUT | FF | EBR | MULT18X18D | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 | Target |
|---|---|---|---|---|---|---|---|---|---|
| transmit_chain | before the change (tree of commit 5879506) | 8,652 | 7,932 | 21 | 20 | dp 113.0, dac 156.8 MHz | | | 93 and 149 MHz |
| transmit_chain | pairs sent across a change (commit 2224a12) | 8,641 | 7,932 | 21 | 20 | dp 86.05 (fail), dac 165.2 MHz | dp 107.5, dac 163.7 MHz | dp 108.7, dac 166.5 MHz | 93 and 149 MHz |
| transmit_chain | steering path shortened (commit caa2fe6) | 8,704 | 7,932 | 21 | 20 | dp 106.6, dac 167.2 MHz | dp 104.2, dac 163.2 MHz | dp 104.6, dac 164.2 MHz | 93 and 149 MHz |
| tx_intake and tx_symbol | commit 2224a12 | 1,039 | 538 | 4 | 0 | 109.7 MHz | 114.7 MHz | | 93 MHz |
| tx_intake and tx_symbol | commit caa2fe6 | 1,058 | 538 | 4 | 0 | 117.9 MHz | 117.4 MHz | | 93 MHz |

The change itself adds a path from the head tag through the skipped block size into the FIFO read pointer, which was the worst dp path of seed 2 (9.30 ns, 6.24 ns of it routing). Seed 1 of commit 2224a12 missed 93 MHz on a path the change does not touch, the steering of a pair that starts: from `room` through the comparison with the pairs waiting, `live_order` and the block-size table into `left`, 11.62 ns with 8.79 ns of routing, two routes of 2.28 and 2.18 ns among them.

```
Info: 2.83 ns logic, 8.79 ns routing
ERROR: Max frequency for clock  'dp_clk': 86.05 MHz (FAIL at 93.01 MHz)
```

The fix keeps the room less the pairs waiting in a register of its own, so the landing test reads its sign, and looks up the block sizes of both candidate orders before landing selects one. The intake is bit and cycle exact as before (tx_front_smoke, tx_blanking and units/transmit_chain unchanged). With it every seed meets both clocks, and the worst dp path of all three seeds lies in tx_prefix (`flight` or `begin_symbol` to the enable of a rotator phase or shift register, 9.4 to 9.6 ns), the path of earlier runs. The 63 LUTs more are the second table and the register's adder. The budget check still fails on LUTs and EBR.
