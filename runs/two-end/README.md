# Two modems joined through the channel

The testbench of `tb/two_end` runs two instances of `xpic_modem_top` joined DAC pins to ADC pins through the model's four-oscillator channel, both ends from cold (`tb/two_end/README.md` describes the bench, the channel and the checks). All runs below were made on 21 December 2026 with Verilator 5.046 and NumPy 2.4 on the working tree of branch tx, with the transmit chain integrated in `xpic_modem_top`. Figures are from `report.json` of each run and from the commands named with them.

| Run | Command | Simulated | Wall time |
|---|---|---|---|
| link and worst-offset cases | `make two-end`, at 04:26 | 35.4 ms (1,723 symbols at each end) and 20.4 ms | 23.6 min with the build |
| quick case | `python3 tb/two_end/run.py --quick --build build/two-end/quick4`, at 04:07 | 3.4 ms | 1.7 min, and 2.2 min to build |
| equal transmit offsets | `python3 tb/two_end/run.py --case equal_offsets --build build/two-end/equal`, at 04:12 | 11.5 ms | 6.5 min, and 2 min to build |

Both ends together simulate at 78 to 95 symbols a minute on one thread (27 to 33 µs of link time a second), with two simulations running on the shared machine. The quick case was sized to that rate and took 3 min 59 s in all. The link and worst-offset cases had been run before on the chain of 03:34 (`--build build/two-end/full2` and `--case worst_offsets --build build/two-end/worst2`), and `make two-end` on the tree of 04:26 gave the same figures in every check. The quick run's report was made again from its logs with the final checks (`--replay`).

## Start-up and frequency loop

Both ends lock both receivers and enter 2×2 mode 0.61 and 0.68 ms after the near end's host reset, with 4-QAM in force. Each end's transmitters are 20 kHz apart in the link case. The first shifts are applied at 1.95 ms (far end) and 2.02 ms (near end), and each end's difference is within the 1 kHz residual from 5.4 ms on (−134 Hz and +27 Hz at the end of the run, shifts of ∓6,032 and ±6,000 steps). The orders rise to 1024-QAM on both polarizations at both ends 15.0 ms after the far end was configured, because a change needs two measurements within the residual four pilot cycles apart and then an announcement with count 2. No poll showed an order above 4-QAM while a residual was outside 1 kHz.

With the link chapter's 92 kHz between the transmitters the loop does not settle. The estimator measures the difference only within ±24.3 kHz, and the coarse search is not built, so the loop converges on an alias. At the end of the worst-offset run the residuals were 97.0 kHz and −96.5 kHz, near the 97.2 kHz that two symbol rates make, and tx_service had put 1024-QAM in force while the residual was that far out at 29 polls of the near end and 103 of the far end. worst_offsets/tx_loop_settles and link_up_1024 fail, as known misses.

The first large step of a transmit loop costs the receiver at the other end its symbols for a while. In the quick run MER at 4-QAM after pass 3 was about 22 dB before the other end's first step of about 7.7 kHz per polarization. It fell to −6 dB in the record of the step and stayed between 8 and 11 dB for about 45 symbols, from 2.1 to 3.0 ms, at both ends. Records in such a stretch can carry a wrong filler bit (4 at the near end and 2 at the far end in the link run), which is why link/records_follow_transmit fails. The quick case therefore measures its data before the first step.

## Transmitted signal

`python3 tb/two_end/dac_evm.py build/two-end/full` takes the near end's DAC words of 16.00 to 16.25 ms from the pins, brings them back to 28 Msps and compares 11 symbols (count 776 to 786, 1024-QAM) with the points that the rebuilt transmit side sent. The EVM is −64.2 dB on A and −64.3 dB on B, with nothing more from the mirror bins, the scattered pilots lie within −65 dB of ±1.5, the continual pilots sit on their DQPSK states and the null bins are 64 dB down. The coded bytes, the steering tags and the symbol starts therefore rebuild the transmitted symbols, and the chain meets its −50 dBc allocation on the air.

