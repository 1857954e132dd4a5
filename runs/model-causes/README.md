# Causes of two model misses

Two scripts look for the causes of the known misses of `model/tests/test_receive_chain.py`. Both were run on 20 December 2026 on the model of commit d5b6f4a.

| Command | Time |
|---|---|
| `python3 model/scripts/clean_link_cause.py --study --pull-in 4 6 [--model folder]` | about 2.5 minutes |
| `python3 model/scripts/window_pull_in.py [--search first] [--seeds N]` | about 2.2 minutes |

Each exits with 1 while its fault is present. clean_link_cause.py exited with 1 on the committed model (pass 3 at 35.44 dB against 40 dB) and with 0 on a copy with the weight-engine change below (48.56 dB). window_pull_in.py exited with 1 with the specified search rule (7 windows outside the bound) and with 0 with `--search centre --seeds 0`. Since the centre became the specified rule, the script takes it by default and keeps the earlier rule as `--search first`. On 21 December 2026 it exited with 0 by default (no window outside the bound, six seeds) and with 1 with `--search first --seeds 0` (7 windows outside).

## Soft symbols on a clean link

On the clean link of test_soft_symbols_on_a_clean_link the integer estimator's record took pass 1 to 30.59 dB and pass 3 to 35.44 dB, where the float estimator gives 49.44 and 50.40 dB. The fields of the float record were put into the integer record one at a time:

| Record | continual | pass 1 | pass 2 | pass 3 |
|---|---|---|---|---|
| integer | 47.83 | 30.59 | 34.64 | 35.44 |
| integer with the float gain, phase state, llr_gain or y | 35.8 to 47.8 | 30.58 to 30.59 | 34.63 to 34.65 | 35.43 to 35.47 |
| integer with the float weights | 38.52 | 49.03 | 50.23 | 50.24 |
| float | 49.45 | 49.44 | 50.40 | 50.40 |

The weights are the cause. At a continual pilot of one polarization the other polarization is null, so the other channel column is never sampled and stays zero, and its Gram diagonal is σ² alone. The weight engine scales the Gram terms by one shift set by the larger diagonal, which leaves a few LSB of the small one. On a link without noise σ² keeps falling and the error grows, from 0.5 % on the continual bins at the first symbol to 32.1 % at symbol 82. Pass 1 takes its common gain and phase from 16 pilots a stream, 6 of them continual, so every bin of the symbol is turned and scaled wrongly. The timing, the rotation, the DQPSK states, the path phases and the noise of the two estimators agree closely (0.0004 sample, 0.15 %, equal, 0.5° and 1.1°, a factor 1.4).

Taking the other diagonal term in place of the zero column's makes the result exact, because the weights do not depend on that term then. With that change the test link gives 47.77 dB after pass 1 and 48.56 dB after pass 3. A smaller second cause is the first update: the second symbol after reset reads the all-zero channel from before the previous update, so its path phases are 0° where the float estimator measures 2.8°.

| Model | Test link, pass 1 / pass 3 | Study link without phase noise | Study link, four oscillators |
|---|---|---|---|
| commit d5b6f4a | 30.59 / 35.44 | 34.96 / 35.68 | 32.09 / 33.52 |
| zero-column change | 47.77 / 48.56 | 35.36 / 35.69 | 32.10 / 33.52 |
| float estimator | 49.44 / 50.40 | 35.38 / 35.69 | 32.13 / 33.53 |

The study link is mer_study.py's channel with seed 7, 126 symbols of warm-up and 42 measured.

Two more faults of the integer arithmetic showed while the change was tried. The timing word θ = sat18(rnd(T, 8)) holds only ±4 samples, and every window slip adds one. With B's windows moved 4 samples early and slipped back, the word saturated 122 times and the integer estimator fell to 10.89 dB against 35.69 dB for the float one. Wrapping the word at 2^24, where every bin's ramp has turned a whole number of times, gives 35.68 dB. The llr_gain of the integer estimator is four times the 4g/N0 of the decision-pass chapter, because its numerator 2^62 takes 4g as 2 instead of 1/2. At 38 dB SNR and 1024-QAM, 99.2 % of the integer LLRs sit at ±3 against 84.9 % from the float record.

## Windows on a clean link

In SEARCH the candidate is the first sample with the period's largest metric. On a link without noise the sign metric holds its largest value for the last five samples of the symbol, so B's grid was placed 4 samples early, as the rule specifies. The timing loop then pulls it in at its designed rate (slips at grids 17, 23, 28 and 33, no overshoot over 90 symbols). With every sample counted as usable the candidate and the windows do not change, so bb_ok plays no part. A window 0 to 16 samples early costs no MER with the ideal equalizer (49.33 to 49.40 dB).

Taking the centre of the run of samples that share the largest metric instead of the first was tried on a copy of the model, over six seeds and both polarizations (12 runs a row):

| Rule | Noise | Mean start error | Worst | Windows outside ±3.5 | Longest pull-in |
|---|---|---|---|---|---|
| first (specified) | none | −1.08 | −4 | 12 | 25 symbols |
| centre | none | 0.00 | −2 / +1 | 0 | 16 symbols |
| first (specified) | 38 dB | −0.58 | −3 | 0 | 27 symbols |
| centre | 38 dB | −0.17 | −2 / +1 | 0 | 27 symbols |

The symbol_sync RTL matches the model bit for bit, so the rule can change only in both together, and it has not been changed.

Not checked: the clean-link cause rests on one seed, and the study runs use one seed and 168 symbols. The pull-in case applies an ideal phase ramp for each slip instead of running symbol_sync.
