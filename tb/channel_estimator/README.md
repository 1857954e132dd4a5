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
| survivor | in `settled_loss`, the MER of stream A after the three integer passes of the model (`integer_pass`) at least 10 dB in every record with receiver B lost, taken on the model's records once the bins check has found them equal to the unit's |
| stimulus | each case must contain what it is meant to test (table below), otherwise it fails |

Under Verilator the run goes on past the unit's own checks (`+verilator+error+limit`), so a failing check is reported together with the first record mismatch.

## Cases

| Case | Content | Quick | Full |
|---|---|---|---|
| link | the link as above, with a good frame before a pilot-cycle boundary | 54 symbols | 100 symbols, 97 records, two whole pilot cycles |
| loss | B sends symbols 20 and 21 with fd_ok low and no symbols 22 to 24, then rejoins | 40 symbols | 70 symbols |
| early_loss | A sends symbol 12 with fd_ok low and no symbols 13 to 15, then rejoins, and B does the same on symbols 26 to 29. The filler bits of A and B differ on about half the symbols, so the filler flag shows which polarization it was taken from | 40 symbols | 60 symbols |
| settled_loss | B sends symbol 66 with fd_ok low and no symbols 67 to 75 (67 to 99 in the full run), then rejoins. The 20 records before the first one with B lost must have every 16-QAM decision of both streams right after pass 3, and at least eight records must have B lost | 90 symbols | 120 symbols |
| frame_loss | A sends symbol 4 with fd_ok low and no symbols 5 to 49, so that a whole pilot cycle (symbols 6 to 47) has receiver A lost, then rejoins. No frame of A may come from that cycle | 60 symbols | 100 symbols |
| reset | rst for 8 cycles in the idle gap after B's symbol 18 while a record leaves, then a fresh start against a fresh model | 40 symbols | 70 symbols |
| spacing | 300 ppm on both ADCs, a −1 slip on both every six symbols, B ahead of A | 30 symbols | 60 symbols |
| orders | in the first whole pilot cycle A announces order 6 with count 1 and a cap of 8 (request 4) and B sends order 4 with next 8, count 0 and request 7, so the orders in force become 6 and 4. The full run then has A announce 10 with count 2 and the reserved request 6, corrupts the CRC of the repeat, and has B send order 8 with a cap of 2 (request 1), so the orders become 10 and 8 two cycles later | 54 symbols | 178 symbols |
| saturation | the link with every fd word 12 dB hotter and clipped, so the rotations saturate | 24 symbols | 50 symbols |
| pull_in | B's window is moved 8 samples early by −1 slips on symbols 21 to 28 and pulled back by +1 slips on symbols 35 to 42. The full run then moves it 8 samples late by +1 slips on symbols 60 to 67 and back by −1 slips on symbols 74 to 81. The timing word of B in the model must pass 4 samples and end within 4 | 54 symbols | 100 symbols |

## Running

```
python3 tb/channel_estimator/run.py [--quick] [--simulator verilator|icarus] [--case NAME] [--build DIR] [--rtl DIR]
```

The default build folder is `build/ce_tb`, and `--rtl` takes a folder in place of `rtl/channel_estimator`. Each case prints one PASS or FAIL line, and `settled_loss` and the cases of the last section one more for each of their chapter checks (`settled_loss/survivor` for the survivor check), and the run ends with `N passed, N failed` over all lines and exits with 1 if any line failed. The quick run of the seven cases above other than `early_loss` took 78 s on one core, including the Verilator build of about 50 s (`taskset -c 3 python3 tb/channel_estimator/run.py --quick`, 20 December 2026).

## Results

Runs of 21 December 2026 on the unit with the single-polarization weights refreshed with every 2×2 bin. Every case of the table passed under Verilator, and its quick run under Icarus as well. The latency is counted from the close of the pairing reference to bin 0 of the record, and the timing of B is the range of B's timing word in the model.

