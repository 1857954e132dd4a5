# Resets and error cases at the top level

The testbench `top_resets_tb` drives `xpic_modem_top` at its pins with the harness of `tb/common`: both ADCs from the model's IF words of `tb/top/link_vectors.py` (60 symbols), the DAC clock, the reference, the host SPI port at 20 MHz with the 8-cycle turnaround, the companion soft-symbol sink and a coded-bit source that offers 4-QAM blocks (100 bytes of A, then 100 of B, `cb_first` on the first A byte). The clocks carry the offsets and drift of `tb/top`. ADC B's lanes are released 686 words after A's, the far-end time between the first words of the two files, so that the link reaches 2×2 mode.

Every domain is reset alone while the others carry traffic, and each port is used in the first cycle after the release. A few hierarchical probes see what the pins cannot show: the domain resets, the samples leaving each front end, the aligner word of the first ADC cycles and the control bits that host_interface delivers into the 112 MHz domains.

`run.py` makes three runs. A Verilator run without soft-symbol holds gives the reference words. A second Verilator run applies the holds and then every other case. Icarus runs the reset cases again in four states beside them, without ADC files, so the lanes carry zero words with good frames. `run.py` compares the soft-symbol words of the two Verilator runs.

## Reset and port outcomes

Each row is what the specification states for one reset and one port, and the check that tests it. The first cycle is the first rising edge of the port's clock after the domain's reset synchronizer has released. The ADC checks are `adc_a_stop_alone`, `adc_a_unlock_alone` and `adc_b_stop_alone`, and the dp checks `dp_host_reset_alone` and `dp_unlock_alone`. Each runs in Verilator and, with the prefix `four_state/`, in Icarus.

| Reset | Port | Expected outcome | Source | Check |
|---|---|---|---|---|
| adc_a clock stop, adc_a PLL unlock, adc_b clock stop | ADC lanes of that converter | no valid sample leaves the domain while it is in reset | Clocks and crossings, Resets | ADC checks |
| | same, first adc cycle | the aligner word is invalid in the first three adc cycles, and no FIFO write is made in the first two | Clocks and crossings, Reset release in traffic; rx_front_end, Resets | ADC checks |
| | ADC lanes of the other converter | samples continue (at least 90 % of 28 per µs over the outage) and the other domains are not reset | Clocks and crossings, Single-domain resets | ADC checks |
| | SPI while down | reads are served, and a write to RX_CONTROL_B during the adc_b stop is taken | Registers, Requests that meet | ADC checks |
| | SPI, first dp cycle | a write to RX_CONTROL and its read-back are taken, the value reaches the domain, and STATUS shows its current bit within 40 µs | Registers, Front end and transmit control | ADC checks |
| | quasi-static crossing | 1.5 µs after the release, before the first-cycle write lands, the domain holds the 1 written before or during the reset. Counting the send that follows the dp reset, the writes so far leave the send toggle even at the adc_a stop and the dac stop, where only the reload can deliver the value, and odd at the adc_a unlock | Clocks and crossings, Quasi-static registers | ADC checks |
| | STATUS, counters, interrupts | lock and current bits low while down, adc_loss counter up by one for a stop and unchanged for an unlock, with the active bit high, pll_unlock latched | Registers, Status and Counters | ADC checks |
| dac clock stop | DAC lanes while down | idle, ODDRX2F cells in reset drive zero | Clocks and crossings, Resets | `dac_stop_alone` |
| | DAC lanes, first dac cycles | the idle word with a good frame for the first 48 dac cycles (12 FIFO entries at one read per four cycles) | Clocks and crossings, Reset release in traffic | `dac_release_idle` |
| | DAC lanes, later | samples again once both FIFOs have refilled and a symbol of the shared counter starts | transmit_chain, Resets | `dac_release_restart` |
| | coded-bit bus, first dp cycle | cb_ready low, so a byte offered there is not transferred | Clocks and crossings, Reset release in traffic; transmit_chain, Resets | `dac_stop_alone` |
| | SPI | as for the converters, with DAC_CONTROL and the current_dac bit | Registers, Requests that meet | `dac_stop_alone` |
| dp by host_reset_n, dp by datapath PLL unlock (reference stopped) | every domain | every converter domain held in reset, each domain reset exactly once | Clocks and resets, Resets | dp checks |
| | soft-symbol, coded-bit bus, host_irq | ss_valid, cb_ready and host_irq low throughout the reset | Clocks and crossings, Resets | dp checks |
| | SPI while down | a write whose frame the reset cuts, with its request edge inside the reset, is dropped and never taken after the release, and a read during the host reset returns zero | Clocks and crossings, Resets; host_interface, Request crossing | dp checks |
| | SPI, first dp cycle | a write (host reset) or a read (unlock) started in the first dp cycle is taken, because its request edge comes more than 33 cycles after the release | host_interface, Request crossing | dp checks |
| | soft-symbol bus, first dp cycle | ss_valid low with ss_ready high, so no word is transferred | Clocks and crossings, Reset release in traffic | dp checks |
| | coded-bit bus, first dp cycle | cb_ready low, a byte offered there is not transferred | Clocks and crossings, Reset release in traffic | dp checks |
| | ADC lanes, first adc cycle | the aligner word of both converters is invalid | rx_front_end, Resets | dp checks |
| | registers | RX_CONTROL_A and COUNTER[28] read zero, ORDER_REQUEST 0x22, SCRATCH zero or the value of the first-cycle write | Registers | dp checks |
| | DAC lanes | idle during the reset | Clocks and crossings, Resets | dp checks |
| spi (chip select high) | SPI | a write cut before its request edge (after 1, 16, 30 or 47 rising edges) makes no request, a read cut after its request edge (20 or 40 edges) leaves the next frame intact, and the first SCLK edge after chip select falls takes the first bit at the minimum t_CSS and t_CSW of 25 ns | host_interface, SPI frame and Request crossing; Clocks and crossings, Single-domain resets | `spi_reset_alone` |

