symbol_sync
===========

Design
------

One copy of ``symbol_sync`` serves each polarization in the ``dp`` domain. It finds the symbol grid of the continuous traffic by correlating the prefix against the end of the symbol, captures one 512-sample window per symbol, transforms it and delivers the 432 used bins in increasing used-bin index. The prefix correlation also gives the fractional frequency offset, and the continual pilots of two adjacent windows give the integer offset. Both drive ``nco_step`` towards ``rx_front_end``. A timing loop tracks the sampling-clock offset between the far DAC and this ADC and moves the window by one sample whenever the offset passes three quarters of a sample.

The bit-exact model is ``model/xpic/symbol_sync.py``. ``SymbolSync.push()`` takes one sample at a time, and ``symbol_sync()`` takes a whole stream and returns the fd records, the ``nco_step`` changes and the states, each with the index of the sample that caused it. The model also generates ``symbol_sync_twiddle.sv``.

=============================  ===============================================================
Module                         Content
=============================  ===============================================================
``symbol_sync``                symbol grid, acquisition and tracking, window buffer, output
``symbol_sync_correlator``     sign history, 64-sample moving sum, L1 metric
``symbol_sync_cordic``         angle of the prefix correlation, ten iterations of two cycles
``symbol_sync_fft``            512-point radix-2² single-path delay feedback transform
``symbol_sync_butterfly``      one stage with its feedback line, rounding and saturation
``symbol_sync_rotator``        twiddle product on three ``dsp_product`` multipliers
``symbol_sync_twiddle``        generated twiddle ROMs
``symbol_sync_delay``          feedback line in registers, LUT RAM or EBR
``symbol_sync_search``         integer offset search over the continual pilots
=============================  ===============================================================

Ports
-----

All ports are in the ``dp`` domain. Formats are those of the data formats chapter.

==================  ======  ===============================================================
Port                Dir     Meaning
==================  ======  ===============================================================
clk                 in      70 MHz datapath clock
rst                 in      synchronous reset, active high
bb_valid            in      one complex sample this cycle
bb_i, bb_q          in      s16.15 sample
bb_ok               in      every ADC word of the sample was valid
nco_step[23:0]      out     frequency word to ``rx_front_end``, s24.0
nco_load            out     one-cycle pulse with every new nco_step and nco_sample
nco_sample[7:0]     out     number of the first sample that the new nco_step applies to
fd_valid            out     one used bin this cycle
fd_first            out     with u = 0
fd_bin[8:0]         out     used-bin index u
fd_i, fd_q          out     s16.15, DFT of the window divided by 32
fd_symbol[15:0]     out     count of delivered symbols, held through the symbol
fd_ok               out     every sample of the window had bb_ok, held through the symbol
fd_slip[1:0]        out     slip applied at this symbol, −1, 0 or +1, held through the symbol
sync_state[1:0]     out     0 search, 1 frequency acquisition, 2 lock
sat_count[15:0]     out     saturated transform values since reset, stops at 65,535
overrun             out     one-cycle pulse when a window is lost or an integer result is late
==================  ======  ===============================================================

The parameter ``POL`` (0 for A, 1 for B) selects the continual pilots of that polarization.

Symbol grid
-----------

Every accepted sample is given a phase from 0 to 575. The grid is placed so that the prefix correlation peaks at phase 575, the last sample of a symbol. The transform window is the 512 samples from phase 56 to phase 567, which places it eight samples back into the prefix. The backoff keeps the window clear of the next symbol while the timing error stays below eight samples, and it costs nothing for channels whose delay spread is below 56 samples (2.0 µs). The window is a cyclic shift of the symbol body, so every bin carries the fixed rotation exp(j2πk·8/512), which the channel estimate absorbs.

The first sample with phase 32 in a symbol is its update sample. All decisions of the tracking loops take effect there, because phase 32 lies outside both the window and the three samples around the peak. A slip of +1 gives the sample after the update sample phase 32 again, so the symbol is 577 samples long and the window starts one sample later. A slip of −1 gives it phase 34, so the symbol is 575 samples long. ``fd_slip`` reports the slip applied at the update sample of the window's own symbol.

Prefix correlation
------------------