| Case | Run | Records bit exact | Frames | Frequency fields | Shortest spacing (below 1,440) | Latency | Slips | Timing of B (samples) |
|---|---|---|---|---|---|---|---|---|
| link | quick | 51 of 51 | 2 | 2 | 1,439 (38) | 597 to 1,379 | 3 | −0.26 to 0.73 |
| loss | quick | 37 of 37, 12 single | 0 | 1 | 1,439 (25) | 597 to 1,378 | 2 | −0.26 to 0.73 |
| early_loss | quick | 37 of 37, 21 single | 0 | 1 | 1,439 (25) | 597 to 1,376 | 1 | −0.27 to 0.71 |
| settled_loss | quick | 87 of 87, 17 single | 3 | 3 | 1,439 (57) | 597 to 1,389 | 5 | −0.26 to 0.73 |
| frame_loss | quick | 57 of 57, 53 single | 1 | 0 | 1,439 (26) | 597 to 1,377 | 2 | 0.00 to 2.09 |
| reset | quick | 33 of 34 | 0 | 1 | 1,439 (12) | 597 to 1,368 | 2 | −0.33 to 0.73 |
| spacing | quick | 27 of 27 | 0 | 1 | 1,439 (17) | 597 to 1,367 | 10 | −1.03 to 0.20 |
| orders | quick | 51 of 51 | 2 | 2 | 1,439 (32) | 597 to 1,379 | 3 | −0.25 to 0.73 |
| saturation | quick | 21 of 21 | 0 | 1 | 1,439 (8) | 597 to 1,369 | 2 | −0.27 to 0.72 |
| pull_in | quick | 51 of 51 | 2 | 2 | 1,439 (10) | 597 to 1,380 | 19 | −7.71 to 0.72 |
| link | full | 97 of 97 | 4 | 3 | 1,439 (45) | 597 to 1,382 | 6 | −0.27 to 0.72 |
| loss | full | 67 of 67, 12 single | 1 | 2 | 1,439 (45) | 597 to 1,378 | 4 | −0.26 to 0.73 |
| early_loss | full | 57 of 57, 21 single | 0 | 2 | 1,439 (47) | 597 to 1,388 | 3 | −0.28 to 0.72 |
| settled_loss | full | 117 of 117, 41 single | 3 | 3 | 1,439 (88) | 597 to 1,379 | 6 | −0.91 to 0.73 |
| frame_loss | full | 97 of 97, 53 single | 2 | 1 | 1,439 (63) | 597 to 1,387 | 4 | 0.00 to 2.09 |
| reset | full | 63 of 64 | 0 | 2 | 1,439 (30) | 597 to 1,368 | 4 | −0.76 to 0.73 |
| spacing | full | 57 of 57 | 2 | 2 | 1,439 (39) | 597 to 1,367 | 22 | −1.00 to 0.22 |
| orders | full | 175 of 175 | 8 | 5 | 1,439 (135) | 597 to 1,391 | 11 | −0.27 to 0.73 |
| saturation | full | 47 of 47 | 2 | 2 | 1,439 (23) | 597 to 1,379 | 3 | −0.25 to 0.73 |
| pull_in | full | 97 of 97 | 4 | 3 | 1,439 (72) | 597 to 1,388 | 38 | −7.71 to 8.43 |

The quick rows are from `python3 tb/channel_estimator/run.py --quick` under Verilator (120 s for every case, including the Verilator build) and again with `--simulator icarus` (941 s), with the same summary lines. The full rows are from the same script at full length under Verilator, as `python3 tb/run_tests.py --filter channel_estimator -j 3` runs it. In `settled_loss` the survivor check gave stream A at least 13.7 dB with at most 3 wrong decisions in each of 15 records without B (quick), and at least 13.0 dB with at most 9 wrong decisions in each of 39 records (full). In `frame_loss` B's timing word runs up to 2.09 samples while A is lost, because A is lost from the start, so no 2×2 record has given a channel estimate and B's residual is zero until A returns. In `reset` the record that was leaving when rst rose is compared as far as it went and the record queued behind it is lost, which is why one record is missing. The saturation case made 876 saturated words in the model and a count of 872 in the unit (quick), and 1,619 against 1,586 (full). The timing word of A stays between −1.04 and 0.51 samples in every case of the table.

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
| polarization A's filler bit taken in every record, in a copy of the unit given by `--rtl`, on `early_loss` (21 December 2026) | `record 9 (segment 0, cycle 19839) header field filler: expected 1, got 0` |
| frame bits taken from a polarization whose receiver is lost, in a copy of the unit given by `--rtl`, on `frame_loss` (21 December 2026) | `segment 0 frames of a: expected good flags [], got [1]` |
| the unit and model that refreshed four single-polarization jobs a symbol in turn over the 864 pairs of bin and survivor, given by `--rtl` and a copy of the model, on `settled_loss` (21 December 2026) | `settled_loss/survivor`: `MER of stream A after pass 3 at least 0.6 dB and at most 343 wrong decisions in each of 15 records with receiver B lost (10 dB needed)` |
| `settled_loss` made with B lost from symbol 40 instead of 66 and given to `covered` (21 December 2026) | `the stimulus does not give 20 records with every decision right ahead of eight with receiver B lost` |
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

