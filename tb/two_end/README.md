# Two-end link testbench

The testbench joins two instances of `xpic_modem_top`, the near end and the far end, through a channel in each direction. Each end has its own clocks, host and companion device. The DAC pins of one end are decoded into words, passed through the channel and sampled at the other end's ADC pins at the instants of its own ADC clocks. Both ends start from cold with no preamble and bring the link up as the link chapter describes, and the checks read the registers, the soft-symbol words at the ss pins, the coded bytes at the cb pins and a few probes inside the tops.

The channel is written in C++ (`channel.cpp`) and called through DPI from Verilator. Its parameters are drawn by `channel_params.py` with the functions of the model's channel, so the two channels of a run are those of `model/xpic/channel.py`, `if_channel.py` and `phase_noise.py` for the seed given.

## Ends

| Clock | Nominal | Near end | Far end | Drift |
|---|---|---|---|---|
| Reference, gives `dp` through its PLL | 25 MHz | +30 ppm | −25 ppm | 0.25 ppm/µs, ±5 ppm |
| DAC clock | 112 MHz | +45 ppm | −55 ppm | 0.5 ppm/µs, ±10 ppm |
| ADC A bit clock (four bits a word) | 448 MHz | −62 ppm | +57 ppm | 0.5 ppm/µs, ±10 ppm |
| ADC B bit clock | 448 MHz | −48 ppm | +38 ppm | 0.5 ppm/µs, ±10 ppm, opposite to A |

The mean offsets of each ADC and of the far DAC that it samples differ by 12 ppm at most (far A against near DAC), because the budgets chapter asks for about 20 ppm between them. Each drift is a triangle between its limits.

The host of each end pulses host_reset_n for 2 µs, waits for IDENTITY and writes RX_CONTROL_A and _B with 0, ORDER_REQUEST with 0xAA (1024-QAM on both polarizations), DAC_CONTROL with 1 and TX_CONTROL with 1. The far end starts 37 µs after the near end. From then on each host reads STATUS, ORDER_IN_FORCE, ORDER_SCHEDULE, TX_FREQ_DIFFERENCE, TX_FREQ_SHIFT_A and TX_FREQ_SHIFT_B every 50 µs, and the scenario waits on these values. SCLK runs at 20 MHz.

The companion device (`coded_source.sv`) offers pseudo-random bytes from a xorshift generator seeded per end. It offers a byte only in a cycle after one in which it sampled cb_ready high, so every offered byte is taken, and it marks cb_first on the first byte of every pair of blocks. The length of a pair depends on the orders and blanking that the intake steers it at, which a real companion works out from ORDER_SCHEDULE. The testbench reads them instead from the intake's steering registers once the pair's first byte has arrived, by hierarchical reference (`tx_hooks.svh`), and the source places the next cb_first by them. The soft-symbol sink takes every word, without stalls.

## Channel

Each direction runs from the DAC of one end to the two ADCs of the other and carries the four oscillators of that path: the two transmit oscillators of the sending end and the two receive oscillators of the receiving end.

1. Each DAC word pair is taken at the frame boundary of the lanes with its time. The word of polarization t is mixed down by exp(−jπn/2), n counting the words, and a 31-tap Kaiser half-band low-pass (β = 8, gain 2) gives the complex baseband. Its images lie more than 80 dB down.
2. The transmit oscillator of t multiplies the baseband by its phase noise and its frequency offset, both at the word's time.
3. The 2×2 channel adds, for every receiver r and transmitter t, the four paths of `MULTIPATH_DELAYS` (0, 3.7, 17.2 and 38.5 samples at 28 Msps) with the tap gains that `path_gains` recovers from `channel_response` at 20 dB cross-polar discrimination. Each fractional delay is the 16-tap Kaiser-windowed sinc of `if_channel.resampler_kernel` (β = 12), and every path is delayed by 8 more words to keep the filter causal.
4. An ADC samples at the time of its word less the propagation of a 20 km hop (66.71 µs). The received baseband is interpolated between the DAC words with the same 16-tap kernel, tabulated in 1,024 fractions and interpolated linearly between them, at the fractional word index of that time. The DAC clock's offset and drift therefore appear as they would on the air.
5. The receive oscillator of r removes its phase noise and frequency offset at the ADC's time, and the signal is mixed back to the IF of the far DAC's word grid, exp(+jπ(x − 23)/2) at fractional word x, the 23 words being the delay of the low-pass and of the causal shift.
6. The word is 0.25 times the real part in units of the model's unitary baseband plus white noise at 38 dB SNR in the sense of `if_channel` (rms 0.25 × 10^−38/20), rounded to 16 bits and clipped at full scale.

