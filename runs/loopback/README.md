# One modem heard through its own channel

The testbench of `tb/loopback` runs one `xpic_modem_top` whose DAC lanes reach its own two ADCs through the channel of the two-end testbench, so the image is its own far end (`tb/loopback/README.md` describes the bench, the companion device and the checks). Each case stops an ADC clock in traffic or lets the transmit frequency loop step before a switch to 256-QAM, and every soft symbol at the ss pins is compared with the bytes that the transmit chain read for its symbol. All runs below were made on 21 December 2026 with Verilator 5.046 on one thread a simulation, up to three simulations side by side, and the figures are from `report.txt` of each run.

## Runs on the RTL before the repairs

| Run | Command | Wall time |
|---|---|---|
| every case but two loop seeds | `python3 tb/loopback/run.py --build build/loopback/before --jobs 3`, at 18:40 | 10 min with the build (2 min 10 s) |
| loop seeds 2 and 3 | `python3 tb/loopback/run.py --build build/loopback/before --case loop_step_seed2 --case loop_step_seed3 --jobs 2`, at 18:51 | 6 min |
| quick set as CI runs it | `python3 tb/run_tests.py --quick --group units --filter loopback -j 1`, at 19:11 | 344 s with the build, `10 passed, 14 failed` |

A simulation covers about 70 µs of link time a wall second. The quick cases took 48 to 160 s each and the loop cases 282 to 342 s.

With ADC B stopped 1.25 ms after mode_2x2, every survivor symbol of stream A in the next millisecond was wrong, about 560 of its 800 LLRs zero and 30 to 45 of the wrong sign, as the single-polarization weights of most bins had never been computed. Stopping A gave the same on B. In both runs the first single-polarization pair carried the lost stream with zero LLRs and its erased bit clear, and the survivor lost one sent symbol and repeated another, which is the short record spacing of an erased stream.

```
FAIL survivor_early_loss_b/survivor_early_loss ... 49 survivor symbols of stream A in the next 1.0 ms, 49 not right (1824 wrong and 27761 zero LLRs in all, the first at 1.719 ms with 5 wrong and 642 zero LLRs)
FAIL survivor_early_loss_b/record_spacing ... 1 of the next 49 stream-B symbols without the erased bit or with a nonzero LLR; survivor A over 54 pairs from five before the loss: 1 sent symbols lost, 1 repeated, 0 not recognized
```

With ADC A stopped 6.07 ms after the soft symbols became right, none of B's symbols was wrong, but 30 of the 48 sent data symbols of the millisecond never reached the bus, because the record took A's filler bit from the lost receiver's cross path.

```
FAIL survivor_filler/survivor_filler soft symbols right from 1.265 ms; ADC A stopped at 7.335 ms; 18 survivor symbols of stream B in 1.0 ms: 30 sent data symbols missing, 0 repeated, 0 not recognized, 0 not right
```

With ADC B stopped 6 ms after mode_2x2 the image blanked B for itself, but ORDER_IN_FORCE read 0x2222 throughout, so the companion kept offering A and B blocks and stream A carried 51 B blocks after the stop. The companion that ignores the blanking gave the same, and COUNTER 10 did not move while 2,425 B bytes were offered between its two reads.

Whether a loop step spoils the estimates depends on the measurements the loop makes. With the transmitters 14.5 kHz apart, the runs with walk seeds 1 and 2 passed every check, and seed 3 lost 73 of 587 4-QAM pairs from 2.03 ms, after the first shift at 1.86 ms, and sent 256-QAM with zero LLRs on every label bit, most on bits 4 to 7. An earlier version of the bench, which opened the channel 25 µs sooner, failed seed 1 the same way. With 17 kHz, 160 pairs were lost and bits 4 to 7 were zero in every word. The switch to 256-QAM landed at 14.91 ms in every run.

```
FAIL loop_step_seed3/loop_256_confidence 214 stream symbols at 256-QAM: zero LLRs by label bit [10634, 10469, 21086, 21186, 41895, 41850, 83826, 83826], 0 of the wrong sign, 0 not recognized; mean |LLR| 0.95 against 3.00 at 4-QAM, at least 0.688 of it wanted
FAIL loop_step_17k/loop_256_confidence 214 stream symbols at 256-QAM: zero LLRs by label bit [44830, 44807, 82650, 82530, 85600, 85600, 85600, 85600], 0 of the wrong sign, 0 not recognized; mean |LLR| 0.13 against 3.00 at 4-QAM, at least 0.688 of it wanted
```

The record spacing fault did not show at the 6 ms stops, whose first single-polarization pair was right, so it depends on where in the record sequence the loss falls.

## Runs on the repaired RTL

The repairs reached the worktree at 20:27. The estimator computes the single-polarization weights of both survivors in the same refresh as the 2×2 weights of each bin, takes the filler bit of the survivor's own polarization and decodes no frame of a lost receiver's own polarization. The division of the decision solve runs its 17 steps for every centre tap. ORDER_IN_FORCE and ORDER_SCHEDULE show the blanking in force and the blanking from the next boundary, and the intake drops and counts a byte without cb_first where a pair must start. Each transmit correction is applied in steps of at most 64 NCO steps a symbol.

