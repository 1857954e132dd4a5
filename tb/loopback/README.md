# Loopback testbench

The testbench runs one `xpic_modem_top` whose DAC lanes reach its own two ADCs through the channel of the two-end testbench (`tb/two_end/channel.cpp`), so the image is its own far end. A host polls the registers over SPI, a companion device offers coded bytes at the cb pins, and every soft symbol at the ss pins is compared with the bytes that the transmit chain sent. The cases stop one ADC clock in traffic and raise the order while the transmit frequency loop steps.

An image cannot blank a polarization for itself, because the request to blank B travels in the frame of transmit polarization B, and a receiver decodes no frame of its own lost polarization (channel_estimator chapter). The blanking cases therefore run `link_tb`, two images joined by the same channel in each direction (`modem_side.sv`). The near end loses ADC B, the far end blanks B on its request, and the far end's companion follows or ignores the blanking. The checks then compare the near end's soft symbols with what the far end's companion offered and its transmit chain sent.

## Start and host

The host pulses host_reset_n for 2 µs, waits for IDENTITY and writes INTERRUPT_ENABLE with 0x3FF, ORDER_REQUEST when the case asks for an order other than 4-QAM, DAC_CONTROL with 1 and TX_CONTROL with 1. The channel opens 10 µs later, because the DAC lanes pause once while the dac domain starts, and a gap in the channel's history would make the ADCs read ahead of the newest word. From then on the host reads STATUS, ORDER_IN_FORCE, ORDER_SCHEDULE, TX_FREQ_DIFFERENCE, TX_FREQ_SHIFT_A and TX_FREQ_SHIFT_B in turn, one read about every 3 µs at 20 MHz SCLK, and waits 5 µs between rounds. The scenario waits on these reads, so a time "after mode_2x2" is taken from the first poll that shows STATUS bit 8.

| Clock | Nominal | Offset | link_tb near end | Drift |
|---|---|---|---|---|
| Reference | 25 MHz | +10 ppm | +10 ppm, far −8 ppm | 0.1 ppm/µs, ±2 ppm |
| DAC | 112 MHz | +20 ppm | +20 ppm, far −15 ppm | 0.2 ppm/µs, ±3 ppm |
| ADC A bit clock | 448 MHz | +14 ppm | −10 ppm, far +14 ppm | 0.2 ppm/µs, ±3 ppm |
| ADC B bit clock | 448 MHz | +27 ppm | −20 ppm, far +27 ppm | 0.2 ppm/µs, ±3 ppm, opposite to A |

The offset column is the loopback image's. In `link_tb` each ADC hears the other end's DAC, and both hosts start together and poll STATUS, ORDER_IN_FORCE and ORDER_SCHEDULE.

## Companion device

`companion.sv` offers pseudo-random bytes, one only in a cycle after it sampled cb_ready high, so every offered byte is taken. It sizes each pair when it offers the pair's first byte, from the last ORDER_IN_FORCE that the host read: 50 × tx_a bytes for A and 50 × tx_b for B, and no block for a polarization whose tx_blank bit (16 for A, 17 for B) is set. cb_first goes on the first byte of the pair, which is a B byte while A is blanked. It starts no pair while ORDER_SCHEDULE shows a pending switch (bit 16) whose orders ORDER_IN_FORCE does not show yet, nor while next_blank_a or next_blank_b of ORDER_SCHEDULE (bits 17 and 18) differs from the tx_blank bit of its polarization. A case can set it to ignore the blanking, and it then offers an A and a B block in every pair whatever the registers show.

## Channel

One flat path joins each receiver to each transmitter, with the co-polar gain 1 and the cross-polar gain at the case's coupling, at phases of 0.7 and −1.9 rad. The hop is 5 µs. Each case sets the transmit and receive oscillator offsets, the noise (none in every case here) and a phase walk. A walk of w radians a DAC word is a random walk at 28 Msps with Gaussian steps of 2w rms, on each of the four oscillators, 75 ms long. Everything else is the channel of `tb/two_end/README.md` (band-limited interpolation at each ADC instant, the same scale and 16-bit ADC words).

## What was sent and received

`tx_probe.sv` of the two-end testbench logs every symbol start with its count, filler bit, orders, blanking and shift words, and `byte_probe.sv` logs every byte that the symbol assembly reads from each polarization's FIFO. A data symbol reads 50 × order bytes of every polarization that is not blanked, in order, so the two logs give the bits of every transmitted symbol. The companion logs each byte it offers with its first flag and the polarization of its block.

The soft-symbol sink takes every word. A stream symbol's LLR signs are compared with the transmitted symbols of its polarization and order started up to 4 ms before it, and the closest one is taken as its symbol when at least 80 % of its nonzero LLRs agree with it. A symbol is right when every LLR of its label bits has the sign of the sent bit and none is zero. The blanking cases compare stream A in the same way with the blocks that the companion offered for either polarization.

## Cases

