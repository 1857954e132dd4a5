# channel_estimator assembly testbench

The testbench drives the assembled `channel_estimator` with the fd words of both polarizations of a model link and compares its records bit for bit with `IntegerEstimator`, on the pairs that the pairing rules form. The service outputs are compared with the frames and frequency fields that the same model run produces.

## Stimulus

The link is the channel model of `model/xpic/channel.py` with the four oscillators, 38 dB SNR, 20 dB cross-polar discrimination, the transmit and receive offsets of the MER study and a seed per case. Its received bins are turned into fd words by `fd_words` of the integer model, which is the scaling that `symbol_sync` applies. The far end sends a proper service frame on each polarization in every pilot cycle (order 2, no change pending, frequency field 137 on A and −137 on B unless a case says otherwise) and a random filler bit on every symbol.

The words are delivered with the output timing of `symbol_sync`: 216 bins on consecutive cycles, one idle cycle and 216 more. The windows are those of the channel model, whose ADC clock offsets (60 and −45 ppm, or 300 ppm on both in `spacing`) produce window slips. The datapath clock is taken as locked to the far end, so symbols come 1,440 cycles apart on average, 1,437 or 1,438 after a −1 slip and 1,442 or 1,443 after a +1 slip. Polarization B is 250 cycles behind A, and 300 cycles ahead of it in `spacing`. fd_symbol counts from 100 on A and from 7,000 on B, and fd_symbol, fd_ok and fd_slip are held from the first bin of a symbol to the first bin of the next. join_enable is high throughout.

In `pull_in` the window of B is moved away from the place that the link gives it by extra slips of −1 or +1, one a symbol, as `symbol_sync` sends them. Extra slips are placed only on symbols where the link has no slip of its own, because `symbol_sync` slips once a symbol at most. The fd words of B carry the ramp exp(j2πkd/512) of a window moved d samples, and each sample of the move shifts B's symbols by 2.5 cycles.

## Expected outputs

The expected outputs are made in three steps, each by an existing reference.

1. The pilot-cycle position and lock of every symbol come from `position_reference` of the part testbench (`tb/channel_estimator_smoke/run.py`).
2. The records come from `pairing_ref.reference` with these positions, the pairing parameters of the part testbench (deadline 360, holdoff 720, two paired symbols to join, 1,439 cycles of spacing, hold limit 540) and the reader always ready. A record whose receivers are both missing is dropped.
3. `IntegerEstimator.process` runs on each record with the words and slips of its paired symbols, has = the pairing's has flags, the position of the pairing, its own record count from 0 after reset, the orders in force and blanked = erased.

The orders in force start at 2 after reset. At the end of each pilot cycle a good frame puts its next order in force when its count is 1 and its own order otherwise, and a count n above 1 puts next in force n cycles after that frame whether or not later frames arrive. A cycle ends at the record of position 41, or at a record whose position does not follow the previous one. Frames are collected from the DQPSK steps of the records as `channel_estimator_service` collects them, and the frequency fields are those that the model makes at position 41.

## Checks

A case fails on the first check that fails, and the line names it.