Only the signs of ``bb_i`` and ``bb_q`` are used. For sample n, s(n) = sgn(bb_i) + j·sgn(bb_q), with sgn(x) = −1 for x < 0 and +1 otherwise. The half product p(n) = s(n)·conj(s(n − 512)) / 2 has rails in {−1, 0, +1}. P(n) is the sum of p over samples n − 63 to n, and the metric is M(n) = \|Re P\| + \|Im P\|, at most 64. The sample count restarts at reset. p(n) is zero for the first 512 samples after reset, and the value leaving the sum is zero for the first 64.

The sign correlation needs no gain control, so its thresholds are absolute. On band-limited traffic neighbouring samples mostly agree in sign, so the peak is broad and its position in a single symbol is uncertain by a few samples. For this reason the grid is tracked by a loop and not by the arg-max of single symbols.

A sample is usable when ``bb_ok`` is high and at least one rail lies outside the quiet band from −64 to +63 LSB (−54 dBFS). p(n) is zero unless both sample n and sample n − 512 are usable. Without this rule a stream of zeros, or of any small constant, gives p(n) = 1 at every sample and reaches LOCK. With it such a stream keeps M at zero, so the unit stays in SEARCH, and a locked unit whose input falls to zeros loses the grid after eight symbols. For Gaussian traffic at the expected level of about −15 dBFS rms, about one sample in 6,000 lies in the quiet band.

Acquisition
-----------

========  ============  ==================================================================================
State     sync_state    Meaning
========  ============  ==================================================================================
SEARCH    0             no grid, no window is captured
FREQ      1             grid found, windows are transformed for the integer search, nothing is delivered
LOCK      2             windows are transformed and delivered
========  ============  ==================================================================================

In SEARCH the grid counts freely. Over every period from phase 288 to phase 287 the unit keeps the first sample with the largest metric and the number of samples that follow it with the same metric without a break (the run). A sample with a larger metric starts a new run, and a later sample that only equals the largest metric after a break is not counted. At the end of a period with a largest metric of at least 36, the centre of the run is taken, which for a run of n samples is its first phase plus ⌊(n − 1)/2⌋ (mod 576), and its offset from phase 575 (wrapped to −288 to 287) becomes the candidate. Three consecutive periods whose offsets lie within ±2 samples of the previous one confirm it. At the next sample with phase 303 the grid is moved by the candidate, so that sample's successor takes phase (304 − candidate) mod 576, and the state becomes FREQ with the timing loop cleared.

In FREQ and LOCK the metric is read at phases 574, 575 and 0 (M−, M0 and M+). A peak is found when M0 is at least 24. Eight consecutive symbols without a peak lose the grid and return to SEARCH, which abandons any pending slip, frequency step and integer result.

Every window captured in FREQ or LOCK is transformed. When a window and the one before it come from consecutive symbols with no integer correction between them, the integer search runs over their outputs. Its result is used at the update sample two symbols after the window. A result with a score of at least 4 and the same offset as the previous result adds one to an agreement count, a result with a different offset restarts the count at one, and a result with a lower score clears it. On the third agreement the count is cleared and the offset is acted on: zero moves the state to LOCK, and any other offset is added to ``nco_step`` and moves the state to FREQ. Windows captured in LOCK are delivered, so delivery starts with the window of the update sample at which LOCK is entered.

Acquisition takes 4 to 6 symbols for the grid and 14 to 19 symbols to LOCK in the four closed-loop cases of ``test_acquires_and_locks`` (offsets of 0.45 to 12.2 bins, ±200 ppm, 20 to 30 dB SNR, model run of 20 December 2026). This is about 0.5 ms, well inside the 100 ms rejoin of the specification.

The centre is taken because the sign metric can be flat near its peak. On a link without noise it holds its largest value over the last five samples of the symbol, so the first of them would place the grid 4 samples early, and the timing loop needs about 25 symbols to pull it in. ``test_windows_sit_in_the_prefix`` runs that link on both polarizations. With the centre, the first delivered window of that link lies between 2 samples early and 1 sample late, with and without 38 dB SNR, over six seeds and both polarizations, and no window leaves ±3.5 samples (``python3 model/scripts/window_pull_in.py``, 21 December 2026). With noise, runs of equal maxima are rare, and the four cases of ``test_acquires_and_locks`` acquire at the same symbols with the first sample as with the centre (model run of 21 December 2026).

Timing loop
-----------