## 1024-QAM

| Run, receiving end | Separation | Pass 1 | Pass 2 | Pass 3 | LLRs of the wrong sign | LLRs of zero | Bits |
|---|---|---|---|---|---|---|---|
| link case, near | 28.20 dB | 27.48 dB | 27.91 dB | 28.01 dB | 8,318 | 184,831 | 1,168,000 |
| link case, far | 27.54 dB | 26.64 dB | 26.99 dB | 27.08 dB | 10,143 | 219,658 | 1,160,000 |
| model's chain, far, 3 to 6.2 ms | 31.67 dB | 31.66 dB | 32.89 dB | 33.23 dB | 342 | 69,324 | 1,264,000 |
| model's chain with shifts, far | 31.66 dB | 31.65 dB | 32.86 dB | 33.20 dB | 338 | 70,082 | 1,264,000 |
| model's chain, far, 15 to 18.5 ms | 32.18 dB | 32.22 dB | 33.74 dB | 34.12 dB | 349 | 45,601 | 1,400,000 |
| equal offsets, near | 32.43 dB | 32.43 dB | 33.69 dB | 33.99 dB | 294 | 35,114 | 1,160,000 |
| equal offsets, far | 32.30 dB | 32.33 dB | 33.63 dB | 33.91 dB | 275 | 42,078 | 1,168,000 |

In the link case MER is taken over the 3 ms after the link came up (286 and 284 stream symbols), against the constellation points that the other end sent, and per record it stays between 26 and 30 dB. Just before the ADC B stop (25.6 ms) the far end showed 31 dB on both streams, and A showed 29 to 30 dB after B's rejoin. link/mer_per_pass fails against its 30 dB floor, and link/coded_bits passes with 0.71 % and 0.87 % of the LLRs of the wrong sign against its 1 % limit.