| Check | Rule |
|---|---|
| header | every header field of every record, at rec_first |
| pair symbols | pair_symbol_a and pair_symbol_b, for the receivers in the pair |
| bins | every per-bin field of every record, 432 bins each, the first mismatch reported by record, bin, field, expected and received value |
| record count | as many records as expected (after a reset, the records in flight may be cut or lost) |
| header held | no header port changes between rec_first and the next rec_first |
| spacing | bin 0 to bin 0 at least 1,437 cycles, record bins at least three cycles apart |
| mode_2x2 | at rec_first, 1 exactly when the pair has joined |
| single_event | one pulse for every record that has not joined |
| frames | the good flag of every frame_valid pulse, per polarization |
| far fields | the sequence of values of far_order, far_next, far_count, far_freq, far_blank and far_cap, per polarization |
| frequency | freq_field and tx_freq_difference at every freq_valid pulse |
| pairing events | counts of late, overrun, broken, skipped and crowded against the pairing reference |
| lock | the sequence of values of locked_a and locked_b |
| saturations | zero exactly when the model makes no saturation (the unit counts cycles and the model counts words, so only zero and non-zero are told apart) |
| simulation | a line starting `ERROR`, `%Error` or `%Fatal` (the unit's own store-order checks print `ERROR`), a non-zero exit, a time-out, a missing or unparsed output line, a control output with x or z bits, or a testbench that does not drive every stimulus line |
| stimulus | each case must contain what it is meant to test (table below), otherwise it fails |

Under Verilator the run goes on past the unit's own checks (`+verilator+error+limit`), so a failing check is reported together with the first record mismatch.

## Cases

| Case | Content | Quick | Full |
|---|---|---|---|
| link | the link as above, with a good frame before a pilot-cycle boundary | 54 symbols | 100 symbols, 97 records, two whole pilot cycles |
| loss | B sends symbols 20 and 21 with fd_ok low and no symbols 22 to 24, then rejoins | 40 symbols | 70 symbols |
| reset | rst for 8 cycles in the idle gap after B's symbol 18 while a record leaves, then a fresh start against a fresh model | 40 symbols | 70 symbols |
| spacing | 300 ppm on both ADCs, a −1 slip on both every six symbols, B ahead of A | 30 symbols | 60 symbols |
| orders | in the first whole pilot cycle A announces order 6 with count 1 and a cap of 8 (request 4) and B sends order 4 with next 8, count 0 and request 7, so the orders in force become 6 and 4. The full run then has A announce 10 with count 2 and the reserved request 6, corrupts the CRC of the repeat, and has B send order 8 with a cap of 2 (request 1), so the orders become 10 and 8 two cycles later | 54 symbols | 178 symbols |
| saturation | the link with every fd word 12 dB hotter and clipped, so the rotations saturate | 24 symbols | 50 symbols |
| pull_in | B's window is moved 8 samples early by −1 slips on symbols 21 to 28 and pulled back by +1 slips on symbols 35 to 42. The full run then moves it 8 samples late by +1 slips on symbols 60 to 67 and back by −1 slips on symbols 74 to 81. The timing word of B in the model must pass 4 samples and end within 4 | 54 symbols | 100 symbols |

## Running

```
python3 tb/channel_estimator/run.py [--quick] [--simulator verilator|icarus] [--case NAME] [--build DIR] [--rtl DIR]
```

The default build folder is `build/ce_tb`, and `--rtl` takes a folder in place of `rtl/channel_estimator`. Each case prints one PASS or FAIL line, and the run ends with `N passed, N failed` and exits with 1 if any case failed. The quick run of all seven cases took 78 s on one core, including the Verilator build of about 50 s (`taskset -c 3 python3 tb/channel_estimator/run.py --quick`, 20 December 2026).

## Results

Runs of 20 December 2026 (about 23:20) on the unit as it stood in `rtl/channel_estimator` at that time. Every case passed under both simulators. The latency is counted from the close of the pairing reference to bin 0 of the record, and the timing of B is the range of B's timing word in the model.

| Case | Run | Records bit exact | Frames | Frequency fields | Shortest spacing (below 1,440) | Latency | Slips | Timing of B (samples) |
|---|---|---|---|---|---|---|---|---|
| link | quick | 51 of 51 | 2 | 2 | 1,439 (35) | 597 to 1,378 | 3 | −0.26 to 0.73 |
| loss | quick | 37 of 37, 12 single | 0 | 1 | 1,439 (20) | 597 to 1,368 | 2 | −0.26 to 0.73 |
| reset | quick | 33 of 34 | 0 | 1 | 1,439 (12) | 597 to 1,368 | 2 | −0.34 to 0.73 |
| spacing | quick | 27 of 27 | 0 | 1 | 1,439 (17) | 597 to 1,367 | 10 | −1.05 to 0.19 |
| orders | quick | 51 of 51 | 2 | 2 | 1,439 (29) | 597 to 1,382 | 3 | −0.26 to 0.73 |
| saturation | quick | 21 of 21 | 0 | 1 | 1,439 (14) | 597 to 1,379 | 2 | −0.26 to 0.73 |
| pull_in | quick | 51 of 51 | 2 | 2 | 1,439 (12) | 597 to 1,380 | 19 | −7.71 to 0.72 |
| link | full | 97 of 97 | 4 | 3 | 1,439 (56) | 597 to 1,391 | 6 | −0.27 to 0.73 |
| loss | full | 67 of 67, 12 single | 2 | 2 | 1,439 (42) | 597 to 1,376 | 4 | −0.26 to 0.72 |
| reset | full | 63 of 64 | 0 | 2 | 1,439 (31) | 597 to 1,368 | 4 | −0.76 to 0.73 |
| spacing | full | 57 of 57 | 2 | 2 | 1,439 (36) | 597 to 1,370 | 22 | −1.01 to 0.22 |
| orders | full | 175 of 175 | 8 | 5 | 1,439 (137) | 597 to 1,390 | 11 | −0.27 to 0.73 |
| saturation | full | 47 of 47 | 2 | 2 | 1,439 (21) | 597 to 1,378 | 3 | −0.25 to 0.74 |
| pull_in | full | 97 of 97 | 4 | 3 | 1,439 (76) | 597 to 1,382 | 38 | −7.71 to 8.43 |

The quick rows are from `python3 tb/channel_estimator/run.py --quick` under Verilator and again with `--simulator icarus` (240 s, with the same summary lines), the full rows from `python3 tb/channel_estimator/run.py` under Verilator (90 s). In `reset` the record that was leaving when rst rose is compared as far as it went and the record queued behind it is lost, which is why one record is missing. The saturation case made 867 saturated words in the model and a count of 863 in the unit (quick), and 1,632 against 1,596 (full). The timing word of A stays between −1.05 and 0.52 samples in every case.

The summary line of each case gives the records whose timing word of B is beyond 4 samples. In `pull_in` these are records 22 to 34 of the quick run, and records 22 to 34 and 60 to 74 of the full run.

## Failure checks

Each check was seen to fail once on a bad input (runs of 20 December 2026). The faults were planted in throw-away copies in the build folder, in a replaying stand-in for the unit, or by options, on the quick `link` case unless another is named.

| Fault | Result line |
|---|---|
| expected order after reset set to 4 in a copy of `scenario.py` | `record 0 (segment 0, cycle 6515) header field order_a: expected 4, got 2` |
| w_aa_i of record 3, bin 17 off by one | `record 3 (segment 0, cycle 10835) bin 17 field w_aa_i: expected 0, got 1` |
| record 5 dropped | `record 5 (segment 0, cycle 15155) header field symbol: expected 5, got 6` |
| gain_a_q of record 2 off by one | `record 2 (segment 0, cycle 9395) header field gain_a_q: expected -11275, got -11274` |
| pair_symbol_b of record 2 off by one | `record 2 (segment 0, cycle 9395) pair_symbol_b: expected 7005, got 7006` |
| mode_2x2 low at record 4 | `record 4 (segment 0, cycle 12275) mode_2x2: expected 1, got 0` |
| single_event left out | `segment 0 single_event: expected 1, got 0` |
| rec_symbol changed inside record 3 | `the header changed 422 times between rec_first and the next rec_first` |
| record 6 started 10 cycles early | `record 6 starts 1430 cycles after record 5, below 1437` |
| one record bin two cycles after the previous one | `record bins at cycles 9407 and 9409, closer than 3` |
| a line starting `ERROR` in the log | `simulation error: ERROR stub store order on address 10868; the 51 records written match the model` |
| an `$error` of the unit, run on past it | `simulation error: [155267000] %Error: ... ERROR stub weights read after refresh at 10868 (1 error lines); the 51 records written match the model` |
| `$fatal` in the unit | `simulation exit code 1: [155267000] %Fatal: ... stub crash ...; the 4 records written match the model` |
| a crowded pulse | `segment 0 pairing events: expected {..., 'crowded': 0}, got {..., 'crowded': 1}` |
| saturation count 5 on the link | `saturations: the model saturates 0 times, the count reaches 5` |
| saturation count 0 in `saturation` | `saturations: the model saturates 867 times, the count reaches 0` |
| frame_good of B low | `segment 0 frames of b: expected good flags [1], got [0]` |
| far_freq of A off by one | `segment 0 far_* of a: expected [(2, 2, 0, 137, 0)], got [(2, 2, 0, 138, 0)]` |
| far_cap given for every request but 0 | `segment 0 far_* of b: expected [(4, 8, 0, 16247, 1, 0)], got [(4, 8, 0, 16247, 1, 14)]` |
| tx_freq_difference off by one | `segment 0 freq_field, tx_freq_difference: expected [(52, 1664), (19, 608)], got [(52, 1665), (19, 609)]` |
| last change of locked_a left out | `locked_a: expected the values [0, 1], got [0]` |
| output file opened under another name, in a copy of the testbench | `no output file outputs.txt` |
| a short `hdr` line written first, in a copy of the testbench | `unparsed output line 1: hdr 1 2` |
| summary line renamed, in a copy of the testbench | `the testbench did not finish` |
| stimulus read stopped after 1,000 lines, in a copy of the testbench | `1000 of 81402 stimulus lines driven` |
| `--timeout 1` | `channel_estimator_tb timed out after 1 s, see .../sim.log; the 32 records written match the model` |
| `--rtl` on an empty folder | `not built: no channel_estimator.sv in .../empty` |
| locked_a left unreset, under Icarus | `6315 cycles with an unknown control output` |
| `orders` without its frames, in a copy of `scenario.py` | `the stimulus does not give a change of the orders in force` |
| timing word saturated at ±4 samples again (the 18-bit word), in a copy of the unit given by `--rtl`, on `pull_in` | `record 22 (segment 0, cycle 38562) header field gain_a_i: expected -30017, got -29643` |
| the same copy, on the full `pull_in` | `record 22 (segment 0, cycle 38565) header field gain_a_i: expected -31834, got -31761` |
| the same copy, on `pull_in` with the window moved 8 samples late and back | `record 21 (segment 0, cycle 37122) header field gain_a_i: expected -28560, got -29062` |
| `pull_in` with the window moved 3 samples and back | `the stimulus does not give a timing word of B beyond 4 samples that comes back within 4` |
| `pull_in` with the window moved 8 samples and left there | `the stimulus does not give a timing word of B beyond 4 samples that comes back within 4` |
| `pull_in` with the first move on symbol 14, so that a move falls on B's slip at symbol 18 | `ValueError: moves of B's window at symbols [18] fall on slips of the link` |

The other six quick cases passed on the copy with the saturating timing word, because none of them takes the timing beyond 1.05 samples. The same stimulus with the window moved late passed on the unit. The changed moves of `pull_in` were given by a driver in the build folder that replaces the case list and then runs `run.py`.

An earlier state of the unit gave `record 0 (segment 0, cycle 5843) bin 0 field w_aa_i: expected 0, got x` under Icarus, which showed the path for unknown record values.

## Limits

- The has flags given to the model are the pairing's, so a pair that is paired but has not yet joined (the first pair after reset or after a rejoin) is processed with both receivers while mode_2x2 is low and single_event pulses. The specification does not say whether such a record uses both receivers.
- Frames, far fields, pairing events and lock are compared as sequences of values and counts, not by cycle.
- The saturation count is compared only for being zero or not.
- Verilator starts memories at zero, which is what the device does after configuration, and Icarus starts them unknown. A unit that relies on the power-up contents of a store can therefore pass under Verilator only, so both simulators should be run.
- The pairing rules are taken from the part's cycle reference with the reader always ready. A unit whose reader waits differently could form other pairs near the deadline, which these cases do not approach.
- A record that reaches the unit's store-order checks is seen only through their `ERROR` lines, because the testbench has no view of the stores.
- The moved window of `pull_in` is made by turning B's words with the ramp alone. The noise, phase noise and offsets of the samples that a moved window would take in are not in the words, and the window moved 8 samples late in the full run would take in 4 samples of the next symbol on a real link. This matters for the MER of a moved window, which the case does not measure, and not for the bit-exact comparison.
- `pull_in` moves the window of B only. The timing word of A stays within 1.05 samples in every case.
