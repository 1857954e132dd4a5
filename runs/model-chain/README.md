# Receive chain on the model

The chain model takes the link from the transmitted bins to the converter words and back through the bit-exact unit models. `model/xpic/if_channel.py` makes the 16-bit words of both ADCs at 112 Msps. `model/xpic/receive_chain.py` runs `rx_front_end` and `symbol_sync` per polarization, with the `nco_step` of `symbol_sync` fed back to the rotator as the RTL runs it, and measures MER on the fd records. It then runs the integer channel estimator, the three integer decision passes, `soft_demapper` and `payload_bus` on those records. `model/xpic/vectors.py` writes the files for the top-level testbench.

All runs below were made on 20 December 2026 with Python 3.11 and NumPy 2.4.6.

## IF channel

| Stage | Model |
|---|---|
| Transmit | bins of `link.transmit()`, unitary 512-point IFFT, 64-sample prefix, 28 Msps |
| Interpolation by four | Kaiser-windowed sinc, 161 taps, β = 9, every fourth tap zero except the centre. Stopband 91.3 dB from 16.16 MHz, ripple ±0.00025 dB to 11.84 MHz |
| Transmit oscillators | the assumed profile `ODU_23G_MASK` of `phase_noise.py`, drawn at 28 Msps and interpolated linearly to 112 Msps, plus a fixed offset per polarization |
| Channel | `channel_response()` of `channel.py`. The path gains are recovered by least squares against `MULTIPATH_DELAYS` and applied as fractional delays at 112 Msps, so each prefix carries the tail of the symbol before it |
| ADC clock | word n is taken at far-DAC time n(1 + ppm × 10⁻⁶) + start, by a 16-tap Kaiser-windowed sinc (β = 12) |
| Receive oscillators and up-mix | phase noise and offset at the sampling instants, then Re(z e^{jπt/2}) with t in DAC samples, so the quarter-rate carrier is that of the far DAC |
| Noise | real and white over 0 to 56 MHz |
| Quantization | rounded and saturated to s16.15 |

The interpolator is a placeholder for the transmit-chain model, which will bring the two half-band interpolators of `transmit_chain`. The DAC hold response and the analog filters are not modelled.

A data bin of unit energy on a unit co-polar path reaches the baseband at `adc_rms` = 0.25 of full scale, the level that `decision_pass.FD_GAIN` assumes. The real IF then sits 15.7 dB below full scale (rms), and no word clipped in any run below. The SNR is the energy of a unit data bin against the noise energy of one bin, both after an ideal front end, which is the definition of `channel.py`. Real noise of variance σ² becomes complex baseband noise of variance σ² after the quarter-rate mix and the gain of two of the first half-band, so σ = `adc_rms` × 10^(−SNR/20) in full-scale units. A positive ppm makes the far DAC run fast against the ADC, as in `symbol_sync.make_signal()`.

The spectrum is checked by `model/tests/test_if_channel.py` on 40 symbols without noise or phase noise, with the ADC clocks at +60 and −45 ppm. The −6 dB band edges fall within one 27 kHz analysis bin of 28 ± 11.84 MHz, and the images and aliases stay at −84.4 dB or below against the median in the band, where the limit is −80 dB. The IF rms is 15.72 and 15.62 dB below full scale.

Each random quantity has its own generator spawned from the seed (data, channel, phase noise, noise), so turning the phase noise off leaves the data, channel and noise unchanged. The phase noise and the noise of ADC B are drawn over the whole run, so a shorter run is not the start of a longer one.

## Receive chain

The front end is decimated once and then rotated in blocks. When `symbol_sync` changes `nco_step` at update sample u, the steps after samples u to u + 4 keep the old word and the step after u + 5 takes the new one (`NCO_LATENCY`). This follows from the two unit chapters at 2.5 dp cycles per sample. The RTL can take the new word one sample earlier when the FIFO read pattern slips, so a closed-loop comparison at the top level is exact only while that does not happen (see the last section).

The ideal equalizer knows the response of every path at the frequency each bin leaves the far end (the bin plus the transmit offset), the interpolator and half-band responses and the exact window position of each record. Per symbol it fits the four complex path gains from the transmitted bins, which removes the common phase of the four oscillators and the residual offsets, and then inverts the 2×2 channel on every bin. It removes no inter-carrier interference, so with phase noise it stays below the passes. The estimator stage is `IntegerEstimator` of `estimator_integer.py`, which appeared in `model/xpic` during this work. Its record goes through three `integer_pass` calls with the three-tap span, `eq_outputs`, `soft_demapper.demap` and the `payload_bus` cycle model with ss_ready high. The estimator column is the separated output turned by the record's transmit phases. For comparison the floating-point `ChannelEstimator` with `decision_pass.quantize_record` can stand in (`integer=False`). The LLR bit errors count an LLR of zero as an error.

