channel_estimator
=================

Design
------

``channel_estimator`` takes the used bins of both polarizations from the two instances of ``symbol_sync``, pairs them by pilot-cycle position, and hands pass 1 of ``decision_pass`` one record per symbol pair. It removes the sampling-offset ramp of each receiver, tracks the DQPSK state of the continual pilots and decodes the service channel, measures the four path phases, rotates receiver A by the receive-phase difference, keeps the 2×2 channel of every bin from the pilots, estimates the noise and forms the MMSE weights. It also measures the frequency difference between the far-end transmitters for the transmit frequency loop. The reference is the floating-point model ``ChannelEstimator`` in ``model/xpic/channel_estimator.py``. Its integer arithmetic is not yet defined (see the last section), but its output record is, and it is given once, in the decision-pass chapter.

The steps below run once per symbol pair, in this order. Bins are indexed by k, and y_r is the bin of receiver r.

Sampling-offset ramp
--------------------

Each receiver keeps its own timing against its own ADC clock, so each has its own ramp. The fractional timing δ_r (in samples) is predicted as δ_r + ρ_r + slip_r, with ρ_r the learned drift per symbol and slip_r the window slip that ``symbol_sync`` reports (fd_slip). Every bin is rotated by exp(−j2πkδ_r/512). The residual slope is then measured on the continual pilots of both polarizations at that receiver. For each polarization t the phases of y_r[c] p_t*[c] Ĥ_rt*[c] are taken relative to their sum, and one slope is fitted to both sets by least squares weighted by magnitude. With ε the residual in samples, δ_r grows by ε/4 and ρ_r by ε/50, and the rotation is applied again for the correction.

The per-bin rotation removes the phase ramp but not the interference that a sampling-frequency offset causes. That interference grows with k and reaches −28 dB at the band edge for 100 ppm between an ADC and the far-end DAC, against the −44 dB that the MER target allows. The model loses 0.5 dB of MER at 20 ppm and 6 dB at 100 ppm (runs/model-mer), so the ADC clocks must either hold a few ppm against the far end or be resampled ahead of the FFT.

Service channel
---------------

For each transmit polarization t the step from the previous symbol is the nearest quarter turn of Σ_r Σ_c y_r[c] y'_r*[c] over t's continual bins c, with y' the previous symbol after its own ramp correction. The state of t advances by the step, and the step gives the message and filler bits of the waveform chapter. The message bit of cycle position p is bit p of the frame of the current pilot cycle, and a complete frame is accepted when its sync word and CRC match. The receiver's state may differ from the sender's by a constant quarter turn, which the channel estimate absorbs.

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

After both receive NCOs have aligned their co-polar paths, the cross paths keep the difference Δ between the far-end transmitters, and d turns at −2πΔ per second. Over a pilot cycle the receiver averages the per-symbol change of d, wrapped to ±π, and takes Δ = −(mean change) / (2π × 20.571 µs). The measurement is unambiguous for \|Δ\| below 24.3 kHz. It is returned as +Δ/2 in the frequency field of polarization A's frame and −Δ/2 in B's, so that the far end moves both transmitters towards each other. A new measurement is sent only when the previous correction has been in force for a whole pilot cycle.

Differences above 24.3 kHz are first reduced by a coarse search for the positions of the cross-path pilots, to a quarter of a bin. This search is not modelled. The two-end run of runs/model-mer replaces it with an exact quarter-bin step and then closes the loop on the measured difference.

Loss of one polarization
------------------------

When a receiver's symbol is missing or invalid at the pairing deadline, that receiver is skipped in every step and its timing, channel and noise are held. Stream A (or B) is then separated by the survivor's own weights w = conj(Ĥ_rr) / (\|Ĥ_rr\|² + \|Ĥ_rv\|² + σ²), where the middle term counts the far end's data on the lost polarization as interference and is dropped once the far end blanks those bins. The lost stream gets zero weights and is marked erased. The single-polarization SINR, the order cap and the blanking request follow the waveform chapter.

Output
------

The record to pass 1 (header and per-bin fields) is defined in the decision-pass chapter. The bins y_a and y_b are in the scale of fd_i and fd_q, and the weights map that scale to the unit-energy constellation. In the model the scale of unit-energy bins is 0.25 × √512 / 32 of full scale (ADC level 12 dB below full scale), which fixes the formats s16.15 for y and s17.12 for w.

Resources
---------

