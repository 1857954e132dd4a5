# Out-of-context runs of spectrum_monitor

Runs of 2026-12-21 on the working tree of commit 45e0414 with the monitor RTL not yet committed, seeds 1 and 2, yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static`). Commands:

    flow/ooc/spectrum_monitor.sh 1
    flow/ooc/spectrum_monitor.sh 2

The script constrains dp_clk to 93 MHz and both ADC clocks to 149 MHz (`flow/ooc/spectrum_monitor_clocks.py`) and ends with `flow/ooc/host_interface_check.py`, which fails when a clock misses its target, when a clock or a resource is missing from the report, or when a resource is over the monitor's budget of 6,500 LUTs, 19 EBR and 14 multipliers.

## Results

| Seed | dp_clk | adc_a_clk | adc_b_clk | LUT | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|
| 1 | 99.4 MHz | 285.1 MHz | 298.4 MHz | 3,508 | 2,660 | 13 | 7 |
| 2 | 101.2 MHz | 290.7 MHz | 301.2 MHz | 3,508 | 2,660 | 13 | 7 |
| target or budget | 93 MHz | 149 MHz | 149 MHz | 6,500 | | 19 | 14 |

LUT is nextpnr's TRELLIS_COMB count, carry cells included. From the log of seed 1:

    Info: Max frequency for clock    'dp_clk': 99.40 MHz (PASS at 93.01 MHz)
    Info:         TRELLIS_COMB:    3508/  83640     4%
    Info:               DP16KD:      13/    208     6%
    Info:           MULT18X18D:       7/    156     4%

The 13 EBR are the two capture memories, the window and cosine ROM (one DP16KD read on both ports), the two working memories and eight for the four average and peak-hold buffers. The seven multipliers are the window, the complex multiplier shared by the butterflies and the split, and the two squares of the power. The worst crossing paths are 0.90 ns from the done toggles into the dp synchronizer and 1.08 ns from the request toggles into the ADC synchronizers, against a bound of 8.929 ns. These are out-of-context figures.

Seed 1 was also placed with the monitor region (`MONITOR_PREFIX= nextpnr-ecp5 ... --pre-place flow/monitor_region.py`, the netlist of seed 1). All 6,188 placed cells landed inside x 2 to 34 and y 2 to 23, and dp_clk reached 100.9 MHz.

## dp_clk missed 93 MHz twice

The first synthesis mapped the working memories and the buffers to distributed RAM (2,592 TRELLIS_DPR16X4, 10,866 LUT4, 3 DP16KD). Their read registers were unpacked arrays indexed by a variable, which yosys made into memories of their own, so the read port had no register to absorb. Each memory now has a plain read register inside its generate block, and the arrays between the units are packed.

The run after that reached 79.6 MHz. The critical path left the buffer EBR without its output register (5.05 ns clock to output), chose the back buffer and the polarization and went through the 40-bit add of the accumulation. The accumulation now registers the four buffer outputs before the choice. The next run reached 92.5 MHz, with the host read path (the same EBR outputs, six LUT levels of choice, into the read register) as the critical path. The host read now takes the registered outputs as well and still answers in four cycles, and the rounding of the butterfly and split outputs has a register of its own. After both changes the readings at the monitor port were compared with the model again and were bit exact, and a read still answers in four cycles.

| Run | LUT | EBR | dp_clk |
|---|---|---|---|
| first synthesis | 10,866 LUT4 and 2,592 TRELLIS_DPR16X4 (yosys) | 3 | not placed |
| EBR inferred | not kept | 13 | 79.6 MHz |
| accumulation registered | not kept | 13 | 92.5 MHz |
| host read registered | 3,508 | 13 | 99.4 MHz (seed 1), 101.2 MHz (seed 2) |

## Not checked

The runs are out of context. The timing inside the upgrade image, with the monitor in its region and the modem kept out of it, was not run, and neither was the bound of the capture crossing on the placed image.

## Captures dropped at every swap

With hold 0 a swap never entered the waiting state, so the capture that each polarization had ready or in flight at the swap was kept, and the first spectrum after the swap was made from words taken up to 113 µs (A) and 49 µs (B) before it. Every swap and every write that sets enable now drops a ready capture and marks one still being written, which is dropped when its done toggle arrives. Seeds 1 and 2 were run again with the same commands on 21 December 2026, on the RTL of this change.

| Seed | RTL | dp_clk | adc_a_clk | adc_b_clk | LUT | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 1 | capture kept over a swap | 99.4 MHz | 285.1 MHz | 298.4 MHz | 3,508 | 2,660 | 13 | 7 |
| 1 | capture dropped at a swap | 98.8 MHz | 287.6 MHz | 299.8 MHz | 3,526 | 2,662 | 13 | 7 |
| 2 | capture kept over a swap | 101.2 MHz | 290.7 MHz | 301.2 MHz | 3,508 | 2,660 | 13 | 7 |
| 2 | capture dropped at a swap | 100.0 MHz | 290.2 MHz | 282.0 MHz | 3,526 | 2,662 | 13 | 7 |

```
Info: Max frequency for clock    'dp_clk': 98.83 MHz (PASS at 93.01 MHz)
Info:         TRELLIS_COMB:    3526/  83640     4%
```

The change adds 18 LUTs and 2 flip-flops. The worst dp_clk path of seed 1 runs inside the engine, from its step control into the address of a working memory, away from the handshake. The run with the monitor region was not repeated.

## Products in the multipliers' output registers

On seed 1 of the upgrade image in full run 19 (runs/full) the worst dp_clk path ran from the engine's sine into the multiplier of product_is, with 3.96 ns of logic and 10.40 ns of routing. Each of the seven products went from its MULT18X18D into a fabric register, so the route into the cell, the array and the route out of it shared one cycle. The window product, the four products of the complex multiplier and the two squares of the power are now held in the output register of their own MULT18X18D (`dsp_product`), with the widths, signedness and latency they had. Synthesis of the old RTL gave 7 MULT18X18D with REG_OUTPUT_CLK at NONE, and synthesis of the new RTL gives 7 with CLK0.

Seeds 1 and 2 were run again with the same commands on the RTL with the products in the multipliers' output registers. The script now also reads `flow/ecp5_blackbox.sv` and `rtl/common/dsp_product.sv`.

| Seed | RTL | dp_clk | adc_a_clk | adc_b_clk | LUT | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 1 | products in fabric registers | 98.8 MHz | 287.6 MHz | 299.8 MHz | 3,526 | 2,662 | 13 | 7 |
| 1 | products in the multipliers' output registers | 104.2 MHz | 297.0 MHz | 299.7 MHz | 3,509 | 2,427 | 13 | 7 |
| 2 | products in fabric registers | 100.0 MHz | 290.2 MHz | 282.0 MHz | 3,526 | 2,662 | 13 | 7 |
| 2 | products in the multipliers' output registers | 101.7 MHz | 295.4 MHz | 303.2 MHz | 3,509 | 2,427 | 13 | 7 |
| target or budget | | 93 MHz | 149 MHz | 149 MHz | 6,500 | | 19 | 14 |

```
Info: Max frequency for clock    'dp_clk': 104.21 MHz (PASS at 93.01 MHz)
Info: 	          MULT18X18D:       7/    156     4%
Info: 	          TRELLIS_FF:    2427/  83640     2%
Info: 	        TRELLIS_COMB:    3509/  83640     4%
```

The flip-flops fall by 235 because the product bits are now held inside the multipliers. On both seeds the worst dp_clk path runs from the engine's phase register into the address of the ROM's second port (3.56 ns logic and 6.04 ns routing on seed 1), and no multiplier is on it. The run with the monitor region and the timing inside the upgrade image were not repeated.
