# Out-of-context runs of host_interface, soft_demapper and payload_bus

Runs of 2026-12-20, seed 1, yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA554 --speed 7 --out-of-context --placer static`). Commands:

    flow/ooc/host_interface.sh
    flow/ooc/soft_demapper.sh soft_demapper
    flow/ooc/soft_demapper.sh payload_bus

Each script ends with `flow/ooc/host_interface_check.py`, which fails when a clock misses its target, when a clock or a resource is missing from the report, or when a resource is over the budget given to it.

## Results

| Unit | LUT | FF | EBR | MULT18X18D | Fmax | Target | Budget |
|---|---|---|---|---|---|---|---|
| host_interface, dp_clk | 1,179 | 834 | 3 | 0 | 114.8 MHz | 93 MHz | 1,200 LUT, 8 EBR, 0 MULT |
| host_interface, spi_sclk | | | | | 122.9 MHz | 20 MHz | |
| host_interface, adc_a_clk, adc_b_clk, dac_clk | | | | | 576.0, 620.3, 612.4 MHz | 149 MHz | |
| soft_demapper | 1,831 | 652 | 0 | 3 | 127.4 MHz | 93 MHz | with payload_bus, 2,800 LUT, 6 EBR, 4 MULT for both streams |
| payload_bus | 333 | 210 | 4 | 0 | 101.9 MHz | 93 MHz | as above |

LUT is nextpnr's TRELLIS_COMB count, carry cells included. soft_demapper is one instance for both streams, because the equalized bus carries at most one bin per cycle of either stream, so the pair is compared with the budget of two copies: 2,164 LUTs, 4 EBR and 3 multipliers against 2,800, 6 and 4.

From host_interface's log:

    Info: Max frequency for clock    'dp_clk': 114.77 MHz (PASS at 93.01 MHz)
    Info: Max frequency for clock  'spi_sclk': 122.88 MHz (PASS at 20.00 MHz)
    Info:         TRELLIS_COMB:    1179/  83640     1%

The spi_sclk figure covers the half-cycle paths from the rising-edge frame state to the falling-edge output register. The worst cross-domain paths reported are 1.79 ns (dp_clk to the falling spi_sclk edge, the response register into the output shift register), 1.34 ns (spi_sclk to dp_clk, held request into the accept registers) and 1.11 ns or less between dp_clk and the three 112 MHz clocks (qs_reg_cdc). These are out-of-context figures. The bound of each crossing must be checked again on the placed image.

## payload_bus missed 93 MHz

The first run failed:

    ERROR: Max frequency for clock 'clk': 91.02 MHz (FAIL at 93.00 MHz)

The critical path started at the FIFO RAM output (5.05 ns clock to output without the output register), went through the sequencer's choice of the current stream, the pop decision and the next read pointer, and ended at the RAM read address, five LUT levels in all. The pop decision is now made per stream from that stream's own RAM output, registered head-valid flag and the sequencer state, two LUT levels, and head-valid is computed ahead from the write pointer against both candidate read pointers. The change is cycle for cycle equal, and the smoke test against the model still passes.

| payload_bus | LUT | Fmax |
|---|---|---|
| before | not reported (nextpnr stopped) | 91.0 MHz |
| after | 333 | 101.9 MHz |

## host_interface counters over the LUT budget

The first synthesis of host_interface had 975 LUT4 and 121 CCU2C, about 1,217 LUTs, over the 1,200 budget. The counters alone took 454 LUT4 and 115 CCU2C. Their pre-count flops had an asynchronous reset, so the clear at each scanner visit became a multiplexer on every bit. The pre-counts now use a synchronous clear, which the flop's own reset input takes, and the event of the visit cycle is added to the fetched value instead of being loaded into the cleared pre-count.

| host_counters (yosys) | LUT4 | CCU2C |
|---|---|---|
| before | 454 | 115 |
| after | 284 | 119 |

The placed figure of 1,179 LUTs leaves 21 LUTs of margin.

## Not run

Only seed 1 was run. None of the units has been placed in the full image, so the cross-domain delays above are not yet those of the real placement.

## Timed again at commit d5b6f4a

The three units were run again with the same scripts and seed on 20 December 2026, after the order-change gating, the reset values of the demapper's stage temporaries and the overrun counters had been added.

| Unit | LUT | FF | EBR | MULT18X18D | Fmax |
|---|---|---|---|---|---|
| host_interface, dp_clk | 1,191 | 846 | 3 | 0 | 116.9 MHz |
| host_interface, spi_sclk | | | | | 127.4 MHz |
| host_interface, adc_a_clk, adc_b_clk, dac_clk | | | | | 643.1, 706.7, 698.8 MHz |
| soft_demapper | 1,831 | 652 | 0 | 3 | 127.4 MHz |
| payload_bus | 333 | 210 | 4 | 0 | 101.9 MHz |

soft_demapper and payload_bus came out with the same counts and Fmax as before. host_interface grew by 12 LUTs and keeps 9 LUTs of margin in its budget.

## Snapshot read before a capture, at the working tree over commit 45e0414

SNAPSHOT_DATA read whatever the EBR held before the first capture. host_snapshot now keeps an 11-bit count of the addresses written since the dp reset, which is enough because every capture writes upward from address 0, and a read at or above the count returns zero. The zero comes from the synchronous reset of the EBR's output register (yosys sets `RESETMODE` to `SYNC` on both snapshot DP16KD), so the read path gains no multiplexer. The MISO tristate sits in xpic_modem_top and is not part of these runs.

The count alone took the unit to 1,272 LUTs, 72 over the budget. Three changes, each cycle for cycle equal, brought it back:

* The counters' first round after reset, which clears the totals, uses the same output reset on the counter EBR in place of a gate on `fetch_total`.
* The counter and snapshot read registers are zero outside their valid cycle, so the response register takes the OR of its sources instead of a priority multiplexer.
* The 32 pre-counts increment through a ripple of gates written out in the RTL instead of `+`, so yosys no longer builds each of them as a 6-bit carry chain of three CCU2C. yosys then reports 1,000 LUT4 and 46 CCU2C in place of 806 and 142, and nextpnr packs them into 1,126 TRELLIS_COMB in place of 1,252.

The runs were made on 21 December 2026 with the commands of `flow/ooc/host_interface.sh`, writing to build/rx/ooc instead of build/host/ooc, with the same tools as above. Seed 1 of the last step ends on

    PASS LUT: 1126 against a budget of 1200

| host_interface, seed 1 | LUT | FF | EBR | dp_clk | spi_sclk | adc_a, adc_b, dac |
|---|---|---|---|---|---|---|
| commit 45e0414 (same command) | 1,191 | 846 | 3 | 116.9 MHz | 127.4 MHz | 643.1, 706.7, 698.8 MHz |
| snapshot count | 1,272 | 857 | 3 | 115.0 MHz | 122.2 MHz | 684.9, 634.1, 525.5 MHz |
| and the counter clear in the EBR | 1,264 | 856 | 3 | 115.2 MHz | 133.2 MHz | 643.9, 575.7, 561.2 MHz |
| and the OR of the response sources | 1,252 | 856 | 3 | 113.7 MHz | 118.6 MHz | 698.8, 602.0, 617.7 MHz |
| and the pre-counts in LUTs | 1,126 | 856 | 3 | 114.9 MHz | 152.6 MHz | 636.5, 575.7, 597.4 MHz |

Seed 2 of the last step gives the same 1,126 LUTs, 116.9 MHz on dp_clk and 129.4 MHz on spi_sclk. The unit keeps 74 LUTs of margin.

Two other codings of the count (10 bits and a full flag, or a count advanced from the capture index) gave 1,272 and 1,273 LUTs with the counter change, against 1,264 for the one kept. The yosys count also moves by tens of LUT4 on edits that add no logic. Declaring an unused 11-bit signal in host_snapshot at commit 45e0414 took the unit from 775 to 817 LUT4 with the same flip-flops and carry cells, so the steps of the table are not exact costs of each change.

Not run: the upgrade image (IMAGE = 0x02) and the cross-domain path figures of the new placement. The ripple was not tried on the other units, which have many short counters too.

## Blanking fields, commit a857432

ORDER_IN_FORCE and ORDER_SCHEDULE gained the transmit blanking in force and the blanking of the next boundary (four register bits and their read multiplexer). `flow/ooc/host_interface.sh` on seeds 1 and 2, 21 December 2026, with the same tools:

| host_interface | LUT | FF | EBR | dp_clk | spi_sclk |
|---|---|---|---|---|---|
| seed 1 | 1,129 | 856 | 3 | 117.0 MHz | 131.7 MHz |
| seed 2 | 1,129 | 856 | 3 | 118.1 MHz | 123.7 MHz |

The unit keeps 71 LUTs of its budget.

## RTL with the products in the multipliers' output registers

The three products of soft_demapper (eq_scale × eq_i, eq_scale × eq_q and eq_scale × A(order)) were fabric registers fed straight from MULT18X18D cells with no registers of their own. yosys does not move such a register into the cell, so in the full image the placer could put the multiplier far from both its operand and its product registers, and the route in, 3.50 ns through the array and the route out then shared one cycle. That is the kind of path that limited dp_clk on every seed of run 19 in `runs/full/README.md`. Each product is now a `dsp_product` (`rtl/common/dsp_product.sv`), which holds it in the cell's output register with the same one-cycle latency, so the product registers leave the fabric.

Both rows were made with `flow/ooc/soft_demapper.sh soft_demapper 1`, which now also reads `flow/ecp5_blackbox.sv` and `rtl/common/dsp_product.sv`, on the RTL before and after the change, with the tools above.

| soft_demapper, seed 1 | LUT | FF | EBR | MULT18X18D | Fmax, target 93 MHz |
|---|---|---|---|---|---|
| products in fabric registers | 1,831 | 652 | 0 | 3 | 127.4 MHz |
| products in the multipliers' output registers | 1,831 | 593 | 0 | 3 | 129.8 MHz |

    Info: 	          TRELLIS_FF:     593/  83640     0%
    Info: 	        TRELLIS_COMB:    1831/  83640     2%
    Info: Max frequency for clock 'clk': 129.84 MHz (PASS at 93.00 MHz)

yosys reports all three MULT18X18D with `REG_OUTPUT_CLK` set to CLK0. The worst path after the change runs from a stage's spacing register through its fold adder (2.57 ns logic, 5.14 ns routing), and no path of the unit passes through a multiplier between two fabric registers. Out of context the change gains 2.4 MHz. The paths that it takes out of the full image come from multipliers placed far from their registers, and the full image was not placed again. payload_bus has no multiplier and was not run again.