The loop runs on the symbol's early-late difference e = M+ − M−, in units of 1/1024 sample, with the state τ (timing) and ν (rate):

=================================  =========================================================
Step                               Operation
=================================  =========================================================
prediction                         π = τ + ν
innovation, if a peak is found     ι = e·512 − π
timing                             τ = π + (ι >> 3) if a peak is found, otherwise τ = π
rate, if a peak is found           ν = clamp(ν + (ι >> 7), −256, 256)
slip                               if τ > 768 then slip +1 and τ −= 1024, if τ < −768 then slip −1 and τ += 1024
=================================  =========================================================

Shifts are arithmetic. The rate limit of a quarter sample per symbol covers the 0.115 sample per symbol of two clocks at 100 ppm. The rate term lets the loop follow a constant clock offset without a standing error.

Frequency
---------

The fine step comes from P at phase 575 when a peak is found. A vectoring CORDIC of ten iterations on (Re P·256, Im P·256) gives the angle a in units of 2⁻¹² turn. An input with a negative real part is first negated and starts at half a turn. The arctangent table is 512, 302, 160, 81, 41, 20, 10, 5, 3, 1. One turn of P is one bin, which is 32,768 steps of ``nco_step``, so the step is (8a + 2^(g−1)) >> g with g = 1 in FREQ and g = 4 in LOCK. No peak gives a step of zero.

The integer search uses the signs of the transform outputs of two adjacent windows at the continual pilots of ``POL``, at positions k + 256 for the bins k of the waveform (43, 115, 187, 291, 363, 435 for A and 77, 149, 221, 325, 397, 469 for B). For each candidate offset m from −15 to +15 the six half products d = sgn(Y_now)·conj(sgn(Y_before)) / 2 are summed, and the score is max(\|Re\|, \|Im\|) of the sum, at most 6. Each d is a quarter turn, and the DQPSK step of the continual pilots is common to all six.

Adjacent windows are 576 samples apart, so an offset of m bins also turns every pilot by m·45° from one window to the next. For even m this is a whole number of quarter turns. For odd m the current window's signs are taken after a turn of −45°, as the signs of Re Y + Im Y and Im Y − Re Y (17-bit sums, no rounding), which again leaves a whole number of quarter turns. The true offset then scores 6 without noise for every m. Without the turn, each d of an odd offset falls on one of two neighbouring quarter turns according to the channel phase at its pilot, so in multipath the score of the true offset was often below 4. A score of \|Re\| + \|Im\| for odd candidates was also tried. It raises the score of wrong odd candidates as well, and it locked fewer runs than the turn at both odd and even offsets (model sweep in the verification section).

Candidates are scanned in the order 0, −1, +1, −2, +2 and so on, and only a strictly larger score replaces the best, so a tie keeps the smaller offset. The range of ±15 bins (±820 kHz) stays clear of the 34-bin spacing between the two polarizations' continual pilots.

At every update sample in FREQ or LOCK the new word is nco_step + fine step + 32,768·m (m only on a confirmed nonzero offset), limited to ±524,288 (±16 bins). ``nco_step`` keeps its value through SEARCH.

The unit numbers the samples it accepts with an 8-bit count from reset. For the update sample n, ``nco_step`` and ``nco_sample`` = n + 16 change and ``nco_load`` pulses three cycles after the sample is taken, even when the word is unchanged. ``rx_front_end`` applies the word from sample n + 16 (phase 48, or 47 and 49 after a slip), which lies ahead of the window at phase 56. The load reaches the rotator 10 dp cycles after the rotator took sample n, one of them in the register that ``xpic_modem_top`` places between the two units because they are placed apart, so it is in time at any input rate up to one sample a cycle. The sample count of ``rx_front_end`` must start together with this one, which holds when both units are reset by ``dp_rst_n``.

Transform
---------

The window is stored in natural order and read in bit-reversed order, one sample per cycle, into a decimation-in-time radix-2² pipeline. Input sample n enters at stream position m = bitrev9(n). Stage s (0 to 8) pairs positions m and m + 2^s, where bit s of m is 0, through a feedback line of 2^s words, and leaves the stream order unchanged. Bit s of m is written b_s.

