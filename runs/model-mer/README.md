# MER of the four-oscillator correction on the model

The float link of `model/xpic/link.py` sends both polarizations at 1024-QAM through `channel.py` and receives them with the float channel estimator and the three decision passes, in float (`float_pass`) and in integer arithmetic (`integer_pass`). All runs were made on 20 December 2026 with Python 3.11 and NumPy 2.4.6, one BLAS thread per process. The raw outputs are kept beside this record.

## Conditions

| Item | Setting |
|---|---|
| SNR | 38 dB, energy of a unit data bin against the noise of one bin |
| Cross-polar discrimination | 15, 20 and 25 dB, independent random paths |
| Multipath | four paths at 0, 3.7, 17.2 and 38.5 samples, 0, −12, −20 and −26 dB, on each of the four channels |
| Far-end transmit oscillators | 46 kHz and 47 kHz, so 1 kHz between them, the residual of the transmit frequency loop (assumed) |
| Receive oscillators | −31 kHz and +44 kHz, removed by the receive NCOs except 0.8 Hz |
| ADC clocks against the far-end DAC | +10 and −8 ppm, with window slips |
| Phase noise | `ODU_23G_MASK`, assumed, on the oscillators named in each row |
| ADC | 16 bits at 12 dB below full scale |
| Length | 2,000 symbols of warm-up, then 400 symbols measured (320,000 data symbols) |

The assumed profile of a 23 GHz class outdoor unit and its figures come from `python3 model/scripts/mask_figures.py` (`mask.txt`):

| Offset | 100 Hz | 1 kHz | 10 kHz | 100 kHz | 1 MHz | 3 MHz | 10 MHz and above |
|---|---|---|---|---|---|---|---|
| dBc/Hz | −55 | −62 | −80 | −100 | −120 | −130 | −135 |

The integrated phase error is 2.24° rms from 1 kHz to 14 MHz (3.45° from 100 Hz, 0.81° from 10 kHz), per oscillator.

## Results

`python3 model/scripts/mer_study.py --taps 3 5 7 --integer --jobs 3` (`mer_study.txt`, 16 minutes on three cores). MER in dB over both streams. "None" applies no per-symbol phase, "continual" only the transmit phases of the continual pilots, pass 1 the common phases from all pilots.

| XPD | Phase noise | None | Continual | Pass 1 | Pass 2, 3 taps | Pass 3, 3 taps | Pass 3, 3 taps, integer | Pass 3, 5 taps | Pass 3, 5 taps, integer | Pass 3, 7 taps |
|---|---|---|---|---|---|---|---|---|---|---|
| 15 | none | 8.83 | 35.66 | 35.68 | 36.29 | 36.30 | 36.29 | 36.31 | 36.31 | 36.31 |
| 15 | receive | 7.88 | 33.83 | 33.86 | 35.26 | 35.35 | 35.35 | 35.63 | 35.63 | 35.75 |
| 15 | transmit | 9.37 | 34.02 | 34.04 | 35.39 | 35.46 | 35.46 | 35.73 | 35.73 | 35.84 |
| 15 | all four | 9.72 | 32.65 | 32.67 | 34.34 | 34.63 | 34.63 | 35.09 | 35.09 | 35.29 |
| 20 | none | 11.18 | 36.50 | 36.52 | 36.88 | 36.88 | 36.88 | 36.89 | 36.89 | 36.90 |
| 20 | receive | 9.70 | 34.52 | 34.54 | 35.85 | 35.91 | 35.91 | 36.22 | 36.22 | 36.35 |
| 20 | transmit | 12.16 | 34.59 | 34.61 | 35.89 | 35.94 | 35.94 | 36.24 | 36.24 | 36.37 |
| 20 | all four | 12.99 | 33.17 | 33.19 | 34.90 | 35.13 | 35.13 | 35.63 | 35.63 | 35.85 |
| 25 | none | 12.19 | 36.78 | 36.80 | 37.06 | 37.07 | 37.07 | 37.08 | 37.08 | 37.09 |
| 25 | receive | 10.40 | 34.74 | 34.76 | 36.04 | 36.09 | 36.09 | 36.40 | 36.40 | 36.54 |
| 25 | transmit | 13.47 | 34.77 | 34.79 | 36.05 | 36.10 | 36.10 | 36.41 | 36.41 | 36.54 |
| 25 | all four | 14.71 | 33.34 | 33.36 | 35.06 | 35.28 | 35.28 | 35.79 | 35.79 | 36.02 |