A DAC word is taken to the model's unit scale by 128 / (32,768 √512), because the transmit chain's complex sample is 2^8 times the unnormalized inverse DFT in s16.15. Before the far DAC's first word and after the last one the ADC hears the noise alone.

| Parameter | Near to far | Far to near |
|---|---|---|
| Transmit offsets, link case (A, B) | +10 kHz, −10 kHz | −9 kHz, +11 kHz |
| Transmit offsets, worst_offsets case | +46 kHz, −46 kHz | −40 kHz, +52 kHz |
| Transmit offsets, equal_offsets case | +10 kHz, +10 kHz | −9 kHz, −9 kHz |
| Receive offsets (A, B) | −21 kHz, +33 kHz | +18 kHz, −27 kHz |
| Phase noise | all four oscillators, the assumed outdoor-unit mask | the same, other sequences |
| SNR, discrimination | 38 dB, 20 dB | 38 dB, 20 dB |

The phase noise of each oscillator is one circular sequence of 2^20 samples at 28 Msps (37.4 ms) from `phase_noise`, interpolated linearly as `if_channel.oscillator_phase` does and repeated over longer runs. The seeds of the two directions differ.

Left out of the channel: the DAC's output response and any analog filter, clock jitter beyond the ppm offset and drift, converter nonlinearity and gain control, fading and any change of the paths during a run, and the PLL lock time, because the PLL cell model locks after 64 input cycles. The ADC and DAC clocks are free-running offsets with drift, not outputs of the far end's timing.

## Cases

`run.py --quick` runs the quick case, and `run.py` (or `make two-end`) runs the link case and the worst_offsets case side by side from one Verilator image. Each case writes its logs under its own folder of the build folder (`quick`, `full` and `worst_offsets`), and the run ends with `report.json` and `report.txt` there. The results of the quick case carry the check's name alone, those of the link case are named link/<check> and those of the other cases <case>/<check>.

| Case | Transmit offsets | Scenario |
|---|---|---|
| quick | link case | 3 ms from the host reset of the near end, with the pass outputs captured throughout |
| full | 20 kHz between the polarizations of each end | start-up until both ends send and receive 1024-QAM on both polarizations (limit 40 ms), the pass outputs captured for 3 ms, ORDER_REQUEST of the near end's A set to 6, and back to 10 3 ms after that change is in force at both ends, then 200 µs after the return is in force ADC B of the far end stopped for 3 ms, and the wait until the far end carries B's data in 2×2 again (limit 40 ms) plus 4 ms |
| worst_offsets | 92 kHz between the polarizations of each end | start-up only, limit 20 ms |
| equal_offsets | none, each end's transmitters on one frequency | start-up (limit 30 ms) and the 3 ms MER window, run only with `--case equal_offsets` |

The estimator's fine measurement of the transmit difference covers ±24.3 kHz, and the coarse search that the link chapter relies on beyond that is not built (channel_estimator chapter). The link case therefore keeps each end's difference at 20 kHz, and the worst_offsets case shows what the 92 kHz of the link chapter does.

## What each end sent

The checks compare what one end received with what the other end sent, which is rebuilt from three logs of the sending end.

* `tx_probe.sv` writes every symbol start: count, filler bit, the orders and blanking of `tx_service` taken with the start, the shift words, the number of complete pairs waiting in the intake at the start, whether the start discarded the head pair, and the blanking that `tx_symbol` sent the symbol with.
* `pair_probe.sv` writes the steering tags (orders and blanking) of every pair of blocks, as the intake takes them with the pair's first byte.
* The companion device writes every byte it offers, with its cb_first flag.