## Pairing events and orders in force

The cases below move, cut or crowd the symbols of the link, or change its service frames, so that each event of the pairing is raised at the unit's ports and the order-in-force rule meets lost and invalid frames. The words are those of the link above, and only the cycles at which the symbols arrive change. A symbol is placed by the number of cycles after the other polarization's symbol of the same number (aligned), moved by a number of cycles (shifted), or left without some of its bins (cut). Unless the minimum spacing holds the close, an end 360 cycles after the end of the symbol that opened the window is the last one that pairs, and 361 is the cycle in which the pairing closes.

### Cases

| Case | Content | Quick | Full |
|---|---|---|---|
| late | B's symbol 12 ends 362 cycles after A's and symbol 16 exactly 360, A's symbol 20 ends 400 cycles after B's and symbol 24 exactly 360. The full run adds B's symbol 40 at 362, A's 46 at 500 and B's 50 at 360 | 36 symbols | 60 symbols |
| deadline_edge | B's symbol 12 ends 361 cycles after A's | 24 symbols | 40 symbols |
| slot_leak | A's symbol 20 ends 361 cycles after B's, and A's symbol 21 opens the next window | 36 symbols | 60 symbols |
| broken | bin 100 of B's symbol 12, the last bin of A's symbol 18 and bin 0 of B's symbol 22 are cut. The full run also cuts bins 215 and 216 of A's symbol 40 and the last bin of B's symbol 44 | 36 symbols | 60 symbols |
| crowded | A's symbol 14 is shifted 200 cycles early, and A's symbol 20 ends 400 cycles after B's, so that B opens that window and the next close comes 1,368 cycles after it | 30 symbols | 50 symbols |
| backlog | A's symbol 14 is shifted 600 cycles early, which gives three closes in less than two symbol periods | 36 symbols | 60 symbols |
| unpaired | B's symbols 12 to 19 are shifted by 1,290 cycles, so that each ends 100 cycles after A's next symbol with the position of the one before, and B's symbol 20 is left out | 30 symbols | 30 symbols |
| overrun | symbols 12 to 17 of both polarizations come 750 cycles apart | 30 symbols | 30 symbols |
| front_busy | symbols 12 to 20 come 1,446 cycles apart, with B's symbols 12 to 19 723 cycles after A's, so that every symbol closes alone and the closes come twice a symbol | 30 symbols | 60 symbols |
| orders_lost | the frames of the table below, from the first whole pilot cycle (cycle 1, symbols 6 to 47) | 140 symbols | 224 symbols |

| Cycle | Frame of A | Frame of B |
|---|---|---|
| 1 | order 2, next 6, count 3 | order 2, next 8, count 2 |
| 2 | the same with count 2 and a wrong CRC | the same with count 1 and a wrong CRC |
| 3 | the same with count 1 | order code 7, next code 6, count 1, CRC right |
| 4 | order 6, no change pending (full run: next 4, count 2) | order 8, no change pending |
| 5, full run | order code 0, next 4, count 1 | order 8, next code 6, count 1, request 4 |
| 6, full run | order 4, no change pending | order 8, no change pending |

The far end of `orders_lost` sends order 2 on A up to cycle 3, 6 from cycle 4 and 4 from cycle 6, and order 2 on B up to cycle 2 and 8 from cycle 3.

### Expected outputs