The "none" column is low even without phase noise because the 1 kHz between the far-end transmitters turns the cross paths by 7.4° per symbol. The integer pass is within 0.01 dB of the float pass everywhere. A repeat with saturation counting, `mer_study.py --sources none all --xpd 15 20 25 --taps 3 5 --integer` (`mer_saturation.txt`), gave the same figures and no saturation in any integer pass over the measured symbols.

Loss after pass 3 against the same channel without phase noise, all four oscillators. The target is 1 dB.

| XPD | 3 taps | 3 taps, integer | 5 taps | 5 taps, integer | 7 taps | Target |
|---|---|---|---|---|---|---|
| 15 dB | 1.67 | 1.66 | 1.22 | 1.22 | 1.02 | missed |
| 20 dB | 1.75 | 1.75 | 1.26 | 1.26 | 1.05 | missed |
| 25 dB | 1.79 | 1.79 | 1.29 | 1.29 | 1.07 | missed |

With the receive or the transmit oscillators alone the loss is 0.84 to 0.98 dB with three taps and 0.58 to 0.68 dB with five, so each half meets the target and the sum does not.

## Cause

The kernels remove the interference of the phase noise only on the bins they span. What lies beyond them is fixed by the profile. From `mask_figures.py`, one oscillator leaves −39.3 dB after the common phase alone, −43.4 dB beyond three taps, −45.5 dB beyond five and −46.9 dB beyond seven. Each stream carries the tails of at least two oscillators (its transmitter and the receivers), 3 dB more. Against the no-phase-noise MER of 36.3 to 37.1 dB these tails alone cost 1.43 to 1.66 dB with three taps, 0.93 to 1.09 dB with five and 0.70 to 0.82 dB with seven. The measured losses are 0.2 to 0.3 dB above these bounds, from the estimation noise of the taps and the phase noise left in the channel estimate. The loss grows with the discrimination only because the MER without phase noise is higher there.

With this profile no three-tap correction can meet the target, and the five-tap build misses it by 0.2 to 0.3 dB. Seven taps reach 1.02 to 1.07 dB.

## Receive chain as built