The figures are estimates from the steps above and are to be replaced by the unit's out-of-context run.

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

The integer arithmetic of the estimator (rounding points, the slope fit, the 2×2 inversion and the reciprocal of its determinant, the noise average) has no bit-exact model yet. Until it has, the model quantizes the float estimator's output to the record formats (``quantize_record`` in ``model/xpic/decision_pass.py``), and the decision-pass figures rest on that. The pairing deadline, the single-polarization switch and the coarse frequency search are described here but not modelled.

RTL
---

The integer arithmetic of the unit is defined by ``IntegerEstimator`` in ``model/xpic/estimator_integer.py``. It takes the fd words of both receivers, one symbol pair at a time, and returns the pass-1 record exactly as ``integer_pass`` reads it. The parts in ``rtl/channel_estimator`` match it, or for pairing, position tracking, DQPSK and service frames their own references in the smoke testbench, bit for bit. The assembled unit ``channel_estimator`` does not exist yet, so the unit has no ports, no out-of-context result and no smoke run of its own.

=================================  ==================================================================
Module                             Content
=================================  ==================================================================
``channel_estimator_intake``       one polarization's fd words into two symbol slots
``channel_estimator_pairing``      pairing by position, deadline, single-polarization mode, reader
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
``channel_estimator_phasor``       cosine and sine of an angle from the phasor table
``channel_estimator_cordic``       angle of a vector, for the receive-phase difference and the
                                   transmit phases
``channel_estimator_update``       channel update at one pilot entry and the noise estimate
``channel_estimator_mmse``         2×2 and single-polarization weights of one bin
``channel_estimator_llr``          llr gain of one stream from its weights and the noise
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
                                                  whether its sync word and CRC matched
far_order, far_next, far_count, far_freq,         fields of the last good frame of each polarization
far_blank
freq_valid                                        one cycle when a new frequency field is measured
freq_field                                        field f for polarization A's frame (B's is −f), s14
tx_freq_difference                                the measured far-end difference 32 f in ``nco_step`` units, s24
late_a, late_b, overrun_a, overrun_b,             one-cycle events of the pairing (deadline taken, slot overrun,
broken_a, broken_b, skipped, crowded              symbol with a bin missing, symbol left unpaired, record held
                                                  for the minimum spacing)
saturations                                       running count of saturating cycles, held at 65,535
================================================  ==================================================================

The orders in the record are the orders in force of the received streams. Each is 2 (4-QAM) after reset and follows the service frames of its polarization. A good frame puts in force, from the first symbol of the following pilot cycle, its next order when its count is 1 and its own order otherwise. A lost frame leaves the order in force, and a change that the last good frame announced still takes effect when its count runs out. The blanked flags are the erased flags, because the blanking request of the loss case is not built yet.

Integer arithmetic
~~~~~~~~~~~~~~~~~~

rnd(x, s) is (x + 2\ :sup:`s−1`) >> s, and rdiv(a, b) is the quotient rounded half up, floor((2a + b) / 2b). Timing words are in 2\ :sup:`−24` turns per bin, so one sample is 2\ :sup:`15`, and angles are in 2\ :sup:`−24` turns. Products are exact before the rounding that follows them.

==================  ====================================================================================  ==========
Step                Operation                                                                             Result
==================  ====================================================================================  ==========
predicted timing    T_r += ρ_r, plus 2\ :sup:`23` × fd_slip when receiver r has its symbol. The word is   s18 word
                    θ_r = sat18(rnd(T_r, 8))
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
weights             weight engine on 4Ĥ (s18.17) and σ², as ``bin_weights``                               s17.12
llr_gain            min((floor(2\ :sup:`62` / (σ² P)) + 1) >> 1, 65,535) with P the sum of the squared    u16.2
                    weight words of the stream, 65,535 when σ² P is zero
frequency field     f = sat14(rdiv(−Σ step, 18,432 M)) for A and −f for B, from the steps of d over the   s14
                    M pairs of 2×2 symbols of a pilot cycle
==================  ====================================================================================  ==========

The timing residual is the weighted least-squares slope of the float model to first order in the pilot phases, with no angle or magnitude taken. Each polarization's set of continual pilots is weighted by the magnitude of its sum in addition, which weights each pilot by about \|c\|² instead of \|c\|. In the RTL the moments are formed from S and the sums of c k and c k² of each set, which gives the same integers with 18-bit operands. The rate gain is 1,311 / 2\ :sup:`16` = 0.020004.