| Run | Command | Wall time |
|---|---|---|
| every loopback case | `python3 tb/loopback/run.py --build build/loopback/after --jobs 3`, at 20:28 | 17 min 27 s with the build (2 min 29 s) |
| blanking cases on two images | `python3 tb/loopback/run.py --build build/loopback/after --case blanking_companion --case blanking_ignored --jobs 2`, at 20:56 | 9 min 51 s |
| quick set as CI runs it | `python3 tb/run_tests.py --quick --group units --filter loopback -j 1`, at 21:06 | 289 s with the build, `16 passed, 0 failed` |

Every check passed, the two blanking cases taking 585 s each for 11 ms of two images. The survivor of an early loss was right from its first single-polarization symbol on both polarizations, the record spacing held at both losses, and with A stopped late every one of the 49 sent data symbols of B reached the bus. The four loop runs kept 4-QAM right through 74 to 91 changes of the shift words and sent 256-QAM with every LLR at ±3, the 17 kHz run switching at 18.33 ms instead of 14.91 ms.

```
PASS survivor_early_loss_b/survivor_early_loss ADC B stopped at 1.635 ms, 1.25 ms after mode_2x2; first single-polarization pair at 1.740 ms; 49 survivor symbols of stream A in the next 1.0 ms, 0 not right
PASS survivor_filler/survivor_filler soft symbols right from 1.266 ms; ADC A stopped at 7.335 ms; 49 survivor symbols of stream B in 1.0 ms: 0 sent data symbols missing, 0 repeated, 0 not recognized, 0 not right
PASS loop_step_17k/loop_256_confidence 212 stream symbols at 256-QAM: zero LLRs by label bit [0, 0, 0, 0, 0, 0, 0, 0], 0 of the wrong sign, 0 not recognized; mean |LLR| 3.00 against 3.00 at 4-QAM, at least 0.688 of it wanted
```

The loopback versions of the blanking cases failed on the repaired RTL, because B was never blanked. The estimator now decodes no frame of a lost receiver's own polarization, so the request to blank B, which travels in B's frame, can reach only another image. The blanking cases were therefore moved to `link_tb`, two images with the near end losing ADC B. The first run there counted 5 of the 48 A blocks of the window as missing, which were still in the FIFOs and the receiver when the run ended 0.3 ms after the window, so the cases now run 0.8 ms longer and the checks ask for 0.6 ms after the window. In the second run the far end blanked B, its ORDER_IN_FORCE showed tx_blank_b at every poll in the window, every A block reached the near stream A, and no B block did. With the companion ignoring the blanking, COUNTER 10 rose by exactly the 4,800 B bytes offered between its reads.

```
PASS blanking_companion/blanking_follows from 8.885 ms over 1.0 ms: B blanked by the transmitter, ORDER_IN_FORCE tx_blank_b 1 at every poll; 4800 bytes offered for A in 48 blocks and 0 for B in 0; 0 A blocks never reached A; after the stop stream A carried 0 B blocks, 0 A blocks twice and 0 symbols that match no offered block
PASS blanking_ignored/blanking_ignored B blanked by the transmitter in the window; companion offering A and B blocks: 4800 bytes for A and 4800 for B; 0 A blocks never reached A; stream A carried 0 B blocks and 0 symbols that match no offered block; COUNTER 10 rose by 4800 between 8.888 and 9.891 ms while 4800 B bytes were offered (within 180)
```

| Case | Check | Before the repairs | After |
|---|---|---|---|
| survivor_early_loss_b | survivor_early_loss | 49 of 49 symbols wrong | pass |
| | record_spacing | 1 lost, 1 repeated, B not erased | pass |
| survivor_early_loss_a | survivor_early_loss | 49 of 49 symbols wrong | pass |
| | record_spacing | 2 lost, 1 repeated, A not erased | pass |
| survivor_filler | survivor_filler | 30 of 48 symbols missing | pass |
| blanking_companion | blanking_follows | 51 B blocks on A, no tx_blank_b (loopback version) | pass (two images) |
| blanking_ignored | blanking_ignored | 51 B blocks on A, COUNTER 10 unchanged (loopback version) | pass (two images) |
| loop_step, seeds 1 and 2 | loop_4qam, loop_256_confidence | pass | pass |
| loop_step_seed3 | loop_4qam | 73 of 587 pairs wrong | pass |
| | loop_256_confidence | zero LLRs on every label bit, mean 0.95 | pass |
| loop_step_17k | loop_4qam | 160 of 586 pairs wrong | pass |
| | loop_256_confidence | bits 4 to 7 zero everywhere, mean 0.13 | pass |

## Planted faults

Before the repairs each check failed on its planted fault wherever it passed on the run's own logs: loopback_running in every case, and loop_4qam, loop_switch and loop_256_confidence on the loop runs that passed. survivor_early_loss, record_spacing and survivor_filler were evaluated on the logs of the loopback blanking run, where they passed, and each failed on its fault there. On the repaired RTL every check passed on its run and failed on its planted fault, in every case. The first planted fault of loop_4qam, one wrong LLR ten pairs after the 4-QAM stretch began, went unseen, because the stretch then began after it, so the fault is now placed ten symbols after the first shift.

## Not checked

The blanking cases on two images were not run on the RTL before the repairs, whose loopback versions failed in the same checks. Defect 5 showed at 14.5 kHz on one walk of three, so a repair that left it rarer would still pass two of them. The record spacing fault showed only at the early stops. No case restarts a stopped clock, stalls the soft-symbol bus, adds noise or changes the channel during a run, and Icarus was not run.