The study above uses the float estimator on used bins, with ideal timing. `python3 model/scripts/estimator_mer.py --jobs 3` (`estimator_mer.txt`, 21 December 2026, 57 minutes on three cores) runs the chain as built instead: IF words from `if_channel.py` at +10 and −8 ppm, the front-end and symbol_sync models, then the integer estimator of the design and, on the same fd words, the float estimator, each followed by the three integer passes and soft_demapper. The discrimination is 20 dB, three seeds per case, 3,000 symbols of warm-up (past the estimator's averaging floor of about 2,700) and 400 measured. Bit errors are counted from the signs of the soft-symbol words, an LLR of zero counting as an error.

| Seed | Estimator | Pass 3, four oscillators | Pass 3, no phase noise | Loss | Bit error ratio, four oscillators | Bit error ratio, no phase noise |
|---|---|---|---|---|---|---|
| 1 | integer | 34.98 | 36.94 | 1.96 | 8.6e-3 | 6.9e-4 |
| 1 | float | 34.99 | 36.98 | 1.98 | 8.3e-3 | 6.5e-4 |
| 2 | integer | 34.99 | 36.79 | 1.80 | 9.0e-3 | 9.5e-4 |
| 2 | float | 35.02 | 36.81 | 1.79 | 8.7e-3 | 9.1e-4 |
| 3 | integer | 35.13 | 36.86 | 1.73 | 8.3e-3 | 7.4e-4 |
| 3 | float | 35.14 | 36.94 | 1.79 | 8.1e-3 | 6.7e-4 |

The integer estimator is within 0.08 dB of the float estimator after pass 3 in every case, so it is not the cause of the RTL run's larger loss. The chain as built loses 1.73 to 1.96 dB against 1.75 dB for the same discrimination on used bins, and the spread from one phase-noise draw to another (0.23 dB over three seeds) is as large as the difference. The RTL run's 2.06 dB was measured on one seed after 2,000 records, before the averaging floor, and on a shorter window. The bound of the Cause section, 1.43 to 1.66 dB from the tails beyond three taps, still limits every figure, so the 1 dB target stays missed.

The same script with `--ppm 10 -10` (`estimator_mer_ppm10.txt`, 21 December 2026, commit 5e75720) runs the worst converter-clock offset of the specification, +10 ppm on ADC A and −10 ppm on ADC B against the far-end DAC.

| Seed | Estimator | Pass 3, four oscillators | Pass 3, no phase noise | Loss | Bit error ratio, four oscillators | Bit error ratio, no phase noise |
|---|---|---|---|---|---|---|
| 1 | integer | 34.97 | 36.89 | 1.92 | 8.8e-3 | 7.4e-4 |
| 2 | integer | 34.94 | 36.77 | 1.83 | 9.3e-3 | 9.5e-4 |
| 3 | integer | 35.11 | 36.89 | 1.77 | 8.6e-3 | 7.3e-4 |

The figures lie within 0.05 dB of the run at +10 and −8 ppm, and the float estimator stays within 0.06 dB of the integer one. At 10 ppm the sampling offset costs no more than the seed-to-seed spread, against 0.5 dB at 20 ppm and 5.9 dB at 100 ppm (Sampling offset, below).

## Changes made on the way

The figures above are the third version of the algorithm. The earlier versions are no longer in the code, so their figures are quoted from the runs made at the time and cannot be reproduced from this checkout.

* The first passes correlated the separated bins directly with the shifted decisions. The data's own cross-correlation over 432 bins (about −26 dB) swamped the taps (about −30 dB), and pass 2 fell to 19.7 dB at 15 dB discrimination without phase noise. The passes now correlate the error after the previous centre tap.
* The receive-side kernel was first estimated from the cross-stream leak alone and removed from receiver A before separation. At weak coupling the estimate was noisy, and pass 3 fell from 37.3 to 34.0 dB at 40 dB discrimination. The passes now estimate the four path kernels after separation and remove the cross kernels with the other stream's decisions, which gives the same MER (34.89 against 34.90 dB in the case tried) without a second separation.
* The channel estimator averaged each bin with a floor of 1/16 over 200 symbols of warm-up. A run with 1/64 and 2,700 symbols brought a case at 40 dB discrimination without multipath from 2.28 to 2.04 dB of loss, within 0.1 dB of the tail bound. The study now uses 1/64 and 2,000 symbols. In the present conditions the floor alone is worth 0.06 dB (below).

The following comparisons are reproducible, at 20 dB discrimination unless stated:

| Change | Command (all `python3 model/scripts/mer_study.py` with) | Without phase noise | All four, pass 3 | Loss |
|---|---|---|---|---|
| floor 1/16 instead of 1/64 | `--xpd 20 --sources none all --taps 3 --weight-floor 0.0625` | 36.82 | 35.05 | 1.77 |
| floor 1/64 (as built) | main study | 36.88 | 35.13 | 1.75 |
| full-value correlation, 3 taps | `--xpd 20 --sources none all --taps 3 5 --correlation full` | 36.90 | 35.15 | 1.75 |
| full-value correlation, 5 taps | same run | 36.92 | 35.67 | 1.25 |
| sign correlation, 5 taps (as built) | main study | 36.89 | 35.63 | 1.26 |
| 5 taps, cross kernels also 5, XPD 15 | `--xpd 15 --sources all --taps 5 --cross-taps 5` | 36.31 | 35.16 | 1.15 |
| 5 taps from every second bin, XPD 15 | `--xpd 15 --sources all --taps 5 --stride 2` | 36.31 | 34.87 | 1.44 |

The sign correlation that keeps the tap engine free of multipliers costs 0.02 to 0.04 dB. Estimating from every second bin, the specification's fallback, loses 0.22 dB and is rejected.

## Sampling offset

`mer_study.py --xpd 20 --sources none --taps 3 --ppm P` for P = 0, 20 and 100 (`mer_ppm.txt`), without phase noise:

| ADC against far-end DAC | 0 ppm | ±20 ppm | ±100 ppm |
|---|---|---|---|
| MER after pass 3 | 36.98 dB | 36.51 dB | 31.04 dB |

The per-bin rotation removes the ramp but not the interference of the sampling-frequency offset, which reaches −28 dB at the band edge at 100 ppm. A tolerance of ±100 ppm per clock cannot carry 1024-QAM unless the ADC clocks are steered to the far end or the samples are resampled ahead of the FFT. The specification therefore takes the converter clocks of both ends from references of ±5 ppm, an assumed board figure, so that an ADC and the far-end DAC differ by 10 ppm at most, and keeps ±100 ppm for the FIFO depths and cycle budgets only. The study uses +10 and −8 ppm, which costs about 0.1 dB, and the run above covers ±10 ppm.

## Transmit frequency loop, two ends

`python3 model/scripts/frequency_loop.py --cycles 10` (`two_end.txt`). The far-end transmitters start at +2 and −2 ppm of 23 GHz (92 kHz apart, assumed), XPD 20 dB, all four phase-noise sources, 4-QAM. Each pilot cycle the receiver measures the difference from the turning of the receive-phase difference, the measurement goes through the service frames of both polarizations (sync, CRC, 26.7 Hz field), and the far end applies it two cycles later. The coarse pilot-position search is not modelled, and an exact quarter-bin step stands for it in cycle 0.

| Cycle | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 |
|---|---|---|---|---|---|---|---|---|---|---|
| True difference, Hz | −92,000 | −92,000 | 3,703 | 3,703 | 71.5 | 71.5 | −35.3 | −35.3 | 18.1 | 18.1 |
| Measured, Hz | (aliased) | (aliased) | 3,638 | 3,704 | 115 | 72.7 | −31.4 | −31.6 | −5.6 | 25.1 |

The difference is within the 1 kHz residual from cycle 4 (3.5 ms) and stays within the field's resolution after that. With the sign of the returned correction reversed in a copy of the script, the difference grew to 190 kHz and the script exited with status 1.

## Loss of one polarization

`python3 model/scripts/polarization_loss.py` (`two_end.txt`). Both polarizations at 1024-QAM, 38 dB SNR, 15 dB discrimination, all four phase-noise sources. After 840 symbols in 2×2, ADC B stops, receiver A runs alone with its own weights and stream B is erased. The SINR is the MER of stream A after pass 3, and the cap follows the thresholds of the waveform chapter.

| State | Order of A | MER of A | Cap |
|---|---|---|---|
| both receivers | 1024-QAM | 34.74 dB | 1024-QAM |
| B lost, far end still sends B's data | 1024-QAM | 14.05 dB | 16-QAM |
| same, after the cap | 16-QAM | 13.99 dB | 4-QAM |
| B lost, far end blanks B's data bins | 16-QAM | 35.04 dB | 1024-QAM |
| same, after the order is raised | 1024-QAM | 34.88 dB | 1024-QAM |

The survivor's SINR sits at the discrimination while B's data are sent, and returns to the 2×2 figure once they are blanked, since B's pilots on A's null bins are removed by the cross kernels. With 14.0 dB against the 16-QAM threshold of 14 dB the cap falls to 4-QAM, which the rule's 1 dB hysteresis on the way up does not prevent on the way down.

## Not run or not checked

* The 1 dB target is missed in every case with all four oscillators, with three, five and seven taps.
* In the first table the channel estimator is float and the integer passes start from its output quantized to the record formats. The integer estimator of the design is run only in the section on the chain as built.
* Symbol timing is ideal (the window is placed from the known timing, 4 samples into the prefix). Acquisition, the pairing deadline, the coarse frequency search and the switch to single-polarization mode are not modelled.
* The transmit oscillators' phase noise is applied at the receive instant, so the delayed paths see the same phase as the direct path.
* The channel is static. No fading, no change of the multipath during a run.
* The study of the first table was run with one seed. The chain as built was run with three seeds at 20 dB discrimination only.
* The first table has no LLR or bit-error figures. eq_scale uses an assumed gain g = 1/8 and a noise that leaves out the residual phase-noise interference.