## Vector files

`python3 -m model.xpic.vectors --out DIR --symbols N --seed S [--ppm A B] [--snr DB|none]` writes:

| File | Content |
|---|---|
| `adc_a.hex`, `adc_b.hex` | one 16-bit word a line, four hex digits, word 0 first |
| `fd_a.txt`, `fd_b.txt` | one line per bin: fd_symbol, u, fd_i, fd_q, fd_ok, fd_slip, in decimal |
| `nco_a.txt`, `nco_b.txt` | bb sample index of each update sample that changed `nco_step`, and the new word |
| `state_a.txt`, `state_b.txt` | bb sample index and `sync_state` at every change |
| `soft.hex` | the 32-bit words leaving `payload_bus`, eight hex digits a line, 400 of stream A then 400 of stream B per symbol |
| `params.json` | the configuration, counts, MER, NumPy version and the SHA-256 of every file |

Word 0 of a file is front-end word 0, the first word after the release of the ADC reset. `--lead-words D` puts D invalid zero words ahead of it, for a testbench whose aligner delivers its first file word later. `--nco-latency` overrides the latency above. The soft-symbol words start at the first symbol that both polarizations delivered, where the estimator's symbol count (the two header bits) starts at zero. The estimator is given the transmitted pilot-cycle position, which the RTL has to find for itself. The default of 60 symbols takes about 14 s.

## Results

The link settings are those of `model/scripts/mer_study.py` (38 dB SNR, 20 dB discrimination, multipath, transmit offsets of 46 and 47 kHz, ADC clocks at +10 and −8 ppm, 1024-QAM on both polarizations), except that receive A is at −79.8 kHz (see below). Records are the fd records delivered. MER is in dB, and the estimator and pass columns count from the symbol given in the run. The first table uses the integer estimator.

| Run | Records A, B | Ideal equalizer | Estimator | Pass 1 | Pass 2 | Pass 3 | LLR bit errors |
|---|---|---|---|---|---|---|---|
| default vectors, 60 symbols | 42, 48 | 33.28 | | | | | |
| no noise, no phase noise, no offsets, 200 symbols, from symbol 150 | 187, 185 | 50.14 | 49.65 | 17.80 | 17.72 | 17.50 | 43,771 of 280,000 |
| the same without multipath | 187, 190 | 56.28 | 55.59 | 4.44 | 10.56 | 13.07 | 71,160 of 296,000 |
| phase noise, 2,400 symbols, from symbol 2,000 | 2,379, 2,389 | 33.46 | 33.07 | 33.11 | 34.59 | 34.83 | 4,961 of 3,032,000 |
| no phase noise, 2,400 symbols, from symbol 2,000 | 2,382, 2,388 | 36.83 | 36.50 | 35.58 | 36.88 | 36.90 | 651 of 3,056,000 |

The same runs with the floating-point estimator standing in:

| Run | Estimator | Pass 1 | Pass 2 | Pass 3 |
|---|---|---|---|---|
| no noise, no phase noise, no offsets | 49.84 | 49.86 | 52.13 | 52.13 |
| the same without multipath | 56.48 | 56.41 | 57.66 | 57.66 |
| phase noise, 2,400 symbols | 33.10 | 33.14 | 34.62 | 34.86 |
| no phase noise, 2,400 symbols | 36.53 | 36.54 | 36.92 | 36.92 |

Commands, from the repository root:

```
python3 -m model.xpic.vectors --out build/chain/vec1
python3 -m model.xpic.vectors --out build/chain/final/clean --symbols 200 --seed 1 --snr none --no-phase-noise --ppm 0 0 --tx-offset 0 0 --rx-offset 0 0 --passes 150
python3 -m model.xpic.vectors --out build/chain/final/clean_flat --symbols 200 --seed 1 --snr none --no-phase-noise --no-multipath --ppm 0 0 --tx-offset 0 0 --rx-offset 0 0 --passes 150
python3 -m model.xpic.vectors --out build/chain/final/pn --symbols 2400 --seed 1 --passes 2000
python3 -m model.xpic.vectors --out build/chain/final/nopn --symbols 2400 --seed 1 --passes 2000 --no-phase-noise
```