The other rows come from `python3 tb/two_end/model_words.py --build build/two-end/model_words`, with `--field 300` (shifts of ±4,800 steps from the first symbol, which the channel's offsets undo) and with `--symbols 900 --from-us 15000`. They play TransmitChain's words at 1024-QAM into direction 0 in place of the near end's pins, through the same channel and seed and into the same far-end receivers, and measure from the time given to the end of the words. With the RTL's chain in the link the far end is 7 dB worse after pass 3 in the same 15 to 18 ms, and its LLRs of the wrong sign are 35 times as many. The RTL's transmitted symbols are 64 dB clean, and the words of 16.00 to 16.25 ms keep one phase across symbols to 0.003° once the shift word is removed, with each prefix a copy of its symbol's tail to −65 dB.

The equal_offsets case puts each end's two transmitters on one frequency, so the loop has only tens of hertz to correct, and everything else is as in the link case. Its link reached 1024-QAM at both ends 8.1 ms after the far end was configured, and over the 3 ms after that both ends gave 34 dB after pass 3 and as few wrong signs as the model's chain, although its residual between the transmitters (about 53 Hz after shifts of ±16 steps) was larger than the link case's in its window (about 25 Hz). The loss of the link case therefore comes with the loop's large early steps rather than with the residual. The likely cause, not shown, is the estimator's channel average. During the first steps (7.7 kHz, then about 2 kHz, up to 5.4 ms) the receiver loses the transmit phases for tens of symbols, the pilots of those symbols enter the average, and with weights of at least 1/64 per pilot cycle they fade over about 64 pilot cycles (55 ms). The far end's MER rising from 27 dB at 15 to 18 ms to 31 dB at 25.6 ms fits this, and so does B after its rejoin (below).

## Order change

The near end's host asked for 64-QAM on A at 18.06 ms. It was in force at both ends 2.1 ms later, after near symbol 965 (position 41), and the return to 1024-QAM after symbol 1217 (position 41) was in force 5.2 ms after that. All 836 far stream-A soft symbols from the request on carry the order their symbol was sent with, 252 of them 64-QAM, and none of the 604,800 bits sent at 64-QAM came back with a wrong sign (10,196 of 1,832,000 at 1024-QAM in the same stretch). No pair of coded bytes was discarded at either switch.

## ADC B stop at the far end

ADC B's clock stopped for 3 ms at 25.56 ms. Far stream A was never erased and lost no transmitted symbol, and B was erased in 144 of the 146 records of the outage. The near end blanked B from symbol 1302 (position 0), 1.24 ms after the stop, and its first blanked symbol reached the far end 68.2 symbols after the stop, within the 24.9 to 111.4 symbols that the link chapter gives for this hop. While B's data were still sent, A's MER after pass 3 was about 19 dB, close to the 18.8 dB of the link chapter at 20 dB discrimination, with 25,213 of 280,000 LLRs of the wrong sign, and it returned to 31 dB once the blanked symbols arrived (1,222 of 304,000). No cap was asked for, because survivor_cap is tied to zero, so the near end kept 1024-QAM on A throughout (link/b_stop_order_cap, a known miss).

At each change of blanking the near end sent two filler symbols and discarded the two pairs of coded bytes already steered with the old blanking (symbols 1302 and 1303, and 1512 and 1513 at the release, in the link run). The steering rule follows the pending order switch but not a pending blanking change, so each start and end of a blanking loses about 2,000 coded bytes.

The clock returned at 28.56 ms. Far B carried data in 2×2 again from record 1497, 2.77 ms later, with the near end's blanking released and no interruption after it, or 17.77 ms counting the assumed 15 ms PLL lock that the cell model leaves out, well inside 100 ms. The data on B were not usable, though. B's MER after pass 3 stayed between 13.5 and 14.8 dB to the end of the run (4 ms later), against 29.9 dB on A, so link/b_rejoin_time fails. The estimator keeps B's channel through the outage and updates it with a 1/64 floor (design review row 19). In the same stretch, from the return to the release of the blanking, stream A fell to between 12.9 and 22.6 dB while B's receiver joined again, so the survivor takes a hit at the rejoin as well.

In an earlier run on the transmit chain of 03:04, whose logs were overwritten since, B's receiver lost its lock again 1.2 ms after rejoining, for 0.35 ms, and the far end asked for blanking a second time. This did not happen on the later chains.

## Quick case

The quick case simulates 3 ms of the link case from the cold start, with the pass outputs captured throughout, and measures its data before the first loop step. In the quick run every check passed. Both ends were in 2×2 at 0.61 and 0.68 ms, the first shifts left 4.8 kHz and −4.5 kHz of the 20 kHz, no sign was wrong in the 41,600 and 40,000 bits at 4-QAM from 1.47 to 2.01 ms (near) and 1.54 to 2.06 ms (far), MER after pass 3 was 21.87 and 21.98 dB there with the 20 kHz difference still uncorrected, and all 266 and 258 soft-symbol headers matched their records.

`python3 tb/run_tests.py --quick --group units --filter two_end` ran it as the test runner does, with the build, and ended on `16 passed, 0 failed` after 240 s, the eight checks and their eight planted faults, beside one other simulation of this bench.

## Planted faults

Every check of each case was run again on copies of its logs with one planted fault (`tb/two_end/README.md`, Planted faults), and each failed, in the link, worst-offset, quick and equal-offset runs alike (14, 3, 8 and 4 planted faults). The planted copy of b_stop_blanking first failed because the bytes of a symbol could not be rebuilt, not because of the blanking, so the rebuilding now reports such a symbol instead of stopping, after which the copy failed on the blanking itself. The fault of coded_bits first inverted the bytes from a third of the run on, which lay after the link case's window once zero LLRs were counted apart, and it now inverts every byte. The first planted fault of records_follow_transmit, one inverted filler flag, fell outside the quick case's window, and it now inverts every 2×2 record's flag.

## Ramp of the frequency corrections

The loss after a large loop step came from the receiver's DQPSK steps. A whole correction applied at one symbol start turns each path of the changed transmitter by 360° × Δf × 20.571 µs a symbol until the receiving NCO follows at a sixteenth a symbol, which is 57° for the 7.7 kHz first step of the link case. The estimator then takes the wrong quarter turn as the DQPSK step, its pilot state moves by a quarter turn against the channel it holds for the scattered pilots, and the channel and noise estimates take in errors as large as the signal and fade them out only at the 1/64 floor (link chapter, Ramp of a correction). `tx_service` now adds every correction in steps of at most 4 field units a symbol.

The link case was run again with that change, `python3 tb/two_end/run.py --case full --build build/two-end --threads 2`, on 21 December 2026 at 18:49: 38.0 ms simulated in 57 minutes (32.5 symbols a minute on the loaded machine) and 3.7 minutes to build. `--replay` gave the same results after the planted fault of transmit_evm was changed (below).

| Figure | Before (run of 04:26) | With the ramp |
|---|---|---|
| 1024-QAM at both ends | 15.0 ms | 18.4 ms |
| difference within 1 kHz from | 5.4 ms | 8.93 ms (near), 8.86 ms (far) |
| 2×2 records with the wrong filler flag, near and far | 4, 2 | 0, 0 |
| MER after pass 3 at 1024-QAM, near and far | 28.01 dB, 27.08 dB | 33.61 dB, 33.68 dB |
| LLRs of the wrong sign in 1,168,000 bits, near and far | 8,318, 10,143 | 445, 306 |
| LLRs of zero, near and far | 184,831, 219,658 | 41,322, 42,180 |
| rejoined B against A after pass 3, last pilot cycle | 13.5 to 14.8 dB against 29.9 dB | 29.91 dB against 34.37 dB |

link/records_follow_transmit and link/mer_per_pass pass, so the loss of the 1024-QAM window was the estimates spoiled by the first steps, as suspected above. The MER now equals that of the equal_offsets case. link/b_rejoin_time still fails, with B 4.46 dB below A against the 3 dB allowed, and link/b_stop_order_cap fails as before.

The loop needs one step more than before. The first correction of about 4,600 steps ramps from 1.95 to 3.43 ms, and the kept measurement after it begins almost at once, while the receiving NCOs still lag by about 1.7 kHz each and close the gap with a time constant of 16 symbols. The measurement counts about 1.4 kHz of that lag as difference, the second correction overshoots to −1,469 Hz (near) and +1,362 Hz (far), and the third at 8.9 ms brings both within 81 and 134 Hz. 1024-QAM is in force 3.4 ms later than before.

At 16.00 to 16.25 ms, where transmit_evm measures, the link now still sends 4-QAM. Inverting every coded byte negates every 4-QAM point, which the fitted gain of each symbol takes up, so the planted fault of transmit_evm passed. Its fault now inverts bit 0 of every coded byte, which gave −1.10 dB EVM and failed the check. The worst-offset case was not run with the ramp.

## Run on the RTL of full run 20

`make two-end` on commit 249083b, 22 December 2026, 36 minutes beside the end of full run 20, on the RTL that computes the survivors' weights with every 2×2 bin and holds every product in its multiplier's own register. The link case gave the figures of the ramp run above to the last digit up to the ADC B stop: lock at 608 and 675 µs, both differences within 1 kHz from 8.93 and 8.86 ms, 1024-QAM at both ends after 18.4 ms, 33.61 and 33.68 dB after pass 3, 445 and 306 wrong signs in 1,168,000 bits, the order change, and the survivor and blanking figures of the stop.

| Figure | Ramp run (21 December) | This run |
|---|---|---|
| far B carries data again after its clock returned | 1.91 ms | 2.77 ms |
| rejoined B against A after pass 3, last pilot cycle | 29.91 dB against 34.37 dB | 19.17 dB against 32.92 dB |
| worst_offsets/tx_loop_settles | not run with the ramp | fails, residual 94,510 and −94,190 Hz |
| worst_offsets/link_up_1024 | not run with the ramp | passes, 1024-QAM at both ends after 11.5 ms |

link/b_rejoin_time fails further from its 3 dB than before (13.75 dB), and link/b_stop_order_cap fails as before. The rejoined stream's loss was not traced. The estimator still keeps B's channel through the outage and restarts no average at the rejoin (design review row 19), and since the ramp run the survivors' single-polarization weights are refreshed from the held channel as well. From 92 kHz the loop still settles on an alias, now about 94.5 kHz out, and the order still rises on it, but with the ramp the link carries 1024-QAM on both polarizations at both ends, so worst_offsets/link_up_1024 is no longer a known miss. The link case at the worst offsets checks no bits or MER.

## Pairs sent across the blanking

`make two-end` on commit fc0e68d (RTL of commit caa2fe6), 22 December 2026, about 30 minutes beside full run 21, on the transmit chain that sends every pair taken across a change of blanking. The bench now rebuilds what each end sent with the new take rule and has two more checks, link/b_stop_survivor_blocks and link/b_stop_survivor_llrs. The link case repeats every figure of the run above up to the ADC B stop, and the stop itself (blanking from symbol 1470, position 0, 1,241 µs after the stop, arrival 68.5 symbols after it). The same bench on the RTL before the change (commit 5879506, with the new bench and model copied in) gave the left column. The link case on commit 2224a12, before the steering path of the intake was shortened, gave the right column to the last digit.

| Figure | RTL before | This run |
|---|---|---|
| near fillers and discards at the start of B's blanking (symbol 1470) | 1 filler, 1 pair discarded | none, 1 B block read and not sent |
| near fillers and discards at the release (symbols 1680, 1681) | 2 fillers, 2 pairs discarded | none, 1680 and 1681 send their A blocks with B blanked |
| link/b_stop_survivor_blocks (273 A blocks from the stop until B is sent again) | fails, pairs 1469, 1679 and 1680 not sent | passes, all sent once and in order in symbols 1412 to 1684 |
| far B carries data again after its clock returned | 2.77 ms (record 1665) | 2.77 ms (record 1665) |
| rejoined B against A after pass 3, last pilot cycle | 19.17 dB against 32.92 dB | 30.51 dB against 34.50 dB |
| survivor A's wrong signs from the blanking's arrival to the clock's return | 46 in 308,000 bits | 71 in 312,000 bits |

```
PASS link/b_stop_survivor_blocks: 273 A blocks taken from the stop to symbol 1682, the first to send B after the release at symbol 1680; sent in data symbols 1412 to 1684, 0 not sent, 0 out of order; symbols 1410 to 1682 hold 0 fillers [], 0 pairs discarded [] ...
FAIL link/b_stop_survivor_llrs: far stream A of 273 of 273 symbols received (data symbols 1412 to 1684), 0 with 25% or more of their decided LLRs of the wrong sign, 119 undecided with more than half their LLRs zero (symbols 1566 to 1684) ...
```

The rejoined stream's MER came back from 19.17 to 30.51 dB, still 3.99 dB below A's, so link/b_rejoin_time still fails its 3 dB. Which of the three lost pairs caused the larger loss of the run above was not traced. link/b_stop_survivor_llrs fails on both RTLs and is a known miss. After B's clock returns, more than half of the far stream-A LLRs are zero in 119 of the survivor's symbols (near symbols 1566 to 1684) and nearly all of them in 27 (1598 to 1625), while A is not erased. A's MER after pass 3 was 13.4 dB over symbols 1566 to 1597, 17.4 dB over 1598 to 1626 and 29.9 dB from 1627 on. The zeros outlast the low MER, which points at the LLR scale of the far receiver while B's receiver joins again. The cause on the receive side was not traced. link/b_stop_order_cap and worst_offsets/tx_loop_settles fail as before, and worst_offsets/link_up_1024 passes.

## Not checked

Stall of the soft-symbol bus, a dac reset, a change of the channel during the outage, spectral inversion, any second seed of the channel, the drift of each clock in the other direction, and Icarus. The rejoin time leaves out the PLL lock time, which is added as the 15 ms the link chapter assumes.