The order of a symbol pair is as in the float model with four exceptions. DQPSK compares against the previous symbol after its predicted ramp, not after its corrected ramp. The residuals and path phases of a symbol read Ĥ as it was before the update of the previous symbol, so that they can run while that update is still in progress. The weights and llr gains come from stores that are refreshed for the 32 pilot bins after each channel update, with the noise of that moment, and the record of a symbol takes them from the stores before its own refresh. A lost receiver keeps its channel, noise and rate, and its timing runs on at its rate with no slip.

The transmit frequency difference is measured from the per-symbol step of d, wrapped to half a turn, over the M pairs of consecutive 2×2 symbols of a pilot cycle. At the last position of the cycle the frequency field of polarization A's frame becomes f = sat14(rdiv(−Σ step, 18,432 M)), which is half the difference in units of 26.70 Hz, and B's field becomes −f. The divisor is 2 × 576 × 16, because a step of one unit a symbol is 2\ :sup:`−24` turns in 576 samples and a field unit is 16 NCO steps.

With one receiver the survivor's stream is separated by its single-polarization weight, the other stream gets zero weights and zero llr gains and is marked erased, and the lost receiver's bins are zero. The single-polarization weights are refreshed four jobs a symbol, in turn over the 864 pairs of bin and survivor, so a full refresh takes 216 symbols (4.4 ms), and they are stored as rnd(w, 5) in 12 bits. A loss less than 216 symbols after the channel has converged can therefore meet single-polarization weights computed from the channel before it converged. The filler flag of the record is the DQPSK filler bit of polarization A, or of B when A is not seen. Orders and blanking are inputs of the model, because the order-in-force logic of the service channel is not modelled.

Stores
~~~~~~

The weights of every bin must be stored, because the weight engine refreshes about 36 bins a symbol. The stores fit the budget of 16 EBR only with the pilot table and the reciprocal seeds of the weight engine in LUTs, where they now are, at a cost of 784 LUTs (pilots part 426 LUTs instead of 60, weight engine 3,189 instead of 2,771).

=====================  ===========================================================  ==============  ========
Store                  Content                                                      Bits a bin      EBR
=====================  ===========================================================  ==============  ========
symbol slots           two slots of 432 words of 32 bits per receiver               —               4
channel                Ĥ of four paths (8 × 16) and two sample counts (2 × 7)       142 of 144      4
weights                2×2 weights (8 × 17), llr gains (2 × 16), single weights     248 of 252      7
                       and llr gains of both survivors (2 × (2 × 12 + 16))
phasor table           4,096-step quarter wave                                      —               1
Total                                                                                               16
=====================  ===========================================================  ==============  ========

Each store is 432 entries of 512 × 36-bit blocks.

Schedule
~~~~~~~~

The record leaves at one bin every three cycles, so it takes 1,296 cycles, and records are at least 1,439 cycles apart. The pairing reader starts at the close of a symbol pair, so the steps that must precede the first record bin (predicted ramp and DQPSK on the continual pilots, two timing residuals, corrected ramp, path phases and three angles) would have to fit into 143 cycles. The assembly therefore needs two changes to the parts. The intake must keep the 12 continual bins of each receiver and slot in LUT RAM as they arrive (24 words of 32 bits for both slots), so that DQPSK, the residuals and the path phases read them without the reader. The pairing reader must wait for these steps, with one closed record queued, so that the record leaves a fixed time after the close. The channel update takes its pilot bins from the record as it leaves, after the final rotation, through a FIFO of entries, because the pilot bins of the two polarizations can lie closer together than the 36 cycles that the two entries of a bin take.

The parts take the following cycles a symbol, counted from their testbenches.

=============================  ===================================  ============
Part                           Work a symbol                        Cycles
=============================  ===================================  ============
``channel_estimator_slope``    two residuals, 332 cycles each       664
``channel_estimator_phases``   24 entries, three angles and two     about 330
                               phasors
``channel_estimator_update``   64 entries of 18 cycles and the      1,174
                               noise step
``channel_estimator_mmse``     36 jobs, 27.9 cycles each (4 banks)  1,004
``channel_estimator_llr``      68 gains, 20 cycles each             1,360
=============================  ===================================  ============

