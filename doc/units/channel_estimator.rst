channel_estimator
=================

Design
------

``channel_estimator`` takes the used bins of both polarizations from the two instances of ``symbol_sync``, pairs them by pilot-cycle position, and hands pass 1 of ``decision_pass`` one record per symbol pair. It removes the sampling-offset ramp of each receiver, tracks the DQPSK state of the continual pilots and decodes the service channel, measures the four path phases, rotates receiver A by the receive-phase difference, keeps the 2×2 channel of every bin from the pilots, estimates the noise and forms the MMSE weights. It also measures the frequency difference between the far-end transmitters for the transmit frequency loop. The reference is the floating-point model ``ChannelEstimator`` in ``model/xpic/channel_estimator.py``. Its integer arithmetic is not yet defined (see the last section), but its output record is, and it is given once, in the decision-pass chapter.

The steps below run once per symbol pair, in this order. Bins are indexed by k, and y_r is the bin of receiver r.

Sampling-offset ramp
--------------------

Each receiver keeps its own timing against its own ADC clock, so each has its own ramp. The fractional timing δ_r (in samples) is predicted as δ_r + ρ_r + slip_r, with ρ_r the learned drift per symbol and slip_r the window slip that ``symbol_sync`` reports (fd_slip). Every bin is rotated by exp(−j2πkδ_r/512). The residual slope is then measured on the continual pilots of both polarizations at that receiver. For each polarization t the phases of y_r[c] p_t*[c] Ĥ_rt*[c] are taken relative to their sum, and one slope is fitted to both sets by least squares weighted by magnitude. With ε the residual in samples, δ_r grows by ε/4 and ρ_r by ε/50, and the rotation is applied again for the correction.

The per-bin rotation removes the phase ramp but not the interference that a sampling-frequency offset causes. That interference grows with k and reaches −28 dB at the band edge for 100 ppm between an ADC and the far-end DAC, against the −44 dB that the MER target allows. The model loses 0.5 dB of MER at 20 ppm and 6 dB at 100 ppm (runs/model-mer), so the specification takes the converter clocks from references of ±5 ppm at both ends, which keep an ADC within 10 ppm of the far-end DAC. At that offset the loss is within the spread of the phase-noise draws.

Service channel
---------------

For each transmit polarization t the step from the previous symbol is the nearest quarter turn of Σ_r Σ_c y_r[c] y'_r*[c] over t's continual bins c, with y' the previous symbol after its own ramp correction. The state of t advances by the step, and the step gives the message and filler bits of the waveform chapter. The message bit of cycle position p is bit p of the frame of the current pilot cycle, and a complete frame is accepted when its sync word and CRC match and its order and next codes lie in 1 to 5. The receiver's state may differ from the sender's by a constant quarter turn, which the channel estimate absorbs.

While a receiver is lost, its own transmit polarization gives no frame bits, and the frame of that polarization starts again at the first pilot cycle that begins after the receiver has returned. Its steps would otherwise come from the survivor's cross path alone, which at a high discrimination carries little but noise. Noise passes the sync word, the CRC and the code check of a frame with a probability of 2\ :sup:`−16` × 25/64 = 6.0 × 10\ :sup:`−6`, about once in 145 s of outage, and such a frame would load a random frequency field into the transmit shift or blank a transmitter.

Path phases
-----------

For each receiver r and transmit polarization t the correlation over t's continual pilots is

   C_rt = Σ_c y_r[c] · conj(p_t[c] j^s_t) · conj(Ĥ_rt[c]),

with s_t the tracked state. Its phase is the path phase of the symbol against the channel reference. Only three of the four path phases are independent, so the receive-phase difference is taken as

   d = arg(conj(C_AA) C_BA + conj(C_AB) C_BB),

which weights the two cross paths by their strength, and y_A is rotated by exp(jd). The transmit phase of polarization t is τ_t = arg(C_At e^{jd} + C_Bt), and its unit phasor is the starting centre tap (gain_a, gain_b) of the record. The first symbol after reset uses zero for all phases.

Channel and noise
-----------------

On every pilot bin of polarization t, both receivers give a sample h = y_r / (p_t j^s_t e^{jτ_t}) of Ĥ_rt, which is updated as Ĥ_rt += w (h − Ĥ_rt), with w = max(1/n, 1/64) and n the number of samples the bin has had. A data-capable bin is therefore sampled once per pilot cycle and a continual bin every symbol, and the estimate reaches its final averaging after 64 samples. A floor of 1/16 instead of 1/64 costs 0.06 dB of MER in the MER study's conditions (runs/model-mer). The noise estimate σ² follows the mean of \|y_r − Ĥ_rt p_t j^s_t e^{jτ_t}\|² over the symbol's pilot bins with weight 1/16.

The MMSE weights of a bin are W = (Ĥ\ :sup:`H` Ĥ + σ² I)\ :sup:`−1` Ĥ\ :sup:`H`, recomputed for the 32 bins whose channel changed in the symbol. The post-MMSE noise of stream t is N\ :sub:`0` = σ² Σ_r \|w_tr\|², and the record carries llr_gain = 4g / N\ :sub:`0` with g = 1/8. This N\ :sub:`0` leaves out the residual phase-noise interference, so the LLRs are somewhat overconfident at the highest orders.

Transmit frequency difference
-----------------------------

After both receive NCOs have aligned their co-polar paths, the cross paths keep the difference Δ between the far-end transmitters, and d turns at −2πΔ per second. Over a pilot cycle the receiver averages the per-symbol change of d, wrapped to ±π, and takes Δ = −(mean change) / (2π × 20.571 µs). The measurement is unambiguous for \|Δ\| below 24.3 kHz. It is returned as +Δ/2 in the frequency field of polarization A's frame and −Δ/2 in B's, so that the far end moves both transmitters towards each other. The estimator makes a measurement in every pilot cycle with 2×2 pairs, and ``tx_service`` decides which of them are sent (link chapter).

Differences above 24.3 kHz are first reduced by a coarse search for the positions of the cross-path pilots, to a quarter of a bin. This search is not modelled. The two-end run of runs/model-mer replaces it with an exact quarter-bin step and then closes the loop on the measured difference.

Loss of one polarization
------------------------

When a receiver's symbol is missing or invalid at the pairing deadline, that receiver is skipped in every step and its timing, channel and noise are held. Stream A (or B) is then separated by the survivor's own weights w = conj(Ĥ_rr) / (\|Ĥ_rr\|² + \|Ĥ_rv\|² + σ²), where the middle term counts the far end's data on the lost polarization as interference and is dropped once the far end blanks those bins. The lost stream gets zero weights and is marked erased. The single-polarization SINR, the order cap and the blanking request follow the waveform chapter.

Output
------

The record to pass 1 (header and per-bin fields) is defined in the decision-pass chapter. The bins y_a and y_b are in the scale of fd_i and fd_q, and the weights map that scale to the unit-energy constellation. In the model the scale of unit-energy bins is 0.25 × √512 / 32 = 0.177 of full scale (ADC level 12 dB below full scale), which fixes s16.15 for y.

Weight range
~~~~~~~~~~~~

A weight is about 5.66 / \|h\| for a bin whose channel has magnitude \|h\| in the unit-energy scale, so the range of the weight word sets the deepest channel notch that the record carries. The MMSE solution also keeps every weight below 1 / (2σ) in the scale of the fd words, with σ the rms of the complex noise of an fd word in full-scale units, because a bin whose channel falls below the noise is attenuated rather than inverted. The weights are s17.8 and hold ±256. That carries every bin down to \|h\| = 0.022 (−33 dB), and any deeper bin while σ is at least 2\ :sup:`−9` of full scale, which at the model's ADC level holds up to 39 dB SNR. Above that, a weight clips only in a bin whose own SNR is at least 33 dB below the link's. The weights of a flat channel are about 1,450, and their rounding adds an error 68 dB below the unit-energy output.