=======  ==========================================================  =======  =========  ============
Stage    Ahead of the butterfly                                      Shift    Output     Saturates
=======  ==========================================================  =======  =========  ============
0        none                                                        1        17 bits    never
1        −j on positions with b0 = b1 = 1                            0        17 bits    yes
2        W512^e, e = (m mod 4)·(2b2 + b3)·32                         1        17 bits    never
3        −j on positions with b2 = b3 = 1                            0        17 bits    yes
4        W512^e, e = (m mod 16)·(2b4 + b5)·8                         1        17 bits    never
5        −j on positions with b4 = b5 = 1                            0        17 bits    yes
6        W512^e, e = (m mod 64)·(2b6 + b7)·2                         1        17 bits    never
7        −j on positions with b6 = b7 = 1                            0        17 bits    yes
8        W512^e, e = (m mod 256) + 256 where b8 = 1, otherwise 0     1        16 bits    yes
=======  ==========================================================  =======  =========  ============

A butterfly forms v[m] + v[m + 2^s] and v[m] − v[m + 2^s] at full width, shifts them right by the stage's shift with round half up, and saturates them to the output width. A twiddle is held as c = round(65536·cos(2πe/512)) and d = round(−65536·sin(2πe/512)) in 18 bits. The product of a + jb is (ac − bd + 2^15) >> 16 and (ad + bc + 2^15) >> 16, saturated to 17 bits. It is formed as c(a + b) − b(c + d) and c(a + b) + a(d − c), which needs three MULT18X18D per twiddle stage. The sums a + b, c + d and d − c are formed in 18 bits ahead of the multipliers, and a and b are sign-extended from 17 bits. Each multiplier is a ``dsp_product`` with input registers. The MULT18X18D takes its operands into its own input registers and its product into its own output register, so the rotator's latency is that of fabric registers in the same places and the route into the multiplier and the route out of it each have a whole dp cycle. The extra half turn at stage 8 shifts the output by half the band, so output position p holds bin p − 256 and the used bins come out in increasing u with a single gap at DC. The five shifts give the DFT divided by 32.

The halving stages cannot overflow, because the rounded half of a sum of two 17-bit words fits 17 bits, so only stages 1, 3, 5, 7, 8 and the four twiddle products saturate. ``sat_count`` adds one for every stage output whose real or imaginary rail saturated, in every transformed window. The flags of the thirteen stages are summed in two registered steps, in groups of four and then in total, so the count follows a saturated output by three cycles and no path joins the stages across the die. The model test ``test_fft_close_to_dft`` bounds the error against the exact DFT divided by 32 on 0.15 full-scale noise at 2 LSB rms and 8 LSB peak over the used bins.

Output and latency
------------------

Positions 40 to 255 give u = 0 to 215 and positions 257 to 472 give u = 216 to 431. ``fd_valid`` is high for 216 cycles, low for one, and high for 216 more. ``fd_symbol``, ``fd_ok`` and ``fd_slip`` change with ``fd_first`` and hold until the next symbol.

When the transform is idle, ``fd_first`` is sampled at the 594th rising edge after the edge that takes the window's last sample, and the last bin 432 cycles later. The transform is busy for 1,064 cycles per window, against at least 1,439 cycles between windows. A window that completes while the transform is busy waits in its buffer. There are two window buffers, so a window is lost (``overrun``) only if a third one starts before the first has been transformed.

The rules above fix every output by sample position, independent of the cycles between samples, provided the unit's results are ready in time. The integer result of a window is ready about 1,080 cycles after its last sample and is used at the update sample 617 samples later. At the 28 Msps of ``rx_front_end`` (at most one sample in two cycles) that is at least 1,234 cycles. The fine step is registered at the 26th rising edge and the slip at the 8th after the edge that takes the sample with phase 0, and both are used 32 samples later, so they are in time at any input rate.

Faster input is outside the unit's specification. A window then waits for the transform and its integer result can arrive after the update sample that should use it. The result is dropped, which the model never does. The unit detects this when the result is stored: if the update sample two symbols after the window has already been taken, the internal register ``late`` is set until reset and ``overrun`` pulses once. ``late`` is never set when the input stays within the specification.

Reset
-----

``rst`` clears the grid, the state (SEARCH), ``nco_step`` (0), the loops, both window buffers, the symbol and saturation counts, ``late`` and all output valids. No sample is accepted while ``rst`` is high, and the first sample after it is accepted in the first cycle. The transform then runs 2,047 cycles on zeros to clear its feedback lines, which ends long before a first window can exist.