The records, frames and pairing events of every case but `overrun`, `front_busy`, `slot_leak` and `backlog` come from the three steps above, the pairing events with their cycles. A cut symbol gives the position tracker's reference no detection, and one cut at bin 0 is left out of it altogether, because the tracker then sees no start. In the other four cases the unit's pairs differ from those of the pairing reference, whose reader is always ready, because the unit drops closes while its front is busy and holds three slots per receiver until its producer has read them. Their records are compared with `IntegerEstimator` run on the pairs that the unit made, in its order (replay), and their events are checked by the rules below without a reference. `IntegerEstimator` has no pairing of its own in any case, so the events and the choice of pairs are checked only against the pairing reference and these rules.

### Checks

Every check of the table above applies, except the pairing events in the replay cases. These are added.

| Check | Rule |
|---|---|
| event cycles | every late, overrun, broken, skipped and crowded pulse at the cycle of the pairing reference |
| orders sent | in `orders_lost`, the orders of every record equal those that the far end sends in the record's pilot cycle, and every change sent appears in the records |
| stimulus | each case must contain its events, as for the other cases |

Three checks of the chapter's rules print lines of their own, named after the case (for example `late/outcome`), after the case's own line has passed.

| Line | Rule |
|---|---|
| outcome | every symbol sent whole, with fd_ok and a locked position, is in a record or raises late_a or late_b within 4 cycles of its last bin, overrun within 3 cycles of its first bin, or skipped within 544 cycles of its last bin (the hold limit and 4), and every cut symbol raises broken no later than 2 cycles after the next symbol's first bin |
| symbol_rate | no symbol that starts 1,437 cycles or more after the one before of its polarization is lost to an overrun, because three slots per receiver are enough at the symbol rate (unit chapter, Schedule) |
| held | in `crowded`, the record of every crowded close leaves 1,441 cycles or less after the one before, as the port table describes crowded ("record held for the minimum spacing") |

### Results

Runs of 21 December 2026 on the unit of commit b0cb4f5, with `rtl/channel_estimator` unchanged. The quick rows were run with Verilator and again with `--simulator icarus`, with the same lines. Events are counted as A / B where they belong to a polarization.

| Case | Run | Records bit exact | Events | Chapter lines |
|---|---|---|---|---|
| late | quick | 33 of 33, 5 single | late 1 / 1, 2 crowded | outcome and symbol_rate pass |
| late | full | 57 of 57, 7 single | late 2 / 1, 4 crowded | outcome and symbol_rate pass |
| deadline_edge | quick | 21 of 21, 4 single | late 0 / 1 | outcome fails: B's symbol 12 is in no record and raises no late |
| deadline_edge | full | 37 of 37, 4 single | late 0 / 1 | outcome fails in the same way |
| slot_leak | quick | 33 of 33, 12 single (replay) | overrun 5 / 0, 5 crowded | outcome fails on A's symbol 20, symbol_rate on A's symbols 23, 26, 29, 32 and 35 |
| slot_leak | full | 57 of 57, 28 single (replay) | overrun 13 / 0, 13 crowded | the same, with every third symbol of A lost up to symbol 59 |
| broken | quick | 33 of 33, 12 single | broken 1 / 1, 1 crowded | outcome fails: B's symbol 22 cut at bin 0 raises no broken, and B's symbol 23 is in no record |
| broken | full | 57 of 57, 16 single | broken 2 / 2, 3 crowded | outcome fails in the same way |
| crowded | quick | 27 of 27, 3 single | late 1 / 0, 2 crowded | held fails: the record of the close at cycle 31,613 leaves 1,608 cycles after the one before |
| crowded | full | 47 of 47, 3 single | late 1 / 0, 3 crowded | held fails in the same way (1,620 cycles) |
| backlog | quick | 34 of 34, 19 single (replay) | overrun 5 / 5, 8 crowded | symbol_rate fails: every fourth symbol of each polarization is lost from symbol 17 on |
| backlog | full | 58 of 58, 37 single (replay) | overrun 11 / 11, 14 crowded | symbol_rate fails in the same way up to symbol 58 |
| unpaired | quick and full | 27 of 27, 16 single | none | outcome fails: B's symbols 12 to 19 and 21 are in no record and raise nothing |
| overrun | quick and full | 24 of 24, 1 single (replay) | overrun 3 / 3, in the burst, 1 crowded | outcome and symbol_rate pass |
| front_busy | quick | 28 of 28, 20 single (replay) | late 1 / 0, overrun 4 / 2, 5 skipped, 14 crowded | symbol_rate fails on A's symbols 17, 21, 25 and 29 and B's 23 and 27 |
| front_busy | full | 58 of 58, 50 single (replay) | late 1 / 0, overrun 11 / 10, 5 skipped, 22 crowded | symbol_rate fails in the same way up to symbol 59 |
| orders_lost | quick | 137 of 137, 6 frames | none | order 6 on A from cycle 4 and 8 on B from cycle 3, outcome and symbol_rate pass |
| orders_lost | full | 221 of 221, 10 frames | none | orders 6 and 4 on A from cycles 4 and 6, 8 on B from cycle 3, outcome and symbol_rate pass |