A converter reset leaves the soft-symbol and coded-bit buses running. That they lose or repeat no transfer (Interface, Requests that meet) is not checked here, because the receive stream of a rejoining polarization can only be judged against the model chain of `tb/top`.

## Error cases

| Case | Stimulus | Expected outcome | Source | Check |
|---|---|---|---|---|
| soft-symbol holds at the limit | ss_ready low for 600 cycles twelve times, 1,440 cycles high between | no word lost, payload_overflow unchanged, payload_stall up by at least 500 a hold, and every word at the pins equal to the run without holds | payload_bus, FIFO depth and ready hold | `ss_holds_within_limit`, `ss_holds_words_match` |
| words after a ready fall | the holds above | at most three words after the edge at which the sink drives ss_ready low | payload_bus, Bus protocol | `ss_words_after_ready_fall` |
| hold over the limit | ss_ready low for 3,000 cycles | payload_overflow counts the dropped words, and the words that follow are the reference's in order, with gaps only at a first word, the gaps summing to the count, and the streams in A, B turn | payload_bus, Bus protocol and FIFO depth and ready hold | `ss_hold_over_limit_counted`, `ss_over_limit_resync` |
| coded bits at the bus limit | a byte offered at every edge the protocol allows | bytes taken within 300 of 50 × order per polarization and symbol period over 200 µs, coded_stall equal to the dp cycles with cb_ready low within 16, and cb_ready falling at least once | Interface, Coded-bit bus; Registers, Counters | `coded_bits_bus_limit` |
| coded-bit pauses | 60 % of the allowed edges left empty | as above, without the fall | as above | `coded_bits_pauses` |
| pause of the companion | no byte for three symbol periods | more than 100 bytes taken in the two symbol periods after it | transmit_chain, Design | `coded_bits_resume_after_pause` |
| framing error | one byte with cb_first offered while the source pauses, after cb_ready was high at two edges, so that it falls inside a pair or leaves the next pair short | a framing error counted where the host can read it, and bytes taken again within two symbol periods | Interface, Coded-bit bus and Requests that meet | `coded_bits_framing_counted` |
| DAC FIFO underflow | DAC clock at 170 MHz for 120 µs, then back to 112 MHz | tx_underflow_a and _b above zero over SPI, equal once the underflows stop, and no further underflow in the 100 µs after three symbol periods at 112 MHz | Registers, Counters; transmit_chain, Memories and FIFOs | `dac_underflow_counted` |

The transmit chain cases use the orders of ORDER_IN_FORCE and fail while the chain is not in `xpic_modem_top`, each with the prefix "transmit chain not in xpic_modem_top". The framing case counts the framing_error pulses of the chain through a probe, which `run.py` builds (define `TRANSMIT_PROBES`) only when the top level instantiates `transmit_chain`. The registers chapter assigns no counter to framing errors, so the case fails until one is assigned and its number is set in `FRAMING_COUNTER` of the testbench.

## Running

```
python3 tb/top_resets/run.py --build build/top_resets --quick
```

`--quick` and the full set are the same. `tb/run_tests.py` runs the folder in the top group as `top/resets`, with the runner's quick time-out of 480 s.

## Results

`python3 tb/top_resets/run.py --build build/top_resets --quick` on 21 December 2026, on the worktree with `transmit_chain` in `xpic_modem_top`, passed every check but `coded_bits_framing_counted`. That check is a known miss in `tb/run_tests.py`, and `tb/run_tests.py --group units --quick --filter top_resets` ends on `29 passed, 0 failed, 1 skipped`. The figures of the run:

| Check | Result |
|---|---|
| ss_holds_within_limit, ss_holds_words_match | 13,560 words over the twelve holds, payload_stall +7,196, no overflow, the first 15,597 words equal to the run without holds |
| ss_words_after_ready_fall | at most 1 word after a fall of ss_ready |
| ss_hold_over_limit_counted, ss_over_limit_resync | 176 words dropped and counted, then 3,941 words in the reference's order over 11 symbols in A, B turn, the 176 skipped at one first word |
| coded_bits_bus_limit | 1,975 bytes in 200 µs against 1,944, coded_stall +12,223 for 12,223 cycles with cb_ready low, 200 falls |
| coded_bits_pauses | 1,927 bytes against 1,944, coded_stall +9,178 for 9,173 cycles |
| coded_bits_resume_after_pause | 1,068 bytes in the two symbol periods after the pause |
| coded_bits_framing_counted | fails, 2 framing_error pulses and no counter that holds them |
| dac_underflow_counted | 1,096 and 1,117 underflows read (A, then B) after 120 µs at 170 MHz, both 1,132 once they stop, none in the 100 µs after the return |
| dac_release_idle, dac_release_restart | 44 idle words in the first 48 dac cycles, then 6,825 of 6,956 words carry samples three symbol periods after the release |
| ADC checks, dac_stop_alone | each domain down 13.7 to 16.2 µs, STATUS lock and current bits low while down and back within 40 µs, the domain value right 1.5 µs after the release |
| dp checks, spi_reset_alone | as in the outcome table, in Verilator and in Icarus |
| no_unknown_outputs | no unknown control output in either simulator |

The runner's job took 110 s, the Verilator chain (build, then 1.2 ms and 2.3 ms of simulated time) beside the Icarus run (0.28 ms). Before the transmit chain was in the top level, the transmit cases failed with their prefix (no byte taken, counters at zero, no DAC sample), and the other checks passed.

## Planted faults

Each check was seen to fail on a fault planted in a copy of the RTL, with no change to the testbench for the fault. Some faults were run on earlier states of the testbench, and the checks they show failing have not changed since. The faults of the reload, the dp reset, the lock, the request toggle, the response register, IDENTITY and the aligner were run in Icarus alone, the others with `run.py` on the copy.

| Fault | Checks that failed |
|---|---|
| host_spi requests a write at rising edge 47 instead of 48 | `spi_reset_alone` (SCRATCH written by a write cut at edge 47), and every case that writes a register |
| qs_reg_cdc raises no reload request after a destination reset | `adc_a_stop_alone`, `dac_stop_alone` (the domain does not hold 1 from the reload), the even-toggle cases. With writes made while the domain is down the in-flight send delivers the value, which is why those two cases write only before the reset |
| converter_clock ignores dp_rst_n | `dp_host_reset_alone`, `dp_unlock_alone` (converter resets high during the dp reset, no domain reset) |
| the start sequencer ignores the PLL lock | `adc_a_unlock_alone` (the domain never leaves reset, because it never enters it) |
| payload_bus FIFOs of 512 words | `ss_holds_within_limit` (2 words dropped), `ss_holds_words_match`, `ss_over_limit_resync` |
| payload_bus takes ss_ready three cycles later | `ss_words_after_ready_fall` (4 words after a fall) |
| payload_bus never raises overflow_event | `ss_hold_over_limit_counted`, `ss_over_limit_resync` (176 words skipped, none counted) |
| the host response register resets to unknown | `four_state/no_unknown_outputs` (MISO unknown), `dp_host_reset_alone` (a read during the reset returns x) |
| IDENTITY reads 0x58504944 | `start_up` and every case that reads IDENTITY |
| the lane aligner resets its word valid | the three ADC cases and both dp cases (a valid word in the first adc cycles) |
| idle DAC lanes send 0x1111 (top level before the transmit chain) | `dac_release_idle` (46 of 46 words not idle) |
| the dp side of host_interface keeps its copy of the request toggle until it is armed | `dp_unlock_alone` (SCRATCH 5eed0000, the write cut by the reset taken after the release) |
| counter 11 tied to zero | `coded_bits_bus_limit`, `coded_bits_pauses` (coded_stall +0 for 12,223 low cycles) |
| cb_ready ignores the FIFO fill | `coded_bits_bus_limit` (11,012 bytes against 1,944, no fall), `coded_bits_pauses`, `coded_bits_resume_after_pause` |
| cb_ready ignores dac_running | `dac_stop_alone` (cb_ready high in 956 dp cycles of the dac reset and in the first cycle after it) |
| counter 9 tied to zero | `dac_underflow_counted` (A 0, B 1,132) |
| the DAC side waits for 17 entries, so it never reads | `dac_release_restart` (0 of 6,957 words carry samples), `dac_underflow_counted` and the coded-bit cases |
| no transmit chain (the top level before its integration) | `coded_bits_resume_after_pause`, `coded_bits_framing_counted`, `dac_underflow_counted`, `dac_release_restart` |

`coded_bits_framing_counted` fails on the design as it stands.

## Not covered

The transmit words are not compared with the model here, which `tb/top` does, so the first sample after a dac release is not shown to start a symbol of the shared counter, and the counter is not shown to hold through the reset. A converter reset is not checked for lost or repeated soft-symbol words, and no case changes the QAM order or blanks a polarization while the coded-bit bus is at its limit. The underflow case runs the DAC clock 50 % fast, beyond its tolerance, because the chain cannot underflow at 112 MHz. The monitor capture of the upgrade image is not part of this testbench.
