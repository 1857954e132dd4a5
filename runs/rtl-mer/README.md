# MER of the RTL receive path

The whole receive path of `xpic_modem_top` is simulated in Verilator from the ADC pins to the soft-symbol pins on the model's IF words, and the MER after each decision pass is taken from the RTL. The top-level testbench of `tb/top` plays the files, and the probes of that testbench record the estimator's records and the outputs of the three passes of the `passes` instance (`decision_chain`). Four figures are formed per run, over both streams and the data bins of every measured record:

| Stage | Taken from | Model counterpart |
|---|---|---|
| Continual | out_s of pass 1 (separated bins), turned back by the record's transmit phases (gain_a, gain_b) | `continual` of `receive_chain.soft_symbols` |
| Pass 1 | out_z of pass 1 | `pass1` |
| Pass 2 | out_z of pass 2 | `pass2` |
| Pass 3 | out_z of pass 3, the values that reach `soft_demapper` | `pass3` |

Beside the RTL figures the run gives two model figures for the same transmitted symbols. The aligned model is the bit-exact chain of the top-level test (runs/top-rx), which pairs the records as the RTL must, starts the estimator at the RTL's first record and follows the orders in force from the service frames. Its figures equal the RTL's whenever the records are bit-exact. The second model runs as `receive_chain.soft_symbols` runs, from the first symbol that both polarizations delivered and with 1024-QAM in force from the start.

## Conditions

| Item | Setting |
|---|---|
| Channel | seed 1, 38 dB SNR, 20 dB cross-polar discrimination, multipath, the default of `model.xpic.vectors` |
| Phase noise | all four oscillators, or none |
| Offsets | transmit 46 and 47 kHz, receive −79.8 and +44 kHz, ADC clocks +10 and −8 ppm against the far-end DAC |
| Service channel | a good frame in every pilot cycle announcing 1024-QAM on both polarizations |
| Length | 2,400 symbols in each ADC file, leads of 8,192 and 8,878 idle words |
| Warm-up | the first 2,000 records of the RTL, measured from record 2,000 to the end (386 records, 308,800 data symbols) |
| Testbench clocks | ADC A and B at +10 and −8 ppm without drift, reference at +30 ppm drifting ±20 ppm, companion always ready |

The ADC clocks of the testbench are held at the model's offsets against the far end, because the top-level test's offsets of +75 and −80 ppm move the two files apart by about 4.5 µs in 1,400 symbols, beyond the pairing deadline of 360 cycles (5.1 µs). The reference clock keeps its drift, which changes only the cycles on which samples arrive.

## Warm-up

runs/model-mer warms up for 2,000 symbols and measures 400. This run measures from the RTL's record 2,000, which is transmitted symbol 2,013, because the first record leaves the estimator only after B's `symbol_sync` has locked and its position tracker has locked on its fourth record (transmitted symbol 13). The last 8 records of each file are not delivered whole, so 386 records are measured instead of 400. The warm-up covers the first 71 records, in which 4-QAM is in force until the first good service frame has been received, and it brings every data-capable bin to at least 47 channel samples, as in runs/model-mer. The model of runs/model-mer is the float link model with its own seed and the channel applied to the bins, so its figures are not expected to equal these.

## Results

`python3 tb/top/run.py --build build/mer --mer` (2,400 symbols and a warm-up of 2,000 records are the defaults), 20 December 2026, commit ffe926c in a fresh worktree, 1,696 s.

MER in dB over both streams. The RTL and the aligned model agree in every figure, because every record is bit exact.

| Phase noise | Records bit-exact | Continual | Pass 1 | Pass 2 | Pass 3 | Second model: continual, pass 1, 2, 3 |
|---|---|---|---|---|---|---|
| four oscillators | 2,386 of 2,386 | 33.09 | 33.12 | 34.59 | 34.82 | 33.08, 33.12, 34.71, 34.96 |
| none | 2,386 of 2,386 | 36.42 | 36.45 | 36.88 | 36.88 | 36.43, 36.44, 36.89, 36.89 |

Both polarizations locked, and every fd record and nco_step change of both files matched the model (2,373 and 2,381 records with phase noise, 2,374 and 2,381 without). 56 service frames were good on each polarization, and 1024-QAM was in force from record 71 on. In each case 1,908,800 soft-symbol words left the pins bit exact. The four oscillators cost 2.06 dB after pass 3 against the same link without phase noise (36.88 dB), close to the 2.07 dB of runs/model-chain and twice the 1 dB of the specification.