The long runs took 20 minutes each on a loaded machine and used 2.1 GB of memory. In the phase-noise run A reached lock at bb sample 11,422 and B at 5,491, and both kept it. No transform or front-end value saturated and no word clipped. A slipped 18 times by −1 and 5 times by +1, and B 12 times by +1 and once by −1, which matches the 13.8 and 11.1 samples that the clock offsets move over the run, with some dithering about the threshold. `payload_bus` sent every word in the order stream A then stream B. `eq_scale` saturated on 37,852 bins of the phase-noise run, 247,088 of the run without phase noise and on nearly every bin of the clean runs, where the noise estimate is close to zero.

Phase noise costs 2.07 dB after pass 3 with the integer estimator and 2.06 dB with the floating-point one, against the 1 dB of the specification. The link model gives nearly the same figures on the same settings, with its own seed and the channel applied to the bins:

| Model | No phase noise, pass 3 | Phase noise, pass 3 | Loss |
|---|---|---|---|
| this chain, integer estimator | 36.90 | 34.83 | 2.07 |
| this chain, floating-point estimator | 36.92 | 34.86 | 2.06 |
| `mer_study.py`, integer passes | 36.88 | 35.13 | 1.75 |

```
python3 model/scripts/mer_study.py --symbols 400 --warmup 2000 --xpd 20 --sources none all --taps 3 --integer --jobs 2
```

The bit-exact front end and `symbol_sync` therefore add about 0.3 dB to the loss of the link model on these seeds, and the shortfall against the specification is already in the link model. Both use the three-tap passes and one seed each.

The clean run is held near 50 dB (ideal equalizer) by the chain itself. In LOCK `nco_step` changes at almost every symbol and stays within −149 to +127 units of the true value of zero (up to 249 Hz, about 43 units or 70 Hz on average). A residual of 70 Hz alone gives interference about 53 dB down. Without multipath the ideal figure rose by 6.1 dB and the step stayed within −69 to +59 units (19 on average). This points at the multipath tail in the prefix disturbing the prefix correlation. It was seen on one seed and was not studied further.

## Ideal equalizer with transmit offsets (fixed)

The first ideal equalizer took `channel_response()` as the known channel. With transmit offsets it gave 28.5 to 29.4 dB where the passes reached 36.9 dB. Runs of 60 symbols at 38 dB without phase noise, with one kind of offset at a time (a script under `build/chain` that is not kept), showed the cause. They gave 37.11 dB with no offsets, 37.06 dB with the clock offsets, 36.48 dB with the receive offsets and 29.41 dB with the transmit offsets, and 36.89 dB for the last after the fix. The transmit oscillator shifts each bin by its offset before the multipath, so a path of delay d turns by 2π × offset × d, which is 0.4 rad for the 38.5-sample path at 46 kHz. The estimator learns this from the pilots, but a fixed known channel does not. The known channel is now evaluated at the shifted frequencies (`known_response`), and `test_ideal_mer_with_offsets` covers the case.

| Run | Before | After |
|---|---|---|
| default vectors, 60 symbols | 28.51 | 33.28 |
| phase noise, 2,400 symbols | 28.57 | 33.46 |
| no phase noise, 2,400 symbols | 29.41 | 36.83 |

## Odd integer offsets (failed)

The first default had receive A at −31 kHz (`--rx-offset -31000 44000`), which gives a co-polar offset of 1.41 bins. On seed 1 polarization A did not reach lock in 40 or 60 symbols. A wrapper around `symbol_sync.integer_search` printed its results (offset, score) over the 60 symbols:

```
[(1, 5), (1, 5), (-1, 4), (1, 4), (-1, 4), (-7, 5), (-1, 5), (-9, 4), (6, 4), (2, 4), (1, 3), ...]
```

Windows of consecutive symbols are 576 samples apart, so an integer offset of m bins turns every bin by m × 576/512 turns between them, which is 45° for odd m. The sign products of the continual pilots then fall on either side of a quadrant boundary, depending on each pilot's own channel phase, and the true offset scores 3 to 5 of 6. Wrong offsets often score 5 in the same channel, so the three agreements in a row often fail to come. In the flat channel of `test_symbol_sync.py` every pilot has the same phase up to its sign, which is the likely reason why its 3.4-bin case locks. Over 40 symbols on seeds 1 and 2, with and without phase noise, receive A at 46 kHz less the offset:

| Co-polar offset (bins) | 1.41 | 3.41 | −1.3 | 2.41 | 4.41 | −2.3 |
|---|---|---|---|---|---|---|
| runs that locked | 3 of 4 | 1 of 4 | 4 of 4 | 4 of 4 | 4 of 4 | 4 of 4 |

```
python3 -m model.xpic.vectors --out build/chain/final/odd --symbols 40 --seed 1 --rx-offset -140484.375 44000
```