The former s17.12 word held ±16 and clipped every bin below \|h\| = 0.354 (−9 dB). ``python3 model/scripts/weight_range.py --jobs 2 --snr 38 45`` (``runs/model-mer/weight_range.txt``, 21 December 2026) compares the formats on the MER study's link at 20 dB discrimination, with the study's multipath or with two rays 6 samples apart on every path, whose notch has the given power against the mean. Each row covers two seeds, without phase noise and with all four oscillators, over 84 symbols after 252. The float estimator with float passes is the reference, and every variant feeds the integer estimator's records to the integer passes with three taps. The clamp scales each stream's row of weights down together so that its phase is kept, and the exponent gives each bin the smallest shift of 0 to 4 bits at which its weights fit 17 bits. The table gives the MER of the reference in dB, the most bins whose float weights leave ±16, the largest float weight in the scale of the fd words, and for each variant its largest shortfall against the reference after pass 3 in dB.

========  ====  =============  ======  ========  ======  =====  ========  =====  =====  =====
Channel   SNR   Float          Bins    Largest   s17.12  Clamp  Exponent  s17.9  s17.8  s17.7
                               beyond  weight
                               16
========  ====  =============  ======  ========  ======  =====  ========  =====  =====  =====
study     38    34.15–36.48    0       10        0.01    0.01   0.01      0.02   0.01   0.03
−20 dB    38    28.10–28.97    65      57        13.75   14.03  0.01      0.02   0.01   0.02
−30 dB    38    23.28–24.39    67      157       10.98   11.14  0.04      0.10   0.04   0.04
−40 dB    38    19.91–21.35    66      198       8.15    8.38   0.04      0.35   0.04   0.04
study     45    36.80–42.50    0       10        0.04    0.04   0.04      0.04   0.04   0.07
−20 dB    45    32.60–35.68    65      57        20.38   20.67  0.02      0.02   0.02   0.03
−30 dB    45    27.15–30.92    68      173       17.50   17.65  0.08      1.11   0.08   0.09
−40 dB    45    22.14–26.79    66      376       13.55   13.79  0.54      3.42   0.54   0.07
========  ====  =============  ======  ========  ======  =====  ========  =====  =====  =====

A clamp that keeps the phase is no better than saturation, because a notch bin still has the wrong amplitude and its wrong decisions spoil the taps of the whole symbol. The exponent and s17.8 give the same figures in every case, so the exponent would only add a record field and a shifter in pass 1. s17.7 would also hold a −40 dB notch at 45 dB SNR without phase noise, where s17.8 clips 8 to 13 weight jobs and loses 0.54 dB, but it costs 0.03 dB more on the study's channel at 45 dB. At the specification's 38 dB SNR s17.8 is within 0.04 dB of the float estimator on every channel tried.

Resources
---------

The figures below are the estimates from the steps above that the design started from. The assembled unit takes 21,018 LUTs, 20 EBR and 12 MULT18X18D out of context (``runs/ooc-channel_estimator/README.md``, Assembly, run 16), and the RTL section gives the reasons for the excess. That run meets 93 MHz on seed 1 (95.54 MHz) and misses it on seeds 2 to 4 (89.02, 89.43 and 89.95 MHz) inside the weight engine, where run 15, before the products moved into the multipliers' output registers, met it on all four.

===================================  ===================================  ==========
Item                                 Content                              Estimate
===================================  ===================================  ==========
EBR                                  channel Ĥ (4 EBR), weights (4),      14 of 16
                                     received bins of both polarizations
                                     for pairing (4), llr_gain and
                                     counts (2)
MULT18X18D                           ramp rotation (2), receive-phase     8 of 8
                                     rotation (1), channel update (1),
                                     weights (3), noise and llr_gain (1)
LUTs                                 phase ramp and quarter-wave table,   about 4,000
                                     slope fit, 2×2 inversion sequencer,
                                     service frame and CRC, pairing
===================================  ===================================  ==========

Not yet defined
---------------

The integer arithmetic is defined by the RTL section below and its model ``IntegerEstimator``. The figures of the decision-pass chapter and of the MER study were made earlier with the float estimator, whose output the model quantizes to the record formats (``quantize_record`` in ``model/xpic/decision_pass.py``). The coarse frequency search and the single-polarization SINR that the order cap of the loss case needs are described here but neither modelled nor built. The blanking request and the cap are sent and obeyed by ``tx_service`` (link chapter).

RTL
---

The integer arithmetic of the unit is defined by ``IntegerEstimator`` in ``model/xpic/estimator_integer.py``. It takes the fd words of both receivers, one symbol pair at a time, and returns the pass-1 record exactly as ``integer_pass`` reads it. The parts in ``rtl/channel_estimator`` match it, or for pairing, position tracking, DQPSK and service frames their own references in the smoke testbench, bit for bit. The unit ``channel_estimator`` assembles them. For the pairs that its pairing forms it gives the record of ``IntegerEstimator.process`` bit for bit, with the estimator's own record count from 0 after reset as the symbol number (see Verification).

=================================  ==================================================================
Module                             Content
=================================  ==================================================================
``channel_estimator``              the unit: front of a symbol pair, timing loop, record producer and
                                   sender, pilot pass, channel and weight stores, refresh, frequency
                                   field, orders in force
``channel_estimator_intake``       one polarization's fd words into two or three symbol slots
``channel_estimator_pairing``      pairing by position, deadline, single-polarization mode, reader
                                   (``channel_estimator_pairing_core`` with an external reader and
                                   three slots in the unit)
``channel_estimator_position``     pilot-cycle position of one polarization from the scattered pilots
``channel_estimator_pilots``       bin roles and s10.8 pilot values
``channel_estimator_pilot_rom``    pilot table (generated)
``channel_estimator_continual``    continual-bin flags (generated)
``channel_estimator_rotator``      timing ramp and receive-phase rotation of both receivers
``channel_estimator_sine_rom``     quarter-wave phasor table (generated)
``channel_estimator_dqpsk``        DQPSK steps of the continual pilots
``channel_estimator_service``      service frames of both polarizations
``channel_estimator_slope``        timing residual of one receiver from its 12 continual pilots
``channel_estimator_phases``       path phases and transmit gains from the 24 continual pilots
``channel_estimator_cordic``       angle of a vector, for the receive-phase difference and the
                                   transmit phases
``channel_estimator_update``       channel update at one pilot entry and the noise estimate
``channel_estimator_mmse``         2×2 and single-polarization weights of one bin
``channel_estimator_llr``          llr gain of one stream from its weights and the noise (two
                                   instances)
=================================  ==================================================================

Ports
~~~~~

Every port is in the ``dp`` domain and ``rst`` is synchronous. The record ports carry the names of the pass-1 inputs of ``decision_pass`` with ``rec_`` in place of ``in_`` and connect to them one for one.

================================================  ==================================================================
Port                                              Meaning
================================================  ==================================================================
fd_valid_a, fd_first_a, fd_bin_a, fd_i_a,         used bins of ``symbol_sync`` A, as the data formats chapter gives
fd_q_a, fd_symbol_a, fd_ok_a, fd_slip_a           them
fd_*_b                                            the same for ``symbol_sync`` B
join_enable                                       a returning polarization may rejoin 2×2 operation
rec_valid, rec_first                              one record bin, the first with u = 0, at most one every three cycles
rec_symbol, rec_position, rec_order_a,            record header, held from rec_first to the next rec_first
rec_order_b, rec_state_a, rec_state_b,
rec_blanked_a, rec_blanked_b, rec_erased_a,
rec_erased_b, rec_filler, rec_gain_a_i,
rec_gain_a_q, rec_gain_b_i, rec_gain_b_q
rec_y_a_i, rec_y_a_q, rec_y_b_i, rec_y_b_q,       per-bin fields of the record
rec_w_aa_i ... rec_w_bb_q, rec_llr_a, rec_llr_b
pair_symbol_a, pair_symbol_b                      fd_symbol of the two symbols behind the record, held with the header
locked_a, locked_b                                pilot-cycle position found for the polarization
mode_2x2                                          1 while both polarizations are paired
single_event                                      one cycle for every record made in single-polarization mode
frame_valid, frame_good                           per polarization, one cycle at the end of a service frame, and
                                                  whether its sync word and CRC matched and its order codes were
                                                  valid
