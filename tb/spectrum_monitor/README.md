# spectrum_monitor unit testbench

The testbench drives `spectrum_monitor` through its ports and compares every reading with `model/xpic/spectrum_monitor.py` bit for bit. The datapath clock runs at 70 MHz, ADC A at 112 MHz + 40 ppm and ADC B at 112 MHz − 60 ppm, each with its own phase. The host port is driven as host_interface drives it, one request every five cycles with mon_rdata sampled four cycles after the request. Every signal is driven and sampled on falling edges, because a process resumed at a rising edge races the device in Verilator.

## Stimulus

Each ADC plays its own file of 2^19 words, made of segments of 300 to 2,500 words: noise from −60 to −10 dBFS, one tone from −50 to 0 dBFS with a little noise, a strong and a weak tone, silence, random full-scale extremes and full-scale square waves. Every capture therefore holds a mix. adc_word_ok is low while the ADC domain is in reset and for six words after it, as rx_front_end gives it, and for single words that a scenario takes out of a capture.

`run.py` writes a command file (register writes and reads, waits, waits for a number of swaps, ADC and dp resets, a word without ok) and the testbench logs every access, interrupt, reset and capture write with its dp cycle and time.

## Captures and the expected readings

The testbench sees each capture at the write port of its EBR (`busy` and `write_address` of `capture_a` and `capture_b`) and reads each written word back from the EBR one cycle later. `probes.py` checks that these names exist in the RTL and fails the build when they do not. A capture is complete when addresses 0 to 1,023 are written on consecutive ADC cycles, and its words must be those on the port in the same cycles. A complete capture whose words are all ok is a candidate.

Which candidates a block holds is not visible at the ports, so it is found from the readings. The readings of a polarization (513 averages and 513 peaks) must equal the model's average, (sum + 2^(m − 1)) >> m, and peak of a run of 2^m consecutive candidates, and exactly one run may match. Readings that are all zero mean that the polarization took fewer than 2^m spectra. The scenarios then check where each run starts.

- Every block starts at the first capture written after the swap or the write setting enable that started it, whether the swap waited or not. The swap that started a block is the one before the swap that MONITOR_STATUS counts when the block is read.
- A block that lost a capture to a word without ok reads zero for that polarization.
- A polarization whose ADC domain was reset reads zero while it is down and is back within three blocks, with no capture written before the end of its reset.

Every held read-out also checks MONITOR_STATUS against the interrupts counted by the testbench (front bit and swap count, either value accepted within two cycles of a swap), the full bits against the readings, front_average against the m of the block and the unused bits at zero.

## Checks

| Check | Scenario |
|---|---|
| captures | every capture write against the port words and ok flags, and at least one complete capture of each polarization |
| irq_pulse | monitor_irq is never high in two consecutive cycles |
| dp_reset_first_access | MONITOR_STATUS, _CONTROL, _RANGE and data reads in the first cycle after the dp reset, at start and in traffic |
| register_fields | unused bits of MONITOR_CONTROL and MONITOR_RANGE, average codes 11 to 15 read back as written, 0x0203 and 0x02FF read zero, MONITOR_STATUS ignores writes |
| average_of_one | blocks with m = 0, and data reads before the first swap |
| average_and_peak | blocks with m = 2, and m changed from 2 to 1 while a block runs (the running block keeps 2) |
| first_spectrum_after_swap | m = 0, hold 0 and two swaps with no host access between them: the spectrum after each swap is made from a capture written after it, and the swap that started each block did not wait |
| words_after_swap | the chapter's statement that every spectrum is made from words taken after the last swap, on three blocks of m = 2 and 1 whose swap did not wait |
| hold_defers_swap | hold for three turns: no interrupt, waiting set, swap in the first cycles after hold is cleared, no spectrum taken meanwhile |
| enable_cleared_with_swap_waiting | clearing enable while a swap waits abandons the swap |
| range_reads | 12 range settings on a held block (first and last on both sides of bin 200, 0 and 512, above 512, first above last) against the same block at the reset range |
| word_without_ok | one word without ok in a capture of A with m = 2 |
| adc_b_reset_in_traffic | ADC B domain reset for two blocks with m = 1, A carries on |
| enable_cleared_mid_block | enable cleared halfway through a block of four, front buffer unchanged while disabled, no interrupt, new block after enable |
| dp_reset_in_traffic | dp reset with the monitor running, MONITOR_RANGE written in the first cycles after it, first block after the reset from captures made after the reload |
| adc_a_reset_in_traffic | as for B (full only) |
| swap_count_wrap | 270 swaps, MONITOR_STATUS against the interrupts counted (full only) |
| average_code_above_10 | a block with average code 11 holds 1,024 spectra of each polarization and front_average reads 10 (full only) |

## Running

```
python3 tb/spectrum_monitor/run.py --build build/spectrum_monitor --quick
python3 tb/spectrum_monitor/run.py --build build/spectrum_monitor
```

The quick variant is the CI one (about 25 s). The full variant adds the ADC A reset, the swap-count wrap and a block of average code 11 (about 2 minutes). `--plant DIRECTORY` tests a copy of rtl/spectrum_monitor instead of the committed one.

## Not covered

Average codes 12 to 15 are checked as register values only, because a block of 1,024 spectra takes about 9 million cycles, and only code 11 is run (full variant). The testbench runs in Verilator only, so there is no four-state run of the unit. The ADC clocks keep running through an ADC reset, while on the device a lost clock is the usual cause of the reset.