The quick rows are from `python3 tb/channel_estimator/run.py --quick` (all seventeen cases in 110 s with the Verilator build, on a shared machine), the full rows from `python3 tb/channel_estimator/run.py` with `--case` for each of these ten cases, and the Icarus runs from `python3 tb/channel_estimator/run.py --quick --simulator icarus` with the same ten cases. The failing chapter lines are known misses in tb/run_tests.py.

In `slot_leak` A's symbol 20 is taken into the pairing in the cycle of the close, after the close has read its pending symbols, so it stays pending into the next window. A's symbol 21 opens that window and overwrites it, and the slot of symbol 20 is never released. From then on A has two slots, and every third symbol of A is lost. In `deadline_edge` the same happens to B, but there B's stale symbol is used at the next close, where its position does not match and it is released, and B's next symbol is dropped as late. In `backlog` and `front_busy` the unit falls one record behind the closes and does not catch up at the symbol rate, because a record can leave only 1,439 cycles after the one before and an overrun of one polarization still leaves a record to send. In `unpaired` and `broken` the symbol after a missing one carries the lock of the symbol before it with a position one behind, so the pairing drops it as a mismatch without an event.

### Failure checks

| Fault | Result line |
|---|---|
| the close one cycle after the deadline (`timer >= DEADLINE_COUNT + 1`), in a copy of the unit | `late record 10 (segment 0, cycle 21285) header field blanked_b: expected 0, got 1`, and `deadline_edge record 9 (segment 0, cycle 19849) header field blanked_b: expected 1, got 0` |
| late_b one cycle later, in a copy of the unit | `late pairing events at other cycles than the reference, first ('late', 18477, 1)` |
| every order code taken as valid, in a copy of the unit | `orders_lost record 129 (segment 0, cycle 192653) header field order_b: expected 8, got 12` |
| no countdown after a lost frame, in a copy of the unit | `orders_lost record 88 (segment 0, cycle 133614) header field order_b: expected 8, got 2` |
| the same fault in the unit and in the testbench's `Orders` | `orders_lost record 87 (cycle 132175, pilot cycle 3) order_b: the far end sends 8, got 2` |
| skipped no longer raised by a dropped close, in a copy of the unit | `front_busy the stimulus does not give a close dropped with the front busy` |
| `orders_lost` with its frames from cycle 0, which the tracker has not yet locked | `orders_lost record 83 (cycle 126415, pilot cycle 3) order_b: the far end sends 8, got 2` |
| `front_busy` with B's symbols 12 to 19 750 cycles after A's and the symbols 1,440 cycles apart, so that A's symbols are late in B's windows | `front_busy the stimulus does not give a close dropped with the front busy` |

The outcome, symbol_rate and held lines fail on the unit as it is (results above), and `late/outcome` and the other passing lines pass on the same code.

### Limits

- The pairing reference and the unit share the close-cycle fault of `deadline_edge`, so that case passes its record check and fails only its outcome line.
- The replay cases check the unit's records given its own pairs, and the pairs themselves only through the outcome and symbol_rate lines. A pair that the unit forms wrongly from two symbols it has taken is not caught there.
- A symbol with fd_ok low or without a locked position is left out of the outcome line, because the chapter gives it no event.
- Events are attributed to symbols by cycle windows, so in a case with many events an event of one symbol could stand in for another's.