Memories and multipliers
------------------------

========================================  ==============  =============================
Use                                       Size            Resource
========================================  ==============  =============================
window buffers, two                       1,024 × 32      2 EBR
feedback lines of stages 6, 7, 8          64, 128, 256    3 EBR
feedback line of stage 5                  32 × 36         18 DPR16X4
feedback lines of stages 0 to 4           1 to 16         registers
twiddles of stages 4, 6, 8                64, 256, 512    3 EBR
twiddles of stage 2                       16              LUT
correlator sign history                   512 × 3         1 EBR
correlator products                       64 × 4          4 DPR16X4
integer search, previous signs            512 × 2         1 EBR
integer search, sums                      32 × 8          8 DPR16X4
twiddle products                          4 × 3           12 MULT18X18D
========================================  ==============  =============================

Every EBR read is followed by a register before any logic, because the 5 ns clock-to-output of a DP16KD would otherwise leave little of the period. The feedback lines read two addresses ahead of the write and the twiddle ROMs are addressed one cycle early, so their extra register costs no latency. The correlator and the integer search write each sample two cycles after they read its slot, which delays their results inside the unit by two cycles and one cycle but moves no output. The two ports of each EBR never meet on a read that is used, so the memories carry the ``no_rw_check`` attribute and synthesis adds no collision logic behind them. The feedback lines read and write addresses two apart by construction, and the smoke testbench checks the sign memories and the window buffers for a write to the word of a used read. Every MULT18X18D registers its inputs and its output inside the cell, with the clock enable tied high and no reset.

Resources
---------

============  ========  ======  =================================================
Resource      Budget    Used    Run
============  ========  ======  =================================================
LUT4          4,200     5,460   ooc-symbol_sync, run 20
EBR           10        10      ooc-symbol_sync, run 20
MULT18X18D    12        12      ooc-symbol_sync, run 20
Fmax (MHz)    93        106.0   ooc-symbol_sync, run 20, seed 1 (120.1 with seed 2)
============  ========  ======  =================================================

The LUT count is 30% over the budget (5,460 against 4,200), and about two thirds of it is the transform (3,511 LUT4 when the transform alone is placed, ooc-symbol_sync run 14). The single-path delay feedback pipeline processes one sample per cycle, but a window arrives only every 1,440 cycles, so its nine butterflies and four twiddle adders (each 17 to 37 bits wide) are idle for most of the symbol. Carry chains alone take 1,660 of the transform's LUT4 (830 CCU2C in the yosys count of run 14).

A memory-based transform would reuse one set of arithmetic. With four radix-4 passes and one radix-2 pass over 512 words, one radix-4 butterfly reading four words a cycle needs 5 × 128 = 640 cycles per window, well inside the 1,440 available. It needs one radix-4 butterfly (eight complex adders instead of the eighteen of the nine radix-2 stages), three twiddle products instead of four, and no feedback lines, whose stages 0 to 5 now take registers and LUT RAM. The working store needs four banks of 128 words of 34 bits, one EBR each, in place of the three EBR of the feedback lines, so the unit would need one EBR more than its budget of 10 unless the twiddle tables are merged. The multipliers fall from twelve to nine. Bank addressing and the operand multiplexers cost back part of the saving. The net saving is estimated at about 2,000 LUT4, which would bring the unit to roughly 3,300 LUT4, within its budget. Neither figure has been checked by synthesis, because the transform has not been rewritten. Narrowing the words to 16 bits is estimated to save about 200 LUT4 for 6 dB more transform noise.

Verification
------------

``tb/symbol_sync_smoke/run.py`` compares the RTL with the model bit for bit in Verilator, and repeats the transform check and the third and fourth streams in Icarus. The transform alone is checked on seven windows, among them full-scale noise and a full-scale constant that saturate. The unit is checked on the streams below. Every fd bin, every ``nco_step`` change with its sample index, the state sequence, ``sat_count``, ``overrun``, ``late``, unknown outputs, memory collisions and the 594-cycle latency are compared. Inputs arrive at two samples in five cycles, at fixed slots or at random slots that include back-to-back samples.