The command is the 3.41-bin case on seed 1. The other cases change `--seed`, `--rx-offset` (46,000 − 54,687.5 × bins) and `--no-phase-noise`, and the outcome is read from `state_a.txt`. An offset of −1.3 bins leaves −1 for the integer search after the fine loop, so it is an odd case too, and it locked every time. Even offsets locked in all 12 runs and odd ones in 8 of 12.

The default now sets receive A at −79.8 kHz (2.3 bins) so that CI does not depend on this. `test_acquires_odd_integer_offset_in_multipath` (3.41 bins, seed 1) is kept and fails. A fix inside `symbol_sync` would score odd candidates on the sum S turned by 45°, max(|Re S + Im S|, |Re S − Im S|), because each product then lies on one of two neighbouring quarter turns.

## Integer estimator on the chain (failed)

`estimator_integer.py` was run on the chain as soon as it appeared. On links with little or no noise its records give a pass 1 that is worse than its own input, while the floating-point estimator on the same fd records does not. The centre taps that pass 1 finds on the 32 pilot bins come out about 3.5% above unit magnitude (|c| = 33,900 against 32,768 at symbol 55 of the clean 100-symbol link of the test below, printed by a script under `build/chain` that is not kept), although `y` matches the floating-point record to −66 dB and the separated output over all bins reaches 46 dB. This points at the weights or the channel on the pilot bins of the symbol, which the record takes from the stores before that symbol's refresh. Passes 2 and 3 recover part of the loss.

| Run, 100 symbols, from symbol 50 | Estimator, integer | Pass 1 | Pass 3 | Pass 1, floating point | Pass 3, floating point |
|---|---|---|---|---|---|
| no noise | 46.43 | 30.88 | 40.96 | 46.64 | 48.45 |
| 45 dB SNR | 41.29 | 34.87 | 41.38 | 41.35 | 41.59 |
| 45 dB SNR, both ADCs starting at far-DAC time 0 | 5.06 | 4.59 | 4.89 | 41.00 | 41.45 |

```
python3 -m model.xpic.vectors --out build/chain/final/est_clean --symbols 100 --seed 1 --snr none --no-phase-noise --ppm 0 0 --tx-offset 0 0 --rx-offset 0 0 --passes 50
python3 -m model.xpic.vectors --out build/chain/final/est_snr45 --symbols 100 --seed 1 --snr 45 --no-phase-noise --ppm 0 0 --tx-offset 0 0 --rx-offset 0 0 --passes 50
python3 -m model.xpic.vectors --out build/chain/final/est_snr45_start0 --symbols 100 --seed 1 --snr 45 --no-phase-noise --ppm 0 0 --tx-offset 0 0 --rx-offset 0 0 --adc-start 0 0 --passes 50
```

The collapse of the third run comes with 116 saturations of the estimator's timing word. Its 18 bits hold ±4 samples (one sample is 2¹⁵), and the timing accumulates every window slip. In that run polarization B slipped by +1 at symbols 6, 12, 17, 22 and 31 while its window pulled in after lock, which takes the timing past 4 samples. Under a clock offset the slips and the learned drift cancel, and the 2,400-symbol runs saw no timing saturation. The range is exceeded only when the window moves against the signal by more than 4 samples after the estimator has started, as in this pull-in, and a wider word or a turn of the channel store at such a slip would cover it. The first symbols of the third run also saw 35 saturations of the pass error word.

`test_soft_symbols_on_a_clean_link` requires 40 dB after pass 3 and no LLR bit error on a clean 100-symbol link. It fails with the integer estimator (32.08 dB, 3,627 bit errors) and passes when the floating-point estimator stands in (50.45 dB, none).

The same happens more strongly on longer clean runs. Over 200 symbols without noise, pass 3 reached only 17.50 dB with multipath and 13.07 dB without, against 52.13 and 57.66 dB with the floating-point estimator (first table), with 290 saturations of the estimator's weights and 675 of the pass error word in the multipath run. At 38 dB SNR the integer estimator matches the floating-point one after pass 3 (34.83 against 34.86 dB with phase noise, 36.90 against 36.92 dB without), with pass 1 up to 1 dB lower. The soft-symbol words of `soft.hex` therefore come from an estimator model that does not yet hold up at high SNR.

Later changes to the integer estimator answer both findings (runs/model-causes): its timing word now wraps at 2^24 instead of saturating at ±4 samples, and a channel column that was never sampled no longer spoils the weight engine's gain shift. test_soft_symbols_on_a_clean_link passes since (47.77 dB after pass 1, 48.56 dB after pass 3, no bit error). The runs above were not repeated.

## Late window pull-in (failed)