The update, the weight refresh and the llr gains run one after the other on each bin, but they overlap across bins. The update of a symbol needs its transmit phases, so the residuals, the path phases and the update of one symbol take 664 + 330 + 1,174 = 2,168 cycles in sequence, more than the shortest record period of 1,439. Because the residuals and path phases read Ĥ from before the previous update, those of a symbol run while the update of the previous symbol is still in progress, on the continual words kept at intake and on a copy of Ĥ at the 12 continual bins of both receivers (24 words) taken when that update starts. Each record period then holds at most 1,174 cycles of update and 994 of residuals and path phases. The record of a symbol can start once its path phases are known, at least 994 cycles after the close. The refresh of a bin follows its entries through the FIFO, the update and the weight engine (85 cycles from a bin taken to its weights), so it comes after the record of the same symbol has read the bin's weights and about 1,439 cycles, less that delay, before the next record reads them. The update of a symbol takes 1,152 cycles of the 1,296 that its record lasts, so the FIFO stays short as long as the pilot bins are spread over the symbol, which the FIFO depth must cover. The rotations of the continual pilots and the DQPSK step are not counted in these figures.

The symbol slots are held until the record has been read. The next symbol but one of the earlier receiver starts to arrive about 2,082 cycles after the close (its symbol arrives up to 793 cycles before the close, and two of the shortest symbol periods of 1,437.5 cycles follow), and the record takes 1,296 cycles, so the record must start within about 786 cycles of the close. With one slope part the residuals and path phases take 994 cycles. The assembly must therefore run the two residuals on two slope parts (332 + 330 = 662 cycles, one more MULT18X18D, 12 in all) or give each receiver a third slot (two more EBR, 18 in all). The assembly testbench must assert on every address that the record of a symbol reads each pilot bin's weights before the refresh of the same symbol overwrites them, and that the refresh ends before the next record reads them.

Each part has its own MULT18X18D: rotator 3, weight engine 3, DQPSK 1, update 1, slope 1, path phases 1 and llr 1, 11 in all against the budget of 8. The path-phase part has its own phasor table in the out-of-context run, and in the assembly it must share the rotator's, because a second table would take a seventeenth EBR.

Verification
~~~~~~~~~~~~

The model test runs the link of the MER study (20 dB cross-polar discrimination, 38 dB SNR, the study's offsets) with 42 symbols of warm-up and 30 measured, and compares the MER after three integer passes with the float estimator. Its bound is 0.2 dB. The ``link`` case of the smoke testbench drives each part with the operands that the integer model produces over 90 symbols of the same link with all four oscillators and receiver B lost for four symbols, and compares every result.

=======================  ======================================================================
Check                    Result
=======================  ======================================================================
MER, no phase noise      float 34.553 dB, float estimator with integer passes 34.554 dB,
                         integer 34.566 dB
MER, four oscillators    float 31.593 dB, float estimator with integer passes 31.589 dB,
                         integer 31.577 dB, no saturation
loss of receiver B       12 symbols after symbol 258: 36.27 dB before, 19.16 dB on stream A
                         alone, 36.31 dB after the rejoin, channel and noise held, timing
                         advanced by its rate
frequency difference     1 kHz between the far-end transmitters, fields 19 and −19 in three
                         pilot cycles against 18.72 exact
smoke ``slope``          300 residuals bit exact (31 saturated, 66 zero), reset in traffic
smoke ``cordic``         411 angles bit exact, largest error 6.1 × 10\ :sup:`−6` rad
smoke ``phases``         119 jobs bit exact (34 with one receiver, 11 first symbols), reset in
                         traffic
smoke ``update``         1,278 entries and 19 noise words bit exact, saturating entries, two
                         resets in traffic
smoke ``llr``            508 gains bit exact (218 at the limit), reset in traffic
smoke ``link``           174 residuals, 90 path phases and gains, 263 angles, 5,504 channel
                         updates with 85 noise words, 5,848 llr gains and 3,096 weight jobs,
                         all bit exact
=======================  ======================================================================

The model figures are from ``python3 -m pytest -q -s model/tests/test_estimator_integer.py`` and the smoke figures from ``tb/channel_estimator_smoke/run.py``, both of 20 December 2026. The MER test was seen to fail with the floor of the channel weight set to 1/4 instead of 1/64 (32.256 dB against 34.553 dB without phase noise). It did not fail with the corrected ramp left out of the output rotation (0.12 dB lower), so errors below 0.2 dB of MER are caught only by the bit-exact comparisons of the parts.