| Case | Channel | Scenario | Quick |
|---|---|---|---|
| survivor_early_loss_b | 4-QAM, coupling −20 dB, transmitters on one frequency, receive offsets +1.2 and −0.8 kHz | ADC B stopped 1.25 ms after mode_2x2, 1.5 ms observed | yes |
| survivor_early_loss_a | as above | ADC A stopped the same way | yes |
| survivor_filler | as above without coupling | ADC A stopped 6.95 ms after mode_2x2, about 6 ms after the soft symbols are right, 1.5 ms observed | yes |
| blanking_companion | as survivor_early_loss_b, in both directions of `link_tb` | the near end's ADC B stopped 6 ms after both ends show mode_2x2, 4.5 ms observed, the far end's COUNTER 10 read 2.5 and 3.5 ms after the stop | no |
| blanking_ignored | as above | the same with a far companion that ignores the blanking | no |
| loop_step | 4-QAM to 256-QAM, coupling −21 dB, transmitters at +7.25 and −7.25 kHz, no receive offset, walk 10⁻⁴ rad a DAC word (seed 1) | ORDER_REQUEST 0x88, the run ends 2 ms after ORDER_IN_FORCE shows 0x8888 or 30 ms after mode_2x2 | no |
| loop_step_seed2, loop_step_seed3 | as loop_step with other phase walks | as above | no |
| loop_step_17k | as loop_step with the transmitters at ±8.5 kHz | as above | no |

Whether a loop step spoils the receiver's estimates depends on the measurements that the loop happens to make, so the 14.5 kHz case runs with three phase walks.

## Checks

| Check | Rule |
|---|---|
| loopback_running | the run finished, the ADCs never read ahead of the newest DAC word and no ADC word clipped, at most two DAC frame errors and no unknown lane or soft-symbol bit, soft symbols came in A and B pairs of 400 words, and every byte read from the FIFOs belongs to a data symbol |
| survivor_early_loss | every survivor symbol in the 1 ms from the first single-polarization pair is right, the first such pair being the first after the stop whose lost stream is erased or not right |
| record_spacing | the pair before the first single-polarization pair has both streams right, not erased and from one sent symbol; every lost-stream symbol in the next 1 ms has the erased bit and zero LLRs; the survivor's symbols from five pairs before the loss to the end of that 1 ms follow the sent data symbols of their polarization with none skipped, repeated or unrecognized |
| survivor_filler | in the 1 ms from the first single-polarization pair every survivor symbol is right and the survivor's symbols follow the sent data symbols with none missing or repeated |
| blanking_follows | the run goes on at least 0.6 ms after the counting window; from 2.5 ms after the stop for 1 ms the far transmitter blanks B and its ORDER_IN_FORCE shows tx_blank_b at every poll; every A block offered then reaches the near stream A right, and after the stop stream A carries no B block, no A block twice and no symbol that matches no offered block |
| blanking_ignored | as blanking_follows without the register, and COUNTER 10 rises between its two reads by the number of B bytes offered between them, within the B bytes offered within 5 µs of either read |
| loop_4qam | 20 pairs in a row are right before the first transmit shift, and every 4-QAM pair from the first of them on is right |
| loop_switch | ORDER_IN_FORCE reads 0x8888 within the limit and pairs arrive at 256-QAM |
| loop_256_confidence | no 256-QAM symbol has an LLR of the wrong sign or an LLR of zero on any label bit, and their mean \|LLR\| is at least the fraction below of the 4-QAM symbols' mean |

The LLR of label bit k is eq_scale × D<sub>k</sub> rounded and saturated to ±3, with eq_scale = 4ag/N<sub>0</sub> and g = 1/8 (soft_demapper and decision_pass chapters). At 27 dB SINR that gives ideal 4-QAM points 3 on every bit and ideal 256-QAM points a mean of 2.06, a fraction of 0.6875, which the check asks for. A noise-free link is above 29.3 dB, where every 256-QAM bit gives 3.

## Planted faults

After each case `planted.py` runs every check again on a copy of the logs with one fault written into them and reports planted/<check>, which passes when the check fails. A check that already fails on the run's own logs shows nothing that way, so its planted result is reported as failed with that reason.

| Check | Planted fault |
|---|---|
| loopback_running | three ADC reads ahead of the newest DAC word |
| survivor_early_loss | one LLR of the sixth survivor symbol after the loss negated |
| record_spacing | the erased bit of the first lost-stream symbol cleared |
| survivor_filler | the eleventh soft-symbol pair after the loss removed |
| blanking_follows | an A block offered in the counting window logged as a B block |
| blanking_ignored | COUNTER 10 unchanged over the window |
| loop_4qam | one LLR of a 4-QAM symbol ten symbols after the first shift negated |
| loop_switch | ORDER_IN_FORCE never reaching 0x8888 |
| loop_256_confidence | label bits 4 to 7 of one 256-QAM symbol zero |

## Running

```
python3 tb/loopback/run.py --quick --jobs 3
make loopback
python3 tb/loopback/run.py --replay --build build/loopback
```

`--case` picks cases, `--jobs` sets how many simulations run side by side from the one Verilator image, and `--replay` evaluates the logs already in the build folder. Each case writes its logs to its own folder of the build folder, and the run ends with `report.json` and `report.txt` there.

## Not covered

The channel is flat and noise-free, so the cases say nothing about MER. The coupling, offsets and walk are fixed for a run. The hop is short, so the loss window is the link chapter's with p near zero. The companion's registers come from polls, so a switch that lands between two polls leaves a pause of up to one poll round (about 23 µs). The soft-symbol bus is never stalled, and no case restarts a stopped clock.