A symbol start with a complete pair waiting takes the head pair unless both polarizations are blanked in force, as `pair_fate` of the model gives it. Each block of the pair is sent where its polarization is not blanked in force and read and not sent where it is, and a polarization that has no block in the pair is sent with its data bins at zero. The blanking a symbol is sent with can therefore differ from the blanking in force, and the rebuild keeps both. The blanking in force places the start and the release of a blanking, while the blanking sent decides which polarizations carry data. A head pair with a block to send at another order than the one in force is discarded, and the symbol is a filler. Discarded pairs and blocks read and not sent are counted apart. The rebuild advances its queue of pairs as the intake logged it and lists every start that departs from the rule, so the symbols after such a start are still rebuilt. The rebuilt blanking of every symbol must equal the blanking that `tx_symbol` logged. The labels come from the pair's bytes with `bytes_to_labels`, and those of a filler symbol from the model's PRBS, which advances on filler symbols only.

A record of the receiving end (`record_probe.sv`, at rec_first) belongs to the latest symbol start of the other end with the record's pilot-cycle position that came before it. The latency of about 8 symbols is well below the 42 symbols at which this would be ambiguous. The soft-symbol words at the ss pins are cut into stream symbols at ss_first and given to the non-filler records in order. Pass outputs (`pass_probe.sv`) are captured in whole records while the scenario asks for them.

## Checks