==============  ==================================================================================
Stream          Content
==============  ==================================================================================
drift           0.1-bin offset, 150 ppm clock offset, three samples with ``bb_ok`` low in a delivered window
integer_jump    2-bin frequency jump in lock
integer_offset  2.3-bin offset that never locks
reset           −200 ppm clock offset with a reset in traffic
zeros           twelve symbols of zeros with ``bb_ok`` high before and after 30 symbols of traffic
odd_offset      3.0-bin offset, which each confirmed integer result adds to ``nco_step`` until 12 bins
fast            two samples in three cycles, only ``late`` and memory collisions are checked
==============  ==================================================================================

The zeros stream must not leave SEARCH in the leading zeros, must reach LOCK on the traffic and must return to SEARCH within ten symbols of the trailing zeros. The fast stream must set ``late``. On that stream the model locks and the RTL does not, which is the divergence that ``late`` reports. The model tests ``test_no_lock_on_zeros`` and ``test_zeros_in_lock_lose_the_grid`` check the same on the model, together with a small constant and traffic with ``bb_ok`` low throughout. Every ``nco_load`` is compared as well, with its update sample, sample number and word. The smoke run of 21 December 2026 (``python3 tb/symbol_sync_smoke/run.py``, with the centre search) passed all 64 open-loop checks and the 10 closed-loop checks in Verilator and all 21 checks in Icarus. The odd_offset stream fails its ``nco_step`` and ``nco_load`` checks, and so does integer_offset, when the RTL search is given the unturned signs for every candidate.

The closed-loop behaviour (acquisition, lock, slips, loss and reacquisition, an integer change in lock) is shown on the model in ``model/tests/test_symbol_sync.py``, with an NCO applied to the input as ``rx_front_end`` does. ``test_integer_search_finds_every_offset`` gives the search two windows with a random channel phase at every pilot and checks that every offset from −15 to +15 is found with a score of 6. ``test_odd_offsets_lock_in_multipath`` runs polarization A of ``receive_chain`` on the multipath IF channel of ``if_channel`` (40 symbols, phase noise on) at four odd offsets and three seeds and requires LOCK with at least 10 records.

===========================================  =====================  ===========================
Search                                       Odd offsets locked     Even offsets locked
===========================================  =====================  ===========================
signs unturned                               20 of 36               12 of 12
\|Re\| + \|Im\| for odd candidates           34 of 36               11 of 12
signs turned by −45° for odd candidates      36 of 36               12 of 12
===========================================  =====================  ===========================

The table is a model sweep of 20 December 2026 with the channel of ``test_odd_offsets_lock_in_multipath`` and seeds 1 to 6, at offsets of −4.6, −3.41, −1.3, 1.3, 3.41 and 5.3 bins (odd) and 0.4 and 2.41 bins (even). The sweep script is not kept. With the unturned signs, 6 of the 12 cases of ``test_odd_offsets_lock_in_multipath`` fail.

``closed_loop_tb.sv`` in the same folder runs the RTL of ``rx_front_end`` (with the IDDRX2F and CLKDIVF models) and of ``symbol_sync`` (with the MULT18X18D model) in closed loop on IF words of ``model/xpic/if_channel.py`` (4-QAM, 30 dB SNR, multipath, receive offsets of 0.42 and −0.31 bins, no phase noise). The run takes 40 symbols of words, stops the ADC clock and resets the ADC domain, takes 14 symbols more, resets the dp domain for 6 cycles and takes 34 symbols more. The testbench logs the lane groups of each ADC segment and the samples taken by the rotator. The script rebuilds the decimated input from the groups with the model, checks it against the logged samples, and runs ``symbol_sync.closed_loop()`` on it with the phase restarted at the ADC release and a new loop after the dp reset. Every delivered bb sample with its ok and saturation flags, every fd bin and every load with its sample number and word must equal the model, and the overrun pulses, unknown outputs and both ``late`` registers must stay zero.

======================  ============  =====  =====  ===================================================
Run                     Polarization  ADC    dp     Result (run of 21 December 2026)
======================  ============  =====  =====  ===================================================
closed_loop_fast_adc    A             +100   −50    50,645 samples, 28,944 bins, 79 loads equal
closed_loop_slow_adc    B             −100   +50    50,645 samples, 27,648 bins, 77 loads equal
======================  ============  =====  =====  ===================================================

The clock offsets are in ppm against 112 MHz and 70 MHz, so the two runs read the FIFO in different patterns. The quick set runs the first case with fewer symbols.