```
PASS four_oscillators/mer RTL continual 33.09, pass1 33.12, pass2 34.59, pass3 34.82 dB over 386 records from record 2000 (transmitted symbols 2013 to 2398, orders [(10, 10)]); aligned model continual 33.09, pass1 33.12, pass2 34.59, pass3 34.82; model from its first pair with 1024-QAM from the start continual 33.08, pass1 33.12, pass2 34.71, pass3 34.96 over 386
PASS no_phase_noise/mer RTL continual 36.42, pass1 36.45, pass2 36.88, pass3 36.88 dB over 386 records from record 2000 (transmitted symbols 2013 to 2398, orders [(10, 10)]); aligned model continual 36.42, pass1 36.45, pass2 36.88, pass3 36.88; model from its first pair with 1024-QAM from the start continual 36.43, pass1 36.44, pass2 36.89, pass3 36.89 over 386
```

## Worst converter-clock offset, with bit errors

`python3 tb/top/run.py --build build/mer_ppm10 --mer --adc-ppm 10 -10`, 21 December 2026, commit 5e75720, 1,081 s. The ADCs run at +10 and −10 ppm against the far-end DAC, the largest difference that converter clocks of ±5 ppm at both ends allow (specification, Constants), and the testbench clocks of ADC A and B are set to the same offsets. The other conditions are those above. The run counts pre-FEC bit errors from the signs of the soft-symbol words at the pins over the measured records, with an LLR of zero counted as an error.

| Phase noise | Records bit-exact | Continual | Pass 1 | Pass 2 | Pass 3 | Bit errors at the pins | Second model, pass 3 |
|---|---|---|---|---|---|---|---|
| four oscillators | 2,386 of 2,386 | 33.06 | 33.12 | 34.70 | 34.96 | 28,123 in 3,088,000 (9.1 × 10⁻³) | 34.95 |
| none | 2,385 of 2,385 | 36.45 | 36.49 | 36.90 | 36.90 | 2,170 in 3,080,000 (7.0 × 10⁻⁴) | 36.92 |

The same command on commit 1032b17 (`--build build/mer_ppm10_final`, 1,124 s), with the estimator's weights in s17.8 and the register between the front ends and symbol_sync, gave the same MER to 0.01 dB: 33.06, 33.12, 34.70 and 34.96 dB with all four oscillators and 28,104 bit errors at the pins, and 36.44, 36.49, 36.89 and 36.90 dB without phase noise and 2,171 bit errors, every record and word bit exact with the model.

The four oscillators cost 1.94 dB after pass 3 at this offset, against 2.06 dB in the run above at +10 and −8 ppm on commit ffe926c. The estimator's pairing fix of commit 50c5e6f lies between the two runs, and the link of this run differs from the one above only in B's offset, so the two figures do not separate the causes. The RTL and the aligned model agree in every figure and word.

## Run on the RTL of full run 20

The same command on commit 249083b (`--build build/top/mer_ppm10`, 1,962 s), whose RTL holds every product in its multiplier's own register and carries the repairs at the ports, gave exactly the figures of commit 1032b17: 33.06, 33.12, 34.70 and 34.96 dB with all four oscillators and 28,104 bit errors at the pins, 36.44, 36.49, 36.89 and 36.90 dB without phase noise and 2,171 bit errors, every record and word bit exact with the model. The default offsets (+10 and −8 ppm, `--build build/top/mer`, 1,930 s) gave 34.97 dB after pass 3 with the four oscillators (27,450 bit errors) and 36.93 dB without phase noise (2,135), 1.96 dB apart, also bit exact.

## Run on the RTL of full run 21

The same command on commit 177e44e (`--build build/top/mer_ppm10`, 779 s), whose RTL sends every pair taken across a change of blanking and changes only the transmit chain, gave exactly the figures of commit 1032b17: 33.06, 33.12, 34.70 and 34.96 dB with all four oscillators and 28,104 bit errors at the pins, 36.44, 36.49, 36.89 and 36.90 dB without phase noise and 2,171 bit errors, every record and word bit exact with the model. The default offsets were not run again.

## Weight-engine fault found by this run

The run on commit 96f8efd (1,588 s) failed the case without phase noise. 42 records differed from the model, first in w_aa_i: in records 365 to 385 of bin 129 (−65,536 against 3,561) and in records 2,006 to 2,026 of bin 46 (65,535 against −30,006). Both came from the weight refresh of the bin after the record before.