`test_windows_sit_in_the_prefix` requires every window of the clean 40-symbol fixture to start within 3.5 samples of the 8-sample backoff, the bound that `test_symbol_sync.py` uses. It passed on the earlier `symbol_sync` model of the same day (windows at −10 and −9) and fails on the later one, whose correlator skips quiet samples:

```
AssertionError: (1, 0, -12.0)
```

Polarization B enters LOCK with its window 4 samples early and pulls in by one sample every five to seven symbols (offsets of −12, −11, −10, −9 and −8 over its 29 records). A stays at −8. The window stays clear of the multipath tail, which ends 38.5 samples into the prefix, and the clean MER check still passes. The test is kept and fails.

## Checks

`model/tests/test_if_channel.py` and `model/tests/test_receive_chain.py` take about 50 to 70 s together on a loaded machine, with three failures listed above. Every check was run on a copy of the model folder with one deliberate fault, last on the final code (a script under `build/chain` that is not kept):

| Test | Fault | Result |
|---|---|---|
| interpolator mask | β = 4 | ripple 0.025 dB against 0.001 dB |
| band edges | carrier at 0.51π a word | upper edge 0.52 MHz off |
| images and aliases, −80 dB | zero-order hold in place of the interpolator | −1.0 dB |
| ADC level | adc_rms × 1.1 | −14.9 dB against −15.7 ± 0.3 dB |
| noise at the stated SNR | σ / √2 | 33.0 dB against 30 dB |
| resampler, −100 dB | β = 5 | −65.7 dB |
| delay against resampler | index off by one sample | error 5.5 |
| same words for a seed | noise generator without a seed | words differ |
| both polarizations lock | adc_rms = 0.9 | 115 transform saturations |
| clean ideal MER, 42 dB | records paired with the next symbol | −33.1 dB |
| ideal MER with offsets, 42 dB | known channel without the transmit offset | 30.1 dB |
| windows in the prefix | interpolator output late by 32 samples | offset 0 against −8 ± 3.5 (the test now fails without the fault too) |
| loop steps reproduce the front end | phase bookkeeping without the step | bb words differ |
| new step after the latency | one sample late | step 0 where 4 was due |
| lead words | lead ignored in the alignment | offset +2 against −8 ± 8 |
| lead words | lead words marked valid | bb_ok set on sample 12 |
| vectors command | three hex digits a word | word width check failed |
| odd integer offset | 2.41 bins in place of 3.41 | passed, so the check tells the cases apart |
| soft symbols on a clean link | floating-point estimator in place of the integer one | passed, so the check tells the cases apart |
| soft symbols, bus order | floating-point estimator and the stream flag inverted on the way into `payload_bus` | first word differs |
| vectors command, soft words | seven hex digits a word | word width check failed |

Two faults were not caught by the test first tried for them and were replaced. Polarization B's pilots used on A still lock at zero offset, because the integer result is zero either way. A window backoff of 2 in `symbol_sync` passes, because the test takes the backoff from the same constant.

The words of the default run were also made with NumPy 2.2.6 in a separate environment. All nine files, `soft.hex` included, had the same SHA-256 as with NumPy 2.4.6.

## Not done and weaknesses

- `soft.hex` comes from `estimator_integer.py` as it stood, which fails the clean-link test above. The pilot-cycle position and the start of the symbol count are given to it from the transmitted symbols, and the RTL's own pairing has not been compared with that.
- The closed-loop latency of `nco_step` is not fixed at the unit boundary. By the counts of the two unit chapters the RTL applies a new word after four or five samples, depending on the FIFO read pattern (not measured), and one sample of difference turns every later sample by the step change over 2²⁴ of a turn, which breaks bit-exact fd records. The word could take effect at a stated sample count after the update sample, carried with it. Until then the top-level testbench can compare exactly only where the latency matches.
- `--lead-words` must be set from the RTL and the lane driver. It has not been measured.
- Neither the RTL in closed loop nor the top-level testbench has been run on these files. `tb/top/run.py` still makes its own tone.
- The transmit side is a placeholder, the far-end transmit frequency loop is replaced by fixed offsets 1 kHz apart, and the phase-noise profile above 14 MHz is cut off by drawing it at 28 Msps.
- The ideal equalizer fits four path gains per symbol from the transmitted bins, so it is slightly optimistic.
- Determinism across NumPy versions was checked once, on this machine. The words depend on floating-point results only through the rounding to 16 bits.
- The figures above come from the unit models as they stood on the afternoon of 20 December 2026, and `symbol_sync.py` and `estimator_integer.py` were still changing.
- The default vector run takes about 14 s and the two test files about 50 to 70 s on a loaded machine, which is at the limit set for them.