| Check | Rule |
|---|---|
| channel_running | both directions carried DAC words, no ADC read needed a word that had not arrived, fewer than 1 in 10^4 ADC words clipped |
| transmit_evm | the near end's DAC words of 16.00 to 16.25 ms, taken back to 28 Msps with the shift word removed and compared with the points that the rebuilt transmit side sent on the data bins of each symbol, show an EVM of −50 dB or better on both polarizations, the transmit chapter's allocation (link case) |
| transmit_words | each end started symbols, more than half its DAC words are not zero, no unknown lane bit, at most two frame errors (the DAC's start), no DAC FIFO underflow (COUNTER 9 and 10), no framing error at the intake and no pair whose length the source did not learn |
| link_lock | each end shows both receivers locked and 2×2 mode (STATUS bits 6 to 8) |
| tx_loop_moves | the first fine shifts of each end's transmitters shrink the difference between them (quick case) |
| tx_loop_settles | the difference left between each end's transmitters, (f_A + 1.669 Hz × shift_A) − (f_B + 1.669 Hz × shift_B), ends within 1 kHz, and no poll shows an order above 4-QAM in force at that end while it is outside |
| link_up_1024 | both ends send and receive 1024-QAM on both polarizations within the start-up limit |
| records_follow_transmit | every record belongs to a transmitted symbol, the filler flag of every 2×2 record matches it, the transmitted counts have no gap, what was sent could be rebuilt, and no symbol start of the other end departs from the take rule |
| coded_bits | the sign of every LLR of the non-erased stream symbols in the window is compared with the coded bytes that the other end took for that symbol. Every header order equals the sent order, and the LLRs of the wrong sign stay below 10^−2 of the bits at every order (LLRs of zero carry no decision and are counted apart) |
| mer_per_pass | MER over the data bins of the captured 2×2 records after separation and each pass, against the sent constellation points. Pass 3 reaches 30 dB at 1024-QAM, or 12 dB at 4-QAM in the quick case |
| soft_headers | the stream bit, erased bit, order and two count bits of every stream symbol's header equal those of its record, and every stream symbol has 400 words |
| order_change | the change to 64-QAM and back is in force at both ends, the near end switches A only at pilot-cycle boundaries, every far stream-A header from the request on carries the order its symbol was sent with, and some carry 64-QAM |
| b_stop_survivor | far stream A is never erased while B's clock is stopped and loses no transmitted symbol, and B is erased |
| b_stop_survivor_blocks | every A block that the near end took from the stop until its first symbol that sends B again after the release is sent in a data symbol, in order and once, with no pair discarded and no filler symbol while a complete pair waited in that stretch, and the far stream-A soft symbol of each of those symbols is received and not erased. B blocks read and not sent are counted, and each must belong to a pair waiting when B's blanking started |
| b_stop_survivor_llrs | for the same symbols, at least half of the far stream-A LLRs are not zero, and fewer than 25 % of those have the wrong sign. A symbol of other bytes has half of them wrong, and A's symbols sent before the blanking reaches the far end have up to an eighth |
| b_stop_blanking | the near end blanks B from a pilot-cycle boundary, and the first blanked symbol reaches the far end within 104.9 + 2p symbols of the stop (link chapter, p the hop) |
| b_stop_order_cap | the near end's A order drops below 1024-QAM while the far end's B is lost |
| b_rejoin_time | from some record on, every far record to the end of the run (at least a pilot cycle of them) carries B's data in 2×2 from a symbol that the near end sent with a B block, that record comes within 100 ms of the clock's return, counting the 15 ms PLL lock that the cell model leaves out, and over the last pilot cycle B's MER after pass 3 is within 3 dB of A's |

The window of the quick case, for coded_bits, mer_per_pass and the filler flags of records_follow_transmit, starts a pilot cycle after the receiving end first shows 2×2 mode, so that every bin has had pilots. It ends three symbols before the first symbol that the other end sends with a fine shift would arrive, so the quick case measures 4-QAM before any step of the loop and the link case covers the steps. That of the link case is the 3 ms in which the passes are captured after the link is up, and its records_follow_transmit takes the whole run. The survivor and rejoin checks report the bit errors of the far end's streams around the outage.

## Planted faults

After each case `planted.py` runs every check again on a copy of the case's logs with one fault written into them, and reports planted/<check>, which passes when the check fails. The copies are links to the logs except for the file the fault changes.

| Check | Planted fault |
|---|---|
| channel_running | three reads ahead of the newest DAC word in direction 0 |
| transmit_words | a framing error at the far end's intake |
| transmit_evm | bit 0 of every coded byte of the near end inverted |
| link_lock | the far end never in 2×2 mode |
| tx_loop_moves, tx_loop_settles | every transmit shift applied with the wrong sign |
| records_follow_transmit | the filler flag of every far 2×2 record inverted |
| coded_bits | every coded byte of the near end inverted |
| mer_per_pass | streams A and B exchanged at the output of pass 3 |
| soft_headers | bit 31 of the third word of one far soft symbol inverted |
| order_change | the near end's switch of A logged one symbol after the boundary |
| b_stop_survivor | far stream A erased in two records of the outage |
| b_stop_survivor_blocks | the first symbol with B blanked that found a pair waiting logged as a filler that discarded it |
| b_stop_survivor_llrs | every coded byte of the near end inverted |
| b_stop_blanking | the near end never blanks B |
| b_rejoin_time | far stream B erased after its clock returned |
| link_up_1024 | the link_up event without 1024-QAM |

b_stop_order_cap has no planted fault because it fails on the design as it stands (see below).

## Running

```
python3 tb/two_end/run.py --quick --build build/two-end/quick
make two-end
python3 tb/two_end/run.py --replay --build build/two-end
```

`--replay` evaluates the logs already in the build folder, with the planted faults. `--case` picks cases, `--seed` the channel seed and `--threads` Verilator's threads.

Two tools look at the parts of the link apart. `dac_evm.py <case folder>` measures the near end's transmitted symbols from the DAC words that the link case records (`+dac_record_0`), as transmit_evm does. `model_words.py` plays the words of the model's TransmitChain, with a good service frame announcing the order in every pilot cycle, into direction 0 in place of the near end's pins (`+dac_words_0`) and measures the far end's MER and sign errors against the model's labels. `--field` gives both polarizations opposite fine shifts from the first symbol, which the channel's transmit offsets undo, and `--symbols` and `--from-us` set the length and the start of the measurement.

## Known limits

The order cap of a survivor cannot be shown, because `survivor_cap` of `tx_service` is tied to zero in `xpic_modem_top` (the estimator has no single-polarization SINR), so link/b_stop_order_cap fails. The worst_offsets case fails tx_loop_settles because the coarse frequency search is not built. In the link case b_rejoin_time and b_stop_survivor_llrs fail on findings that the run record describes. These four are known misses of `tb/run_tests.py`, and the quick case passes. For b_stop_survivor_llrs the near end sends every A block of the stretch once and in order, but after B's clock returns more than half of the far stream-A LLRs are zero in 119 of those symbols (near symbols 1566 to 1684 with seed 1), and in 27 of them, between 1598 and 1625, nearly every LLR is zero, while A is not erased and its MER after pass 3 is back near 30 dB from symbol 1627 on. coded_bits and b_stop_survivor count zero LLRs apart, so they do not show this. The far end's blanked flag is set by its estimator only for an erased stream, so the blanking is read from the near end's symbol starts rather than from the records. The bench's companion device learns each pair's length from the intake instead of from ORDER_SCHEDULE, so a wrong length computed by a real companion would not be seen here.