| Bin | Refresh after record | Channel words (4Ĥ, s18.17, AA, AB, BA, BB, i and q) | σ² | Model weights (s17.12) |
|---|---|---|---|---|
| 129 | 364 | 3612, 21988, 2044, −1616, 2860, −340, 17640, −14792 | 107,061 | 3561, −23847, −480, 2686, −2006, 2252, 18100, 14733 |
| 46 | 2,005 | −16044, −5020, 2540, 636, 1256, 1788, 20740, 9988 | 106,070 | −30006, 9599, 3122, −1759, 2931, 594, 20668, −10116 |

In both jobs the diagonal Gram term ends just under 2^37 after the gain shift, and the half LSB added for rounding carried it over the sign bit of the 38-bit adder in `channel_estimator_mmse`. The model rounds the term to 2^17 and clamps it to 131,071, and the RTL got −131,072, a negative determinant and eight saturated weights. A wrong weight in one bin corrupts the correlations of passes 2 and 3 over the whole record, so the 21 bad records inside the measured range took the RTL from 36.88 to 26.11 dB after pass 3. Commit ffe926c forms the rounding sum in 39 bits, and the smoke case `mmse_edge` of `tb/channel_estimator_smoke` holds both jobs and 40 more at the same rounding step.

| Phase noise, commit 96f8efd | Records bit-exact | Continual | Pass 1 | Pass 2 | Pass 3 |
|---|---|---|---|---|---|
| four oscillators | 2,386 of 2,386 | 33.09 | 33.12 | 34.59 | 34.82 |
| none | 2,344 of 2,386 | 26.02 | 26.00 | 26.10 | 26.11 |

## Earlier runs

Earlier runs on earlier states of the then uncommitted estimator are kept for the findings they gave. The run of 21:16 already gave the weight errors above, with pass 1 at 35.57 dB in the aligned model before the later change to the model's weights (36.45 dB now).

| Run | Phase noise | Records bit-exact | Continual | Pass 1 | Pass 2 | Pass 3 | Second model, pass 3 |
|---|---|---|---|---|---|---|---|
| 1,600 symbols, warm-up 1,200 (20:09) | four oscillators | 1,586 of 1,586 | 33.15 | 33.17 | 34.65 | 34.88 | 35.00 |
| | none | 1,565 of 1,586 | 36.47 | 35.55 | 36.82 | 36.85 | 36.87 |
| 2,400 symbols, warm-up 2,000 (20:31) | four oscillators | 2,385 of 2,386 | 33.09 | 33.10 | 34.59 | 34.82 | 34.96 |
| | none | 2,323 of 2,386 | 26.02 | 25.90 | 26.10 | 26.11 | 36.88 |
| 2,400 symbols, warm-up 2,000 (21:16) | four oscillators | 2,386 of 2,386 | 33.09 | 33.10 | 34.59 | 34.82 | 34.96 |
| | none | 2,344 of 2,386 | 26.02 | 25.90 | 26.10 | 26.11 | 36.88 |

The earlier runs also carried a stale llr_b in one bin after a refresh (bin 431 in records 8 to 28 of both runs without phase noise, 10,275 against 11,230 in the second, and bin 428 in record 9 of the second run with phase noise), which the final run no longer shows. An llr gain changes no equalized value, so these records kept the MER of the aligned model. The weight errors of the second run without phase noise are those of the final run.

## Start on one polarization

The second model gives 0.12 to 0.14 dB more after pass 3 with phase noise than the RTL and the aligned model, and 0.01 to 0.02 dB more without it. The RTL begins with 9 records on B alone, because A's `symbol_sync` locks later than B's (after sample 12,895 against 7,711 in the 1,600-symbol run with phase noise) and each position tracker locks on its fourth record. The aligned chain started at its first 2×2 record instead, with 1024-QAM from the start, gave 35.01 dB after pass 3 on the records of the 1,600-symbol run, against 34.88 dB from the RTL's start (`build/top_soft/orders_test.py`, not kept). The 9 single-polarization records at the start therefore still cost 0.13 dB after 1,200 records. The estimator state that carries this is not found yet.

## Check seen to fail

`mer` passes when the RTL's four figures equal the aligned model's within 0.005 dB and 1024-QAM is in force in every measured record. With pass 2's equalized bins put in place of pass 1's in a copy of `rtl_stages`, on the captures of a 200-symbol run without phase noise, it failed (pass 1 35.80 dB against 35.11 dB). It also failed on the weight-engine fault above without any change.

## Not checked

* One seed and one channel per case, 386 measured records.
* The LLR bit errors of the soft symbols are not counted.
* `--threads 4` ran at 11 µs of simulated time per second on the loaded build machine, against 85 to 91 µs/s with one thread, so the run uses one thread.
* The companion holds ss_ready high, so the MER run does not exercise backpressure. The top-level test does.