far_order, far_next, far_count, far_freq          fields of the last good frame of each polarization, orders in
                                                  bits per symbol, updated the cycle after frame_valid
far_blank, far_cap                                request field of the last good frame, far_blank for request 7
                                                  and far_cap the cap in bits per symbol for requests 1 to 5,
                                                  otherwise 0
freq_valid                                        one cycle when a new frequency field is measured
freq_field                                        field f for polarization A's frame (B's is −f), s14
tx_freq_difference                                the measured far-end difference 32 f in ``nco_step`` units, s24
late_a, late_b, overrun_a, overrun_b,             one-cycle events of the pairing (deadline taken, slot overrun,
broken_a, broken_b, skipped, crowded              symbol with a bin missing, symbol left unpaired, record held
                                                  for the minimum spacing)
saturations                                       running count of saturating cycles, held at 65,535
================================================  ==================================================================

The orders in the record are the orders in force of the received streams. Each is 2 (4-QAM) after reset and follows the service frames of its polarization. A good frame puts in force, from the first symbol of the following pilot cycle, its next order when its count is 1 and its own order otherwise. A lost frame leaves the order in force, and a change that the last good frame announced still takes effect when its count runs out. The blanked flags are the erased flags. The far end blanks a polarization on request from its next pilot-cycle boundary, which the receiver cannot place (design review, row 24).

A symbol that ends in the cycle of a close is not taken into that pair or the next one. It is dropped and raises ``late``, and its slot goes back at once. ``mode_2x2`` and ``single_event`` follow the record rather than the close, because a record leaves up to about 1,400 cycles after its close. ``mode_2x2`` holds, from ``rec_first`` on, whether the pairing had joined both polarizations for that record, and ``single_event`` is asserted with ``rec_first`` of every record made in single-polarization mode. ``saturations`` counts the cycles in which any step saturates: a rotation of the predicted continual pilots or of the record, the residual, a channel update, the noise or a weight job. It is not the model's count of saturated values, which counts the parts of each word apart. ``skipped`` is also asserted when a close finds the front busy and another close already waiting. That pair is dropped and its slots go back at once.

Integer arithmetic
~~~~~~~~~~~~~~~~~~

rnd(x, s) is (x + 2\ :sup:`s−1`) >> s, and rdiv(a, b) is the quotient rounded half up, floor((2a + b) / 2b). Timing words are in 2\ :sup:`−24` turns per bin, so one sample is 2\ :sup:`15`, and angles are in 2\ :sup:`−24` turns. Products are exact before the rounding that follows them.

==================  ====================================================================================  ==========
Step                Operation                                                                             Result
==================  ====================================================================================  ==========
predicted timing    T_r += ρ_r, plus 2\ :sup:`23` × fd_slip when receiver r has its symbol, T_r wrapping  s24 word
                    at 2\ :sup:`32`. The word is θ_r = rnd(T_r, 8) modulo 2\ :sup:`24` (512 samples)
rotation            y × exp(j2π(φ − θ_r k) / 2\ :sup:`24`), phasor from the 4,096-step table of           s16.15
                    amplitude 65,535, products rounded at 16, sat16
DQPSK               Σ_r Σ_c y[c] conj(y'[c]) exact over the receivers present in both symbols, y' the
                    previous symbol after its predicted ramp. Step 0 or 2 when \|Re\| ≥ \|Im\|
residual            c = y conj(p / 1.5) conj(Ĥ) exact on the 12 continual bins of the receiver, block     s18 word
                    scaled by rounding so that the largest part has 14 bits. Per polarization S = Σ c, R
                    = Re(c S*), I = Im(c S*), k̄ = sat18(rdiv(2\ :sup:`8` ΣRk, ΣR)). ε = sat18(rdiv(N ×
                    2,670,177, D)) with N = Σ ΣIk and D = Σ (ΣRk² − rnd(ΣRk × k̄, 8)), zero when D ≤ 0.
                    A set with S = 0 is left out
timing loop         T_r += 2\ :sup:`6` ε, ρ_r = sat24(ρ_r + rnd(2\ :sup:`8` × 1,311 ε, 16))
path phases         C_rt = Σ c on the corrected continual pilots, block scaled so that the largest part   u24 angle
                    has 16 bits. d = angle(conj(C_AA) C_BA + conj(C_AB) C_BB), zero with one receiver.
                    τ_t = angle(rnd(C_At phasor(d), 16) + C_Bt)
gain                gain_t = (rnd(cos τ_t, 1), rnd(sin τ_t, 1)) from the phasor table                     s17.15
angle               CORDIC: scaled to 20 bits, half a turn first when x < 0, 20 iterations with           u24 angle
                    round(atan(2\ :sup:`−i`) / 2π × 2\ :sup:`24`), zero for a zero vector
channel sample      a = y conj(p / 1.5), t = rnd(g × 43,691, 16), s = rnd(a conj(t), 15)                  s18.15
error               e = sat18(a − rnd(3 Ĥ g, 16)), counted when the bin had a sample before               s18.15
channel update      Ĥ = sat16(Ĥ + rnd((s − Ĥ) × round(2\ :sup:`16` / n), 16)), n = min(count + 1, 64),    s16.15
                    saturating symmetrically
noise               σ² += rnd(rnd(Σ\|e\|² × round(2\ :sup:`16` / N), 12) − σ², 4) over the N errors of    u32.34
                    the symbol, from 536,871 after reset, saturating at 2\ :sup:`32` − 1
weights             weight engine on 4Ĥ (s18.17) and σ², as ``bin_weights``. When a column of Ĥ is all    s17.8
                    zero, its diagonal Gram term is replaced by the other one before the common shift
llr_gain            min((floor(2\ :sup:`52` / (σ² P)) + 1) >> 1, 65,535) with P the sum of the squared    u16.2
                    weight words of the stream, 65,535 when σ² P is 2\ :sup:`34` or less
frequency field     f = sat14(rdiv(−Σ step, 18,432 M)) for A and −f for B, from the steps of d over the   s14
                    M pairs of 2×2 symbols of a pilot cycle
==================  ====================================================================================  ==========

The timing residual is the weighted least-squares slope of the float model to first order in the pilot phases, with no angle or magnitude taken. Each polarization's set of continual pilots is weighted by the magnitude of its sum in addition, which weights each pilot by about \|c\|² instead of \|c\|. In the RTL the moments are formed from S and the sums of c k and c k² of each set, which gives the same integers with 18-bit operands. The rate gain is 1,311 / 2\ :sup:`16` = 0.020004.

The order of a symbol pair is as in the float model with four exceptions. DQPSK compares against the previous symbol after its predicted ramp, not after its corrected ramp. The residuals and path phases of a symbol read Ĥ as it was before the update of the previous symbol, so that they can run while that update is still in progress. The weights and llr gains come from stores that are refreshed for the 32 pilot bins after each channel update, with the noise of that moment, and the record of a symbol takes them from the stores before its own refresh. A lost receiver keeps its channel, noise and rate, and its timing runs on at its rate with no slip.

The transmit frequency difference is measured from the per-symbol step of d, wrapped to half a turn, over the M pairs of consecutive 2×2 symbols of a pilot cycle. At the last position of the cycle the frequency field of polarization A's frame becomes f = sat14(rdiv(−Σ step, 18,432 M)), which is half the difference in units of 26.70 Hz, and B's field becomes −f. The divisor is 2 × 576 × 16, because a step of one unit a symbol is 2\ :sup:`−24` turns in 576 samples and a field unit is 16 NCO steps.

With one receiver the survivor's stream is separated by its single-polarization weight, the other stream gets zero weights and zero llr gains and is marked erased, and the lost receiver's bins are zero. Every bin whose channel changes gets the single-polarization weights of both survivors in the same refresh as its 2×2 weights, from the same Ĥ and σ², so the single-polarization weights of every bin belong to its current Ĥ when a receiver is lost. The weight of survivor r is the own weight of the single-polarization mode of ``bin_weights``, with the gram term \|Ĥ_r0\|² + \|Ĥ_r1\|² + σ² given its own gain and a determinant of that term times 2\ :sup:`16`. It is stored as rnd(w, 1) in 16 bits, which keeps the range of the 2×2 weights, and its llr gain is taken from the 17-bit word. In a 2×2 record the filler flag is the DQPSK filler bit of polarization A. In a single-polarization record it is the filler bit of the survivor's own polarization, because the other polarization's continual pilots reach the survivor only through the cross path. Both polarizations carry the same filler bit. Orders and blanking are inputs of the model, because the order-in-force logic of the service channel is not modelled.

Stores
~~~~~~

Every store is written one bin at a time, and a reset clears the channel and weight stores in the first 432 cycles after it, before any symbol can arrive. Each polarization of the channel has its own block, so that an update entry writes one path without reading the others. The sample count of polarization t is split over the four spare bits of its two paths. The 2×2 weights are stored as soon as they leave the weight engine. The llr gains and the single-polarization words and gains of the bin are written together about 30 cycles later.

=====================  ===========================================================  ==============  ========
Store                  Content                                                      Bits a bin      EBR
=====================  ===========================================================  ==============  ========
symbol slots           three slots of 432 words of 32 bits per receiver             —               6
channel                Ĥ of one path (2 × 16), half a sample count, four stores     36 of 36        4
2×2 weights            w_tr of one stream and receiver (2 × 17), four stores        34 of 36        4
llr gains              both streams (2 × 16)                                        32 of 36        1
single weights         both survivors (2 × 2 × 16)                                  64 of 72        2
single llr gains       both survivors (2 × 16)                                      32 of 36        1
phasor tables          rotator, path-phase part                                     —               2
Total                                                                                               20
=====================  ===========================================================  ==============  ========

The smaller stores are in LUT RAM: the 12 continual bins of the pair in front (raw and turned, 64 bits each), Ĥ at the 24 continual entries in two banks (32 bits), the 32 pilot bins of the pilot pass with their angles (61 bits), the pilot bins of two refreshes (9 bits), and the queue of 32 turned record bins (64 bits).

The 20 EBR exceed the budget of 16. The weights, llr gains and single-polarization words of a bin take 264 bits since the single-polarization words became 16 bits, more than the 252 of seven blocks, so packing them no longer saves an EBR. The path-phase part's own phasor table (one EBR) can go only when that part takes the rotator's phasor through its ports.

Schedule
~~~~~~~~

Each symbol pair passes through a front, a record start and a refresh, and the stages of consecutive pairs overlap.

The front begins at the close of a pair. It reads the 12 continual bins of both receivers from their slots, turns them by the predicted ramp, finds the DQPSK steps, runs the residual of each present receiver on the one slope part, steps the timing loop, turns the continual bins again by the corrected ramp and takes the path phases. The continual bins are turned in order of u, so that each angle follows from the last by 34, 38 or 70 timing words and no multiplier is needed. The DQPSK part takes one bin every 9 cycles. The residuals and path phases read Ĥ at the 24 continual entries from two banks of LUT RAM, so that they see Ĥ from before the update of the previous 2×2 pair while that update writes the other bank.

The record starts when the front is done, the update of the previous pair has ended and its refresh has begun. It also waits until the previous record's first bin is 1,197 cycles old, because the update and refresh of a pair are timed from its start and must not overtake its own record. At the start three things begin:

* The producer reads every bin from the slots, turns it by the corrected ramp (receiver A also by d) and puts it into a queue of 32 bins.
* The sender takes one bin every three cycles from the queue and reads its weights and llr gains from the stores in the same cycle. Its first bin leaves 242 cycles after the start (``RECORD_DELAY`` of 240 and two cycles of pipeline), and never less than 1,439 cycles after the previous first bin.
* The pilot pass walks the bin roles of the pair's position, reads and turns the 32 pilot bins, and hands their 64 entries to the update through a queue of four.

The refresh begins when the update has ended, because the model computes the weights and llr gains with the noise after the update. It computes the 2×2 and single-polarization weights of the 32 pilot bins in order of u. Feeding the update from the record as it leaves would end the update less than 100 cycles before the next record starts, and the refresh of the first pilot bins takes longer than that. The pilot pass ends the update about 300 cycles sooner.

The figures below are from the testbench's ``link`` and ``loss`` cases (97 and 67 records) with event lines added to a copy of the unit in the build folder, and the close to first bin from the testbench's own summary. The end of the update was measured again on 21 December 2026, after the update moved onto one accumulator (Shared arithmetic, Update). The refresh was measured in every case at full length on 21 December 2026, with the single-polarization weights in the 2×2 jobs.

====================================================  ====================
Step                                                  Cycles
====================================================  ====================
front of a 2×2 pair with two residuals                849 to 1,146
front with one receiver                               768 to 771
front of the first pair after reset (no residual)     352
capture, predicted ramp and DQPSK                     176 to 200
one residual                                          157 to 303
corrected ramp and path phases                        176 to 353
record start to first bin                             242
record start to the end of the update                 1,182 to 1,258
refresh, 32 bins                                      1,390
close to first bin                                    597 to 1,382
first bin to first bin                                1,439 or more
====================================================  ====================

The refresh takes about 39 cycles a bin, set by the gram unit of the weight engine with four banks. The gram unit forms the row sums of both survivors from the first eight of its 16 products and rounds six terms, each row sum with its own gain. The inverse unit finds the mantissa and seed of the three determinants while the next bin's products run and then takes their Newton steps on the shared multiplier. The weight unit issues six entries, the last two for the survivors' own weights. Two llr parts work in step, one for the two 2×2 gains of a bin and one for its two single-polarization gains. Each computes two quotient bits a cycle, so a bin takes 28 cycles and they keep up with the weight engine. Two results of the weight engine are held in front of the llr parts, so that the engine does not wait for them.

With one slope part the front takes up to 1,146 cycles, and the record cannot start before it. Each receiver therefore has a third symbol slot (two more EBR) instead of a second slope part, because LUTs and not EBR are the scarce resource of this device. The slots of a symbol are held until the producer has read its last bin, which is at most about 2,600 cycles after the close, and the next symbol but two of the earlier receiver starts to arrive about 3,520 cycles after the close (2,082 cycles for the next but one and one more symbol period of 1,437.5 cycles).

The unit carries simulation checks outside ``SYNTHESIS`` that report with a line starting "ERROR":

* on every address of the weight stores, the record of a pair reads the bin before the refresh of the same pair writes it, and every bin that a refresh owes is written before the next record reads it.
* the refresh of a pair reads Ĥ of a bin before the update of the next pair writes it;
* the slots of a record go back only after its pilot pass has read them.

In the testbench run of 21 December 2026 (every case at full length, Verilator) the closest margins were 239 cycles from a refresh write to the next record's read and 972 cycles from a record's read to the refresh write of the same pair. Each check failed on a copy of the unit with one fault: ``RECORD_DELAY`` set to 0 (record 3 read bin 4 before the refresh of record 2 wrote it, and the slots of records went back before their pilot pass), the refresh begun at the record start (the refresh of record 0 wrote bin 0 before its record read it), and the refresh jobs taken in falling order of u (the refresh of record 0 read Ĥ of bin 75 after the update of record 1).

Each part has its own MULT18X18D: rotator 3, weight engine 3, DQPSK 1, update 1, slope 1, path phases 1 and the two llr parts 1 each, 12 in all against the budget of 8. The path-phase part keeps its own phasor table, so the unit has two.

Every product is held in the output register of its MULT18X18D (``dsp_product``), which gives the route into the multiplier and the route out of it a whole cycle each wherever the cell is placed. The operands stay in fabric registers. The rotator adds its rounding bias of 2\ :sup:`15` after the product register, in the same stage as the difference and the sum of the products, so every part keeps its latency.

Verification
~~~~~~~~~~~~

The model test runs the link of the MER study (20 dB cross-polar discrimination, 38 dB SNR, the study's offsets) with 42 symbols of warm-up and 30 measured, and compares the MER after three integer passes with the float estimator. Its bound is 0.2 dB. Two notch cases put two rays 6 samples apart on every path of the same link with all four oscillators, with a notch of −20 dB and of −30 dB, and measure one pilot cycle after four. Their bound is 0.1 dB against the float estimator, with no saturation. The ``link`` case of the smoke testbench drives each part with the operands that the integer model produces over 90 symbols of the same link with all four oscillators and receiver B lost for four symbols, and compares every result.

=======================  ======================================================================
Check                    Result
=======================  ======================================================================
MER, no phase noise      float 34.553 dB, float estimator with integer passes 34.554 dB,
                         integer 34.569 dB
MER, four oscillators    float 31.593 dB, float estimator with integer passes 31.586 dB,
                         integer 31.572 dB, no saturation
notch of −20 dB          65 bins with a float weight beyond 16, largest 53.9: float 27.82 dB,
                         integer 27.79 dB, no saturation
notch of −30 dB          68 bins beyond 16, largest 119.2: float 22.97 dB, integer 22.91 dB,
                         no saturation
loss of receiver B       12 symbols after symbol 90: 35.15 dB before, 19.71 dB on stream A
                         alone, 35.36 dB after the rejoin, channel and noise held, timing
                         advanced by its rate
survivor filler flag     4-QAM without noise, coupling of −20 dB and none, receiver A or B
                         lost from symbol 6: the flags of all 28 survivor records equal the
                         filler bits sent
survivor decisions       the same link, receiver A or B lost 20 symbols after every decision
                         became right (symbol 41): every decision of the 12 survivor symbols
                         right
frequency difference     1 kHz between the far-end transmitters, fields 19 and −19 in three
                         pilot cycles against 18.72 exact
window of B moved        six slips of receiver B, one every four symbols, on the link without
                         phase noise: integer 34.57 dB, timing of B 5.69 samples, no saturation
zero column              40 bins with one column of Ĥ zero and σ² down to 2\ :sup:`−34`: weights
                         within 0.70 LSB of the exact solution of the quantized channel
llr_gain                 200 random weight rows and noise words: within 0.051 % of 4g / N\ :sub:`0`
smoke ``slope``          300 residuals bit exact (31 saturated, 66 zero), reset in traffic
smoke ``cordic``         411 angles bit exact, largest error 6.1 × 10\ :sup:`−6` rad
smoke ``phases``         119 jobs bit exact (34 with one receiver, 11 first symbols), reset in
                         traffic
smoke ``update``         1,278 entries and 19 noise words bit exact, saturating entries, two
                         resets in traffic
smoke ``llr``            515 gains bit exact (175 at the limit), quotients 131,068 to 262,144
                         at the limit, reset in traffic
smoke ``mmse``           1,508 bins with the 2×2 weights and both survivors' weights bit exact
                         with two and with four banks (9 saturated), largest error beyond the
                         output rounding 0.50 % of the bin's largest weight, two bins with a
                         zero column within 0.6 LSB of floating point, 40.0 cycles a bin with
                         four banks and 54.5 with two (a known miss)
smoke ``rotator``        5,184 bins bit exact, timing words over the whole 24-bit range
smoke ``link``           174 residuals, 90 path phases and gains, 263 angles, 5,504 channel
                         updates with 85 noise words, 11,008 llr gains and 2,752 weight jobs,
                         all bit exact
=======================  ======================================================================

The model figures are from ``python3 -m pytest -q -s model/tests/test_estimator_integer.py`` (with ``model`` on ``PYTHONPATH``) and the smoke figures from ``python3 tb/channel_estimator_smoke/run.py``, both of 20 December 2026. The MER, notch, zero-column, llr_gain, smoke ``llr`` and smoke ``mmse`` rows were taken again with the s17.8 weights on 21 December 2026, and each of the two smoke cases failed on a copy of its part that kept the constant of s17.12 (right shift 26, numerator 2\ :sup:`60`). The accuracy bound of the ``mmse`` case, 2\ :sup:`−7` of the bin's largest weight beyond the output rounding, failed at 50.14 % on a reference whose weights were shifted one bit. On a copy of the model with s17.12 weights the notch cases failed, at 15.63 dB against 27.82 dB and 13.53 dB against 22.97 dB. The last three model rows and the ``mmse`` and ``rotator`` rows were seen to fail on the arithmetic before the zero-column rule, the wrapping timing word and the numerator of the llr gain. The model gave 1.55 dB with 64 saturated timing words for the moved window, zero weights with the saturation flag for a zero column, and llr gains four times too large. An 18-bit rotator port gave the opposite sign at the second bin of the rotator case. The MER test was seen to fail with the floor of the channel weight set to 1/4 instead of 1/64 (32.256 dB against 34.553 dB without phase noise). It did not fail with the corrected ramp left out of the output rotation (0.12 dB lower), so errors below 0.2 dB of MER are caught only by the bit-exact comparisons of the parts. The loss row and the two survivor rows are from 21 December 2026, with the single-polarization weights refreshed with every 2×2 bin. The filler test failed on a copy of the model that took polarization A's bit in single-polarization records as well (15 of 28 flags wrong with receiver A lost and no coupling). The decision test and the loss test failed on a copy of the model that refreshed four single-polarization jobs a symbol in turn over the 864 pairs of bin and survivor (every one of the 12 survivor symbols wrong, and zero llr gains on stream A). The smoke ``mmse`` and ``link`` rows were taken again on the same day. The ``mmse`` case measures the accuracy of each bin in the mode it was drawn for, its 2×2 words or one survivor's own weight, and it failed on a copy of the weight engine that rounded survivor A's row sum with the 2×2 gain.

The assembled unit is compared with ``IntegerEstimator`` by ``tb/channel_estimator/run.py``, which drives the fd streams of a model link with all four oscillators and window slips into it and checks every header field, every bin, the pair symbols, the record spacing and the service outputs. Every case was bit exact in the run of 20 December 2026 with Verilator (``python3 tb/channel_estimator/run.py``), and the quick cases were bit exact with Icarus as well (``--quick --simulator icarus``). Both were run again on the same day after the zero-column rule, the wrapping timing word and the numerator of the llr gain, with the figures below unchanged. After the frame layout gained its request field, every quick case and the full ``orders`` case were run again with Verilator on 21 December 2026, with the figures unchanged. The ``orders`` case now sends requests 4 and 7 (and 6 and 1 in the full run), and far_blank and far_cap are compared with them. A copy of the unit that gave a cap for request 7 failed the case. The ``early_loss``, ``frame_loss`` and ``settled_loss`` cases were added on 21 December 2026, the last with the single-polarization weights refreshed with every 2×2 bin. The unit and model that refreshed four single-polarization jobs a symbol were bit exact with each other in ``settled_loss`` but failed its survivor check, with stream A at 0.6 dB and up to 343 wrong decisions in a record. A copy of the unit that took polarization A's filler bit in single-polarization records failed ``early_loss`` at the first record with receiver A lost (header field filler), and a copy that took frame bits from a polarization whose receiver was lost failed ``frame_loss`` with a good frame of A.

=================  =======================================================================
Case               Result
=================  =======================================================================
``link``           97 records, 4 service frames, 3 frequency fields, 6 slips
``loss``           67 records, 12 of them in single-polarization mode
``early_loss``     57 records, receiver A lost from symbol 12 and B from symbol 26, each
                   for four symbols, with filler flags from the survivor's own polarization
``settled_loss``   117 records, receiver B lost for 34 symbols from symbol 66, 20 records after
                   every decision of both streams became right, and stream A at least
                   13.0 dB after pass 3 in each of the 39 records without B
``frame_loss``     97 records, receiver A lost for 46 symbols from symbol 4, and no frame of
                   A from the pilot cycle that it missed
``reset``          63 of 64 records, the one left out cut by the reset in traffic
``spacing``        57 records, 22 slips, records 1,439 cycles apart at the shortest
``orders``         175 records, 8 service frames, 5 frequency fields, changes of order
``saturation``     47 records, 1,632 saturated words in the model
``late``           57 records, 3 late symbols, symbols that end exactly at the deadline
                   paired
``deadline_edge``  37 records, and a symbol of B that ends in the cycle of the close is
                   dropped as late, because the close has already read the pending registers
``slot_leak``      57 records on the unit's own pairs. A symbol of A that ends in the cycle
                   of the close is dropped as late and its slot is released, so no symbol
                   is lost to an overrun afterwards
``broken``         57 records, 4 broken symbols, and a symbol without its bin 0 raises no
                   broken (a known miss)
``crowded``        47 records, 3 crowded closes, and the record of one of them leaves
                   1,620 cycles after the one before, not held by the spacing (a known
                   miss)
``backlog``        58 records on the unit's own pairs. After three closes in two symbol
                   periods, each polarization loses every fourth symbol to an overrun up
                   to the end of the run (a known miss)
``unpaired``       27 records, and 9 symbols of B left unpaired raise no skipped (a known
                   miss)
``overrun``        24 records on the unit's own pairs, 6 overruns in a burst of symbols
                   750 cycles apart
``front_busy``     58 records on the unit's own pairs, 5 closes skipped with the front
                   busy, then overruns at the symbol rate up to the end of the run (a
                   known miss)
``orders_lost``    221 records, 10 frames, changes announced with counts 3 and 2 in force
                   from the announced boundary with a repeat or the last frame lost, order
                   codes 0 and 7 and next code 6 ignored
=================  =======================================================================

The saturation count is compared only as zero or not zero, because the unit counts cycles and the model counts words.

The ``pull_in`` case moves receiver B's window 8 samples early by one slip a symbol and back, and in the long run also 8 samples late and back, with the ramp of the moved window on B's words. B's timing word reaches −7.71 samples in the quick run and −7.71 to 8.43 samples in the long run, and every record is bit exact (51 and 97). A copy of the unit with the saturating 18-bit word failed the case at record 22, the first record past 4 samples. The other cases keep the timing within 1.05 samples.

Shared arithmetic
-----------------

The parts of the RTL section each own their multiplier, divider and shifters, although the front parts work only while a pair is in front and each divider works a few hundred cycles of a record. This section defines a structure in which these units are shared. Only its update is built (subsection Update below). The other units are not built, and the RTL section does not follow them. It keeps the integer arithmetic of ``IntegerEstimator`` and the order of the stages of a pair (front, record start, update, refresh), and it changes only which unit performs a job and in which cycle.

==============  ============================================  ============================================  ==========
Unit            Takes over                                    Shared hardware                               MULT18X18D
==============  ============================================  ============================================  ==========
front engine    DQPSK sums, residuals, path-phase sums and    one multiplier, one 70-bit accumulator, one   1
                the input scaling of the angles (``dqpsk``,   register file in LUT RAM, one bit-length
                ``slope``, ``phases``, part of ``cordic``)    unit and block shifter
divider         quotients of the residual, the llr gain and   one restoring divider of two quotient bits a  0
                the frequency field                           cycle
weight engine   2×2 and single-polarization weights,          three multipliers, one left shifter for the   3
                products of the llr gains                     gram rounding and the determinant mantissa
update          channel entries and the noise step            one multiplier, one accumulator, one          1
                                                              rounding and clipping stage
rotator         as built, and the phasors of d and τ_t        three multipliers, one phasor table           3
==============  ============================================  ============================================  ==========

The plan below was made when a refresh had 36 weight jobs and 68 llr gains. A refresh computes the single-polarization weights of its 32 bins with their 2×2 weights in 1,390 cycles and has 128 llr gains on two llr parts. One shared divider would then be busy about 1,350 cycles a record, and the refresh would need a division every 9.8 cycles against the 10 that one takes. The llr products would need about 900 to 1,000 issue cycles on the weight unit, which issues 18 cycles a bin and leaves about 810 of the refresh free. The divider and the llr products must therefore be planned again before this structure is built, and the figures of the divider and llr rows below are those of the earlier refresh.

The figures of this section come from three sources. The LUT figures are from yosys alone on commit b0cb4f5 (``runs/ooc-channel_estimator/README.md``, Per-part accounting) and are given as LUT equivalent (LUT4 + 2 CCU2C + 4 DPR16X4), and the 18,681 LUT equivalent of the assembled unit are 19,681 LUTs as nextpnr packs them. The cycle figures of the jobs are from the Schedule section of the RTL. The figures marked as probed are from ``python3 tb/channel_estimator/run.py --rtl <copy>``, quick and full, on a copy of the unit in the build folder with counters added outside ``SYNTHESIS``, on 21 December 2026. Every case stayed bit exact with the counters in place. Each counter that is quoted as never firing was seen to fire on a copy that compared the wrong states (45,884 cycles of two front parts together, 1,785 cycles of both shifter users).

Front engine
~~~~~~~~~~~~

The DQPSK sums, the two residuals and the path phases of a pair run one after the other in the front, and the probe found no cycle in which two of these parts were active in any case. They share one datapath at no cost in cycles. The front engine keeps the op pipeline of the slope part. An op selects two operands, is registered at issue, multiplies, and lands in the accumulator four cycles later, which it loads, adds to, or adds to after a shift by one 17-bit limb. Each job keeps its op sequence of today. The residual takes the same cycles as on its own part, and the DQPSK sums must keep one bin every 9 cycles. The path-phase ops land a cycle later than on their own part, which can add a cycle to each of the 24 entries of a job.

The DQPSK sums and the path-phase sums become partial sums in the register file, resumed by the accumulator as the path-phase part does now. This removes the four 37-bit DQPSK accumulators and the 40-bit path-phase accumulator. The register file keeps the stores of the residual, and the four DQPSK sums and the eight path-phase sums take words of it that no other job of the front uses at the time. The previous continual pilots of the DQPSK step keep their own store, because they must outlive the front of a pair.

The residual and the path phases both scale a block of parts so that the largest keeps 14 or 16 bits, and the engine has one bit-length unit and one staged shifter for both. The angle part keeps its iteration datapath (one shifter, the x and y adders and the angle adder). Its 20-bit inputs come from the block shifter, scaled once by max(bit_length(x), bit_length(y)) − 20 as in ``vector_angle``, instead of one bit a cycle with a sticky bit. The path phases read the phasors of d and τ_t through the rotator's table port in the slot that the front already owns, so the path-phase part's own phasor table goes.

Divider
~~~~~~~

One divider serves the residual (k̄ of each polarization and ε), the llr gain (two quotients a 2×2 bin and one a single-polarization job) and the frequency field. It is the divider of the llr part, which forms two quotient bits a cycle with three trial subtractions side by side and a divisor aligned in 86 bits. A client loads its dividend, divisor and quotient length, and receives the quotient and a flag for a nonzero remainder. The rounding stays with the client (rdiv and the saturation of the residual, (q + 1) >> 1 and the limit of the llr gain, the sign of the frequency field). A request waits for the division in progress, and requests are served in their order.

================  ==============  ==================  ====================
Client            Quotient bits   Cycles a division   Divisions a record
================  ==============  ==================  ====================
llr gain          18              10                  68
residual          21              12                  6
frequency field   12              7                   one in 42
================  ==============  ==================  ====================

The quotient of the residual has an odd number of bits, so its last step takes one trial subtraction instead of two. The probe ran this arbitration on the request times of the unit as built. The divider was busy for about 750 cycles a record in 2×2 operation (38,222 of the 81,407 cycles of the quick ``link`` case, 51 records), an llr division waited at most 11 cycles, a residual quotient at most 10 and the frequency field at most 10. The last llr division of a refresh waited at most 7 cycles, and the results queue in front of the llr part never held more than one result, so a delayed llr gain never held the weight engine.

Weight engine and llr gains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weight engine keeps its gram, inverse and weight units and its four banks, because the gram unit sets the length of the refresh (about 39 cycles a bin, 1,390 cycles for 32 bins). One datapath for the gram, inverse and weight steps would take about twice the cycles a job and could not finish a refresh in a record period, so it is not used. Three changes remain.

* The gram rounding (a left shift of 38 bits by the gain, 0 to 15) and the determinant mantissa (a left shift of 36 bits by 0 to 36) use one 38-bit left shifter of six stages. The inverse unit takes a bin while the gram unit is in ``G_HOLD`` and shifts its mantissa exactly three cycles later, in ``I_MANTISSA``. The gram unit enters ``G_ROUND`` no sooner than 13 cycles after that take (``G_IDLE``, at least four cycles of ``G_PRODUCTS``, ``G_DRAIN`` until the multiplier pipeline is empty, ``G_LARGEST``, ``G_GROUP`` and ``G_GAIN``), and the next take follows its ``G_HOLD``. The two uses are therefore at least ten cycles apart, and the probe found no cycle with both. A simulation check must back this in the RTL.
* The reciprocal seed table moves into the EBR that the path-phase part's phasor table frees, read with its output register. The inverse unit waits one more cycle in ``I_SEED``. It takes about 17 cycles of a job, so this does not lengthen the refresh.
* The products of the llr gains move to the two multipliers of the weight unit, which issue 12 cycles a job and are free for the rest. For each result the four squares of each stream and then the four partial products of σ²P take eight issue cycles on the two multipliers, in cycles in which the weight unit does not issue. The llr part keeps its power and denominator sums and hands the denominator to the divider. The probe served these eight cycles at a lower priority than the weight unit. The backlog never exceeded seven issue cycles and was empty whenever the next result left the engine, so the weight unit never waits for them. The shortest gap between two jobs of the weight unit was 9 cycles. The probe did not model the wait of the partial products for the power, about four cycles.

The probed divider figures are for the llr part as built. With its products on the weight multipliers its divisions start earlier, so the figures must be taken again on the built change.

Update
~~~~~~

The update is built this way. It keeps its multiplier and its 17-step entry, and the cross, sample and channel sums share one 37-bit accumulator. The accumulator loads the first product of a pair with a start value and adds the second product in the next step. The start value is zero for the cross sums, the rounding bias for t and s (2\ :sup:`15` and 2\ :sup:`14`), and Ĥ × 2\ :sup:`16` with the bias for the channel, so that the new channel word is the accumulator shifted by 16. A subtracted product takes a negated operand instead (−Ĥ\ :sub:`im` in Re(Ĥg), −a\ :sub:`re` in s\ :sub:`im`), which fits the 18-bit multiplier input because both operands are at most 17 bits wide. One rounding and clipping stage reads the accumulator in the step after a sum is complete. It forms rnd(3 × sum, 16), the saturated error and the saturated channel word, and the last clip still lands in step 16. The error energy goes into the noise sum straight from its two products.

The noise step follows the last entry of a symbol on the same step counter, in steps 17 to 26. The reciprocal of the error count is read in step 17 from the table of the entry. The 42-bit energy sum is multiplied by it in three 17-bit limbs on the update's multiplier, and the accumulator sums the limb products from the lowest limb up. It keeps the low 17 bits of each partial sum and adds the rest, shifted down by 17, to the next product, so the rounded mean needs no adder wider than 37 bits. The step of 1/16 and the limit keep their own 49-bit adders, because passing them through the accumulator would put a second select on its product input. The update accepts the next entry 10 cycles after the step 16 of the last entry, where it took 23 cycles before, so every update ends 13 cycles sooner.

Synthesized alone with the commands of the flow script (yosys 0.69, 21 December 2026), the part takes 936 LUT4, 236 CCU2C and 728 flip-flops, or 1,408 LUT equivalent against 2,212 before. Placed alone it reached 131.1 MHz on seed 1 and 138.0 MHz on seed 2 with 1,494 LUTs, against 2,360 LUTs and 126.7 MHz before. The assembled unit had 891 fewer LUTs and 323 fewer flip-flops and met 93 MHz on seeds 1 and 2 (run 12 of ``runs/ooc-channel_estimator/README.md``, 93.27 and 96.14 MHz), with neither worst path in the update. The ``update`` smoke case and every case of ``tb/channel_estimator`` stay bit exact with ``IntegerEstimator``, which is unchanged, and the cases give the same results as before the change, the known misses included.

The refresh starts when the update has ended, so it starts 13 cycles sooner. Its length, and with it the slack of 43 to 48 cycles in the record period, does not depend on the update. Event lines in a copy of the unit gave these figures in every case of ``python3 tb/channel_estimator/run.py --rtl <copy>`` (full length, 21 December 2026):

=============================================================  ===============  ===============
Figure                                                         Before           After
=============================================================  ===============  ===============
record start to the end of the update (``link`` and ``loss``)  1,195 to 1,271   1,182 to 1,258
record start to the end of the update (every case)             1,195 to 1,286   1,182 to 1,273
closest margin from a refresh write to the next record's read  172              185
closest margin from a record's read to its refresh write       932              919
=============================================================  ===============  ===============

The smoke case failed on a copy whose limb sum shifted by 16 instead of 17 and on one without the rounding bias of the new channel word. It passed on a copy with a sample bias of 16,383 instead of 16,384, because none of its entries meets a tie of that rounding.

LUT RAM
~~~~~~~

The unit has 370 DPR16X4 of LUT RAM (1,480 LUT equivalent). Its EBR are over budget as well, so a store moves only into an EBR that has room and a free port. Each channel block has 80 spare words (432 of 512 used) and a write port that the update uses once in 17 cycles, and the two banks of Ĥ at the continual entries fit there, 12 words a block. The update writes a continual entry into its bank through the same port one cycle after the main word, and a read of the front waits one cycle when it meets a write. None of the other LUT RAM stores has a block with both room and a free port.

=====================================================================  ========  ============================================================
Store                                                                  DPR16X4   Decision
=====================================================================  ========  ============================================================
channel words of the weight engine (five copies), bank noise and u     61        kept, because the gram and weight units read four words a
                                                                                 cycle and the negated copy keeps the negation off the
                                                                                 multiplier path
queue of the weight results                                            46        kept, two entries that leave as the llr part takes them
record bin queue                                                       32        kept, written up to once a cycle by the producer and read
                                                                                 every third cycle by the sender, 64 bits wide
Ĥ at the continual entries, two banks                                  32        moved into the spare words of the four channel blocks
residual and path-phase stores                                         51        one register file of the front engine, about 33
pilot bins of the pilot pass                                           24        kept, 61 bits written by the pilot pass and read by the
                                                                                 feeder
other stores (queues, continual bins, previous pilots, position sums)  124       kept
=====================================================================  ========  ============================================================

Record period
~~~~~~~~~~~~~

The table gives the jobs of one record on each shared unit. The front and the refresh of different pairs overlap, so the divider is the only unit that serves both.

==============  ======================  ==========  ==============  ================  ==========================
Unit            Job                     Jobs a      Cycles each     Cycles a record   Limit
                                        record
==============  ======================  ==========  ==============  ================  ==========================
front engine    DQPSK sums              12 bins     9               108               front of a pair within the
                                                                                      1,437.5-cycle symbol
                                                                                      period
front engine    residual                2           157 to 302      up to 604
front engine    path phases with three  1           up to 351       up to 351
                angles
front engine    front of a 2×2 pair     1           849 to 1,146    849 to 1,146      margin 291 or more
                with its captures and
                turns
divider         llr gain                68          10, waits up    680               shared by front and
                                                    to 11                             refresh
divider         residual quotient       6           12, waits up    72
                                                    to 10
divider         frequency field         one in 42   7, waits up to  under 1
                                                    10
divider         all clients                                         about 750         margin about 690
                                                                    (probed)
weight engine   2×2 and both            32          about 39                          refresh within the
                survivors' weights                                                    1,439-cycle record period
weight engine   refresh of 32 bins      1           1,390           1,390 and the     margin 49 before the
                                                                    divider's waits   divider's waits
weight engine   llr products on the     68 results  8 issue cycles  544 of about      backlog at most 7 (probed)
                weight unit                                         1,000 free
update          channel entry           64          17              1,088             update and refresh within
                                                                                      the store order
update          noise step              1           10              10                23 before
rotator         phasors of d and τ_t    3           1               3                 in the front slot
==============  ======================  ==========  ==============  ================  ==========================

The refresh can end up to 7 cycles later than now, when its last llr division waits for a residual quotient, which leaves 36 of the 45 cycles of margin. The front keeps its length within a few cycles. Each division of a residual can wait up to 10 cycles and gains 10 from two quotient bits a cycle, and the path phases can lose up to 24 cycles to the longer pipeline and gain up to 18 on each of their three angles from the single scaling shift. The record starts and the entries of the update are unchanged, and the update ends 13 cycles sooner.

Bit exactness
~~~~~~~~~~~~~

Every job keeps the arithmetic of ``IntegerEstimator`` as the parts compute it now: the same operands, products, sums, roundings, saturations and result widths. The shared units compute functions that are exact in the widths used.

* The accumulator of the front engine is 70 bits wide, as the slope part's is, and the DQPSK and path-phase sums fit in 37 and 40 bits. Sums of exact products in a wider register are the same integers, and the partial sums in the register file are stored whole.
* The divider performs restoring steps. Two steps with three trial subtractions give the same quotient bits as two steps of one subtraction, which the llr part already relies on, and a client gets the quotient and the remainder flag that its own divider gives now. Each client rounds as before.
* The single scaling shift of the angle inputs is the formula of ``vector_angle`` itself, an arithmetic right shift by the bit length of the larger magnitude less 20, or a left shift. The bit-serial shift of the angle part with its sticky bit was built to reproduce exactly this.
* The left shifter of the weight engine gives each of its two users the same bits as its own shifter, because a shift by fewer stages is the same shift with the other stages passing through.
* The llr products and the noise mean are the same products on another multiplier, summed exactly.

The order of the jobs is unchanged. Every residual and path phase reads Ĥ from the bank before the update of the previous pair, the refresh starts when the update has ended, and the record reads the weight stores before its refresh writes them. The three store-order checks of the unit guard this and must pass unchanged. The proof of bit exactness is then the same as for the parts now. Each shared unit needs a smoke case that drives it with the operands of all its clients from the model and compares every result, and every case of ``tb/channel_estimator`` must stay bit exact.

Expected resources
~~~~~~~~~~~~~~~~~~

The expected figures are estimates from the attributed structures, in LUT equivalent. The new logic (operand selects with more sources, divider alignment, sequencers) is estimated at ±15 %.

===========================================================  =========  =============  ==================  ==================
Part                                                         LUT now    LUT expected   EBR now, expected   MULT now, expected
===========================================================  =========  =============  ==================  ==================
front engine (``dqpsk``, ``slope``, ``phases``, ``cordic``)  3,593      about 2,300    1, 0                3, 1
shared divider                                               —          about 880      0, 0                0, 0
llr gains without the divider and products                   1,255      about 580      0, 0                1, 0
frequency field                                              480        about 150      0, 0                0, 0
weight engine                                                3,359      about 2,930    0, 1                3, 3
update, built                                                2,153      1,408          0, 0                1, 1
rotator, its table and its sharing                           687        about 720      1, 1                3, 3
weight, gain and single stores                               —          —              8, 8                0, 0
continual channel banks                                      128        0              0, 0                0, 0
all other logic and stores                                   7,026      7,026          10, 10              0, 0
unit, LUT equivalent                                         18,681     about 15,940   20, 20              11, 8
unit, as nextpnr packs                                       19,681     about 16,800   20, 20              11, 8
budget                                                       4,500      4,500          16                  8
===========================================================  =========  =============  ==================  ==================

The update row gives the built part as yosys synthesizes it alone, 1,408 LUT equivalent against 2,212 for the part before the change on the same terms (subsection Update). The unit totals still use the estimate of about 1,350 for it.

The weight, gain and single stores were to go from eight blocks to seven with a packed layout and byte-enable writes, which is independent of the sharing, but with 16-bit single-polarization words a bin no longer fits seven blocks (Stores section above). If the seed table stays in LUTs, the unit keeps 19 EBR and about 450 more LUTs. The multipliers meet the budget of 8.

The LUTs do not. The sharing removes about 2,750 LUT equivalent, 15 % of the unit (about 2,900 LUTs as nextpnr packs them, 3.5 % of the device). The logic that it leaves alone comes to 7,026 LUT equivalent, more than the budget by itself. Of this, the unit's own sequencing and stores take 5,034 (among them the front sequence 949, the pilot pass 623, the record producer 606, the results queue 526, the continual-bin capture 509, the record sender 470 and the refresh 409), the two position parts 981, the pairing, intake and tables 468, and logic without a source line 543. The arithmetic after the change comes to about 8,900 LUT equivalent, twice the budget, with the weight engine and the update still the largest. The budget of 4,500 LUTs therefore cannot be met by sharing the arithmetic, and the excess stays stated in the Resources section.

Timing risk
~~~~~~~~~~~

The unit met 93 MHz out of context on seed 1 (96.2 MHz) and missed it on seed 2 (91.5 MHz) in Assembly, run 9, where the seed 2 path ran from the refresh's word counter through the 8-to-1 word select and the input clamp and negation of the weight engine into its LUT RAM. With the s17.8 weights alone (run 10) it missed 93 MHz on four of five seeds, in the record sender, the angle part and two operand paths of the weight engine's gram unit. With those two paths cut (run 11) it meets 93 MHz on seeds 1 to 4 (94.75, 96.64, 97.21 and 94.42 MHz), and its worst path runs from an intake slot's EBR output into the continual-bin capture. The sharing does not touch these paths, and it adds these risks:

* The operand selects of the front engine have about twice the sources of the slope part's. They are registered at issue as now, which adds one LUT level ahead of the multiplier input registers. The slope part alone reached 121.7 MHz and the path-phase part 109.1 MHz.
* The divider's loop is the llr part's (116.4 MHz alone). The alignment of the three clients sits ahead of the load registers and must stay out of the loop.
* The accumulator of the update is built. It stays at 37 bits because the limbs of the noise mean are summed from the lowest up (subsection Update).
* The single scaling shift of the angle inputs needs a 40-bit bit length and shift, which must be registered in stages as the block scaling of the path phases is. The angle part limited the assembled unit on seed 1 in run 7.
* The seed table in EBR must use the output register, because an EBR output (5.05 ns clock to output) into logic limited the rotator to 98.1 MHz before its register was used.

Each engine should reach 105 MHz alone on seeds 1 and 2 before the unit is assembled, and the unit should be placed on three seeds.

Not checked: apart from the update, none of this is built. The LUT figures are estimates, and the probed figures come from counters on the unit as built, whose request times will move with the change. The front's length after the change, the refresh length and the store-order margins must be measured again on the built unit.

