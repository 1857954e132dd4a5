decision_pass
=============

Design
------

Three instances of ``decision_pass`` follow ``channel_estimator``, each working on a different symbol. Pass 1 separates the two polarizations with the estimator's MMSE weights and corrects the common gain and phase of each stream from the pilots. Passes 2 and 3 start again from the same separated bins, estimate the interference of the four oscillators from the previous pass's decisions, remove it and slice. Pass 3 delivers the equalized data bins to ``soft_demapper``. The bit-exact model is ``integer_pass`` in ``model/xpic/decision_pass.py``, and ``float_pass`` in the same file is its floating-point counterpart.

After separation, stream t at bin k is modelled as

   s_t[k] = Σ_v Σ_m κ_tv[m] x_v[k − m] + noise,

where x_v is the symbol sent on polarization v and the kernels κ are constant over the symbol. The co-polar kernel κ_tt holds the common gain and phase of the stream at m = 0 and the interference of its transmit oscillator and of the receive oscillators on the neighbouring bins. The cross kernels κ_tv (v ≠ t) hold what leaks from the other stream. They arise because the two receive oscillators differ, so their interference does not cancel in the separation, and they also take up the residual error of the static weights. Removing the cross kernels after separation from the other stream's decisions is the first-order equivalent of removing the receive-side taps before separation, and it needs neither a second separation nor a full-width product per tap.

Pass 1 uses only the 32 pilot bins and estimates only the co-polar centre taps, starting from the transmit phases that the estimator measured on the continual pilots. Passes 2 and 3 use all 432 bins, with the previous pass's decisions on the data bins and the known values on pilot and null bins. The three-tap build estimates m = −1, 0, +1 for all four kernels. The five-tap build widens the co-polar kernels to m = −2 to +2 and keeps three taps on the cross kernels. Five cross taps as well add 0.07 dB of MER at 15 dB discrimination for one more lane of each kind in the tap engine, and that choice is still open.

The taps are found by correlating the error against the signs of the reference. The error is e_t = s_t − b_t x_t, with b_t the previous pass's centre tap, so the large common term is removed before the correlation. Each correlation is divided by the expected value of Σ (\|Re x\| + \|Im x\|) of stream v, a constant per order, which makes the estimate unbiased without a per-symbol division. With sign references the correlators need adders only. In the model this costs 0.02 to 0.04 dB of MER against correlating with the full decision value (run record in ``runs/model-mer``).

Bins are processed on the frequency grid k = −216 to +216. The DC bin is not delivered and counts as a bin whose reference is zero, so that the neighbours of k = −1 and +1 are found across it, and bins outside the used band are zero.

Records
-------

Every record carries a header, held through the symbol, and one entry per bin in increasing u. Complex values are two words of the given format.

Header, from ``channel_estimator`` to pass 1 and from each pass to the next:

================  ===========  ================================================================
Field             Format       Meaning
================  ===========  ================================================================
symbol            u16          symbol count
position          u6           position in the pilot cycle, 0 to 41
order_a, order_b  u4           orders in force (bits per symbol)
state_a, state_b  u2           DQPSK phase state of each polarization's continual pilots
blanked_a, _b     1 bit        the stream's reference is zero on data bins (the far end blanks
                               them, or the stream is erased and cannot be decided)
erased_a, _b      1 bit        the stream is lost for this symbol
filler            1 bit        filler symbol, not sent to ``soft_demapper``
gain_a, gain_b    s17.15       centre tap b for the next step (from the estimator, the unit
                               phasor of its transmit phase, from a pass, its centre tap)
================  ===========  ================================================================

Per bin, from ``channel_estimator`` to pass 1:

=======================  ===========  ============================================================
Field                    Format       Meaning
=======================  ===========  ============================================================
y_a, y_b                 s16.15       received bins after the timing ramp and the receive-phase
                                      difference
w_aa, w_ab, w_ba, w_bb   s17.8        MMSE weights, w_tr from receiver r to stream t
llr_gain_a, llr_gain_b   u16.2        4 g / N\ :sub:`0` of the stream's bin, g = 1/8, N\ :sub:`0`
                                      the post-MMSE noise in constellation units, zero for an
                                      erased stream
=======================  ===========  ============================================================

Per bin, from each pass to the next:

=======================  ===========  ============================================================
Field                    Format       Meaning
=======================  ===========  ============================================================
s_a, s_b                 s16.12       separated bins, before any correction (the same in every
                                      pass)
x_a, x_b                 s10.8        reference: the decision on data bins, the pilot value on
                                      pilot bins, zero on null bins and on blanked data bins
llr_gain_a, llr_gain_b   u16.2        passed on unchanged
=======================  ===========  ============================================================

Pass 3 sends every data bin of a non-filler symbol to ``soft_demapper`` on the equalized interface of the data formats chapter, stream A's word and then stream B's word of each bin, with eq_i and eq_q the equalized value, eq_scale as below, and eq_order, eq_erase and eq_symbol from the header.

Arithmetic
----------

Every step is an integer operation. rnd(x, s) is (x + 2\ :sup:`s−1`) >> s with an arithmetic shift, and sat\ *n* saturates to an n-bit signed word and increments the pass's saturation counter. Complex products are exact before the rounding that follows them.

==============  ==============================================================================  ==============
Step            Operation                                                                       Result
==============  ==============================================================================  ==============
separate        pass 1 only: s_t = sat16(rnd(w_tA y_A + w_tB y_B, 11))                          s16.12
reference       pass 1: 384 times the pilot sign, times j\ :sup:`s` on continual pilots, zero   s10.8
                elsewhere. Passes 2, 3: x of the record
error           e_t = sat12(rnd(s_t − rnd(b_t x_t, 11), 2)), in pass 1 on pilot bins only       s12.10
correlate       r_tvm = Σ_k e_t[k] · conj(sgn x_v[k − m]), sgn per axis in {−1, 0, +1}          s22.10
drop            r' = sat18(rnd(r, 4)), or r' = r with pilots only                               s18.6, s18.10
tap             κ_tvm = sat12(rnd(r' × R_v, 17)), for every (t, v, m) but the centres           s12.13
centre          c_t = sat17(b_t + rnd(r'_tt0 × R_t, 15))                                        s17.15
power           P_t = Re(c_t)² + Im(c_t)²                                                       u34.30
quotient        Q_t = min(floor(2\ :sup:`45` / P_t), 2\ :sup:`17` − 1), the limit if P_t = 0    u17.15
gain            g_t = sat17(rnd(conj(c_t) × Q_t, 15))                                           s17.15
remove          d_t = sat16(s_t − rnd(Σ κ_tvm x_v[k − m], 9)), every (v, m) but (t, 0)          s16.12
equalize        z_t = sat16(rnd(g_t × d_t, 15))                                                 s16.12
slice           passes 1, 2: per axis i = (z × G_o) >> 25 (floor), level l = clamp(2i + 1,      s10.8
                ±(2\ :sup:`o/2` − 1)), value L_o(l)
eq_scale        pass 3: clamp\ :sub:`u16`\ (rnd(llr_gain × A_o, 10)), zero if erased            u16.8
==============  ==============================================================================  ==============

The eq_scale clamp is not a saturation and is not counted. At high SINR it holds on nearly every data bin (at 38 dB SNR and 4-QAM, the order the link starts at), and the LLRs clip at ±3 anyway, so counting it would bury the saturations that matter. An erased stream has no defined N\ :sub:`0`, so pass 3 sends its eq_scale as zero whatever its llr_gain holds, and the integer model's estimator record carries zero llr_gain for it.

With pilots only (pass 1, or a blanked stream v in passes 2 and 3) the sum has 16 terms and is kept whole, and R_v is R_p, whose four fewer fractional bits keep the shifts of the tap and centre steps at 17 and 15. L_o(l) is round(l × q_o × 256), with q_o the constellation scale of the waveform chapter. The reference of the next pass is z sliced on data bins and the known values elsewhere, and a blanked stream keeps zero on its data bins.

=======  =========================  ===========  ===========
Order    R_o = round(2^24 / A)      G_o          A_o
=======  =========================  ===========  ===========
2        28,451                     5,793        46,341
4        31,657                     12,953       20,724
6        32,403                     26,545       10,112
8        32,586                     53,405       5,026
10       32,632                     106,968      2,510
=======  =========================  ===========  ===========

A is the expected Σ (\|Re x\| + \|Im x\|) of one stream and symbol, 400 q_o 2\ :sup:`o/2` + 24. With pilots only it is 24, and R_p = round(2\ :sup:`20` / 24) = 43,691. G_o = round(2\ :sup:`13` / (2 q_o)) and A_o = round(q_o × 2\ :sup:`16`).

The widths follow from the signals. The error after a good previous pass stays below 0.1 in magnitude, and s12.10 holds ±2 with quantization noise 68 dB below the signal. A tap above 0.25 would mean a correction that the first-order model no longer describes, so s12.13 saturates there. The centre tap and the gain keep ±2, which allows a gain error of a factor of two between the estimator's weights and the symbol. Every product fits MULT18X18D, including the pre-added operands of the three-multiplier complex product (18 bits at most).

Schedule
--------

A pass takes one bin every three cycles in each of its two sweeps, and the sweeps of consecutive symbols overlap. Sweep 1 of a symbol runs while its record arrives from the previous unit. It writes the record to the pass's RAM, forms the error and accumulates the correlations. The solve then turns the correlations into taps and gains. Sweep 2 reads the record back, removes the interference, equalizes, slices and sends the record of the next pass at the same pace, and sweep 1 of the next symbol runs at the same time.

==================  =================================================================
Cycles              Work, from the arrival of bin 0 of symbol n
==================  =================================================================
0 to 1,295          sweep 1 of symbol n, bin u at cycle 3u
1,296 to 1,301      correlation pipeline drains
1,302 to 1,361      solve of symbol n
1,362 to 2,657      sweep 2 of symbol n, bin u at cycle 1,362 + 3u, plus 8 cycles of
                    pipeline
1,437 or later      sweep 1 of symbol n + 1 begins
==================  =================================================================

The shortest symbol follows a −1 sample window slip. Its 575 samples take 1,437.5 cycles, or 1,437.2 cycles with both clocks at their limits, so records can arrive 1,437 cycles apart. A sweep and the solve take 1,356 cycles, which leaves 81 cycles of that symbol for pipeline slack. The solve ends before the next symbol's sweep 1 starts and 74 cycles after the previous symbol's sweep 2 and its pipeline have ended (cycle 1,228), so it can use every multiplier of the pass.

===========  =========================================================================
Solve cycle  Work
===========  =========================================================================
0 to 9       r' × R for the taps and centres, 32 real products (five-tap build) on
             the pass's multipliers, with three cycles of multiplier latency
10 to 14     P_t of both streams
15 to 33     Q_t of both streams, two restoring dividers of 17 quotient bits
34 to 39     g_t
40 to 59     loading of the taps into the tap engine, margin
===========  =========================================================================

The record RAM holds one symbol. Sweep 2 reads bin u + 2 (the last neighbour it needs for bin u) at cycle 1,362 + 3u at the latest, and sweep 1 of the next symbol writes bin u + 2 at 1,437 + 3(u + 2) at the earliest. Every read therefore precedes the overwrite of its address by at least 81 cycles. This ordering replaces a second buffer, so the RTL testbench must assert it on every address.

Multipliers
-----------

Full-width products use MULT18X18D in the three-multiplier complex form, with the pre-additions in LUTs. The numbers are per pass at one bin every three cycles.

===============================  ====================  ========  ========  ========
Product                          Per bin               Pass 1    Pass 2    Pass 3
===============================  ====================  ========  ========  ========
separation w × y                 4 complex (12 real)   4         0         0
error b × x                       2 complex (6 real)    0         2         2
equalize g × d                   2 complex (6 real)    2         2         2
slice z × G                      4 real                2         2         0
eq_scale llr_gain × A            2 real                0         0         1
Total MULT18X18D                                       8         6         5
===============================  ====================  ========  ========  ========

In pass 1 the error step multiplies b by ±1.5 or ±1.5j on pilot bins only, which is a shift and an addition. The solve reuses the multipliers of its pass.

The products with a sign or a decision as one operand are made in LUTs by the tap engine. Its sign lanes each add one complex correlation term per cycle (e × sgn x, additions only), and its product lanes each form one complex product κ × x per cycle, from four 12 × 10 products of the tap with the reference value.

===============================  ==========  ==========  ==============================
Tap engine work per bin          Three-tap   Five-tap    Lanes at 3 cycles a bin
===============================  ==========  ==========  ==============================
correlations (sweep 1)           12          16          6 sign lanes
corrections (sweep 2)            10          14          5 product lanes
===============================  ==========  ==========  ==============================

Each build has the lanes that its own kernels fill, four sign lanes in the three-tap build and six in the five-tap build. The RTL keeps the sign lanes in LUTs but gives every correction term a MULT18X18D of its own instead of the product lanes, so passes 2 and 3 take 18 multipliers in the three-tap build and 22 in the five-tap build (RTL section).

RAM
---

===============  ====================================================  ==========
Pass             Content                                               EBR
===============  ====================================================  ==========
1                s_a, s_b, llr_gain_a, llr_gain_b (96 bits a bin)      3
2, 3             s_a, s_b, x_a, x_b, llr_gain_a, llr_gain_b            4
                 (136 bits a bin)
===============  ====================================================  ==========

Each RAM is 432 entries of 512 × 36-bit blocks. The taps, correlations and level tables are held in registers and LUTs.

Resources
---------

The LUT figures below are the estimates from the datapath widths (a LUT4 per bit of each adder, about 120 LUTs per 12 × 10 product) that the design started from. The out-of-context results of the RTL are in the RTL section.

==================================  ============  ============  ============
Block                               Pass 1        Pass 2        Pass 3
==================================  ============  ============  ============
tap engine, 6 sign lanes            110           660           660
tap engine, 5 product lanes         0             2,550         2,550
pre-additions, rounding             350           310           310
solve (dividers, sequencer)         290           390           390
slicer and level tables             300           300           0
eq_scale and output                 0             0             100
windows, DC and edge handling       50            150           150
RAM interface, header, control      350           370           370
LUTs, estimate                      1,450         4,730         4,530
EBR                                 3             4             4
MULT18X18D                          8             6             5
==================================  ============  ============  ============

The estimate kept every pass within the specification's budget of 6,000 LUTs, 12 EBR and 10 multipliers, with the interference products in the LUT tap engine. The first RTL with product lanes took 12,579 LUT4 in pass 2, so the RTL moved the corrections onto MULT18X18D. It is within the LUT and EBR budgets and takes 18 multipliers in passes 2 and 3, over the budget of 10 and the plan's 14.

Five-tap change
---------------

The five-tap build widens the co-polar kernels of passes 2 and 3 to m = −2 to +2. Per bin the correlations rise from 12 to 16 and the corrections from 10 to 14. At one bin every three cycles this needs ceil(16/3) = 6 sign lanes and ceil(14/3) = 5 product lanes against 4 and 4, so the schedule stays at three cycles a bin and the widening adds two sign lanes.

==========================  ==================================  ================================
Item                        Change                              Cost
==========================  ==================================  ================================
correlation registers       12 → 16 complex, s22                +176 flip-flops
tap registers               10 → 14 complex, s12.13             +96 flip-flops
reference window            3 → 5 bins per stream, s10.8         +80 flip-flops, wider lane muxes
lane schedule               new term order per 3-cycle slot     about +80 LUTs
solve                       +8 real products                    +2 cycles inside the margin
==========================  ==================================  ================================

The estimate gave the widening about 150 LUTs (3 % of the pass), no EBR and no multiplier, because it counted on the three-tap build carrying the five-tap lanes, and the pass keeps its 1,356 cycles per symbol. As built, with a multiplier per correction term and the three-tap build on its own four lanes, it adds 741 LUT4 (15.3 %) and four MULT18X18D to pass 2 (RTL section), which misses the tenth of the requirements. Widening the cross kernels too would need 20 correlations and 18 corrections per bin, so 7 sign lanes and 6 product lanes, about 620 LUTs more in both builds. Estimating the taps from every second bin, the fallback of the specification, loses 0.22 dB against all 432 bins in the model and is not used.

Verification
------------

``model/tests/test_decision_pass.py`` checks the integer pass against its float counterpart and against MER bounds on a short link run, and the MER study in ``runs/model-mer`` gives the float and integer figures side by side. It also runs three passes at 4-QAM and 38 dB SNR and expects the eq_scale clamp on most words with no saturation counted, and with stream B erased, its weights zero and its llr_gain at 65,535 it expects eq_scale zero on B and no count. The RTL must match ``integer_pass`` bit for bit on every record field, on eq_*, and on the saturation count.

RTL
---

``decision_pass`` takes the parameters ``PASS`` (1, 2 or 3) and ``CO_HALF`` (1 for the three-tap build, 2 for the five-tap build), with ``CROSS_HALF`` kept at 1. ``SPACING`` (1,437) is used by a simulation check only, and the testbench lowers it for its margin runs. Every port is in the ``dp`` domain and ``rst`` is synchronous. The files are listed in ``rtl/decision_pass/files.f``, and the multipliers are instances of ``rtl/common/dsp_product.sv``. ``decision_roles_rom.sv`` is generated by ``decision_roles_rom.py`` from the estimator's pilot table, and the script's ``--check`` option fails when the committed file differs from it.

==========================================================  ====================================================================
Port group                                                  Meaning
==========================================================  ====================================================================
in_valid, in_first, in_* header                             record in, header sampled with in_first
in_y_*, in_w_* (pass 1), in_s_*, in_x_* (passes 2 and 3)    bin words, at most one bin every three cycles
in_llr_a, in_llr_b                                          LLR gains, passed on
out_valid, out_first, out_*                                 next record in the same format, header held from out_first
out_z_*                                                     equalized value of each stream
eq_*                                                        pass 3 only, stream A's word and then stream B's of each data bin,
                                                            none for filler symbols
saturations                                                 running count of the pass's saturations, held at 65,535
==========================================================  ====================================================================

Sweep 1 forms the two errors of a bin and holds them for three cycles. In passes 2 and 3, six sign lanes (``decision_sign_lane``) accumulate the correlations in both builds, three for the pairs of stream A and three for those of stream B. Pass 1 has one lane for its two centres. A lane adds one pair's term a cycle into one of its three sums, which are kept in LUT RAM, and a negated term is added as its one's complement with a carry in. The three-tap build has four lanes, which take the twelve pairs in three cycles, and the five-tap build has six. The solve reads a sum three cycles after its index, through an OR of the lanes' words, because every lane that does not hold the pair reads zero. Arriving bins wait in a queue of two registers, which suffices because bins arrive at least three cycles apart and the walk falls one step behind only at the DC bin.

Sweep 2 gives every correction term a MULT18X18D of its own, 10 in the three-tap build and 14 in the five-tap build. In the three cycles of a bin a term's multiplier forms (κ\ :sub:`i` + κ\ :sub:`q`) x\ :sub:`i`, κ\ :sub:`i` (x\ :sub:`q` − x\ :sub:`i`) and κ\ :sub:`q` (x\ :sub:`i` + x\ :sub:`q`). The reference operands enter a shift register one a cycle, so the operand of the bin m places back sits 3m stages in and only the tap side is chosen by cycle. The products of a cycle are summed per stream over a registered tree, and the imaginary and real parts of the sum are the first cycle's total plus the second's and minus the third's. The words of a centre travel on register delay lines that move one place every three cycles. The pilot role table and the slicer's level table are placed in EBRs.

Two orders keep the record RAM and the single bank of taps correct, and the smoke testbench asserts both in every pass. Bin 0 of a symbol must arrive at least 1,437 cycles after bin 0 of the previous one, because sweep 2 reads every address before sweep 1 of the next symbol rewrites it (ram_order). The solve must deliver its taps, gains and sweep 2 header only after sweep 2 of the previous symbol and its pipeline have finished (solve_order).

Each pass keeps the spacing of its input records at its output, because every record takes the same number of cycles through it whatever its data. The division of the solve runs its 17 steps for every centre tap. A power of 2\ :sup:`28` or less, which an erased stream gives, and in passes 2 and 3 a 4-QAM stream whose data bins the far end sends as zero, sets the quotient to its limit in each of those steps. Ending the division early would bring that record 16 cycles a stream closer to the previous one in the next pass, and below the spacing of the record RAM by pass 3.

Four checks in the RTL, left out of synthesis, stop a simulation:

- bin 0 of a record arriving at the pass less than ``SPACING`` cycles after the previous bin 0
- a record RAM address written before sweep 2 has read it, a write in the cycle of the read included, because the EBR does not define that collision
- a bin arriving with two bins already waiting in the queue of sweep 1
- a sign lane given two terms for one sum in consecutive cycles

The testbench chains the three passes and feeds estimator records 1,437 cycles apart in every case but changes, whose records come 1,439 cycles apart as the estimator sends them. For each pass it reports the closest write to a RAM address after the read of its previous content, and the closest delivery of the solve after the end of the previous sweep 2. The figures below are from ``python3 tb/decision_pass_smoke/run.py`` (Verilator 5.046 and Icarus 13, every piece, run by ``tb/run_tests.py --filter decision`` on 21 December 2026), which gave the same margins in both simulators. Every case matched the model on every header, record row, equalized word and saturation count.

===========  =======  =======  ================  ================  ===============
Case         Build    Symbols  RAM margin,       Solve margin,     Saturations,
                               passes 1 to 3     passes 1 to 3     passes 1 to 3
===========  =======  =======  ================  ================  ===============
three        3-tap    10       51, 41, 41        114, 48, 48       0, 0, 0
changes      3-tap    12       53, 43, 43        116, 50, 50       0, 0, 0
five         5-tap    10       51, 34, 34        114, 41, 41       0, 0, 0
stress       3-tap    8        51, 41, 41        114, 48, 48       136, 109, 141
stress_five  5-tap    8        51, 34, 34        114, 41, 41       136, 131, 208
===========  =======  =======  ================  ================  ===============

Margins are in cycles. The RAM order binds in both builds. The three-tap passes keep it down to a spacing of 1,397 cycles (1 cycle of margin), and at 1,396 the RAM check stops the simulation (the same command with ``--simulator verilator --piece passes --quick --period``). The stress records have orders 16-QAM and 256-QAM, stream B blanked in one symbol of four, stream A erased in another and a filler symbol in a third.

The changes records follow 84 symbols in which the estimator of the model converges, with 256-QAM on A and 4-QAM on B. Between live symbols, stream B is erased for two symbols, the far end sends B's data bins as zero for two with the flags clear, and stream A is erased for two with the survivor's weights still zero. The centre tap of the erased stream has a power below 2\ :sup:`28` in every pass, as do the zero-data stream in passes 2 and 3 and both streams of the last pair. In the solver piece every solve of a kind takes the same number of cycles, 61 in pass 1 and 71 and 75 in passes 2 and 3 of the three-tap and five-tap builds as the solver testbench counts them in Verilator. The Icarus run counts one cycle more in every case.

The events of pass 2 below were taken from the smoke testbench at a symbol period of 1,439 cycles, with a monitor added to a copy of it (Icarus, quick cases, 20 December 2026). The same monitor gave the previous RTL's figures in both builds, and record bins now leave 5 cycles earlier.

==================================  ===============  ===============
Event, cycles after bin 0 arrives   Three-tap        Five-tap
==================================  ===============  ===============
sweep 1 ends                        1,321            1,324
solve ends                          1,394            1,401
first record bin leaves             1,427            1,437
last record bin leaves              2,723            2,733
==================================  ===============  ===============

The solve uses two MULT18X18D of its own, fed one pair a cycle, and computes the two quotients one stream after the other, so it takes 73 to 77 cycles instead of the 60 planned above. The margin before the next symbol overwrites the record RAM is therefore 41 cycles in the three-tap build and 34 in the five-tap build at the shortest spacing.

=======  ========================================================================  ===========================
Pass     MULT18X18D                                                                EBR
=======  ========================================================================  ===========================
1        separation 4, solve 2, equalize 2, slicer 2 (10)                          record 3, roles 2, slicer 1
2        error 2, correction 10 or 14, solve 2, equalize 2, slicer 2 (18 or 22)    record 4, roles 1, slicer 1
3        error 2, correction 10 or 14, solve 2, equalize 2, eq_scale 2 (18 or 22)  record 4, roles 1
=======  ========================================================================  ===========================

Every MULT18X18D is fed from fabric registers and holds its product in its own output register, one cycle after the operands. The route into the cell and the route out of it therefore each have a whole cycle wherever the cell is placed. No operand is wider than 18 bits, so every product takes one MULT18X18D. In the slicer the output registers stand in for the index registers of stage 2.

Out-of-context results at 93 MHz, seed 1 (runs 56 to 61 of ``runs/ooc-decision_pass/README.md``):

=====================  ========  ========  =====  ==========  ==========
Top                    LUT4      FF        EBR    MULT18X18D  Fmax
=====================  ========  ========  =====  ==========  ==========
pass 1                 3,973     6,311     6      10          117.4 MHz
pass 2, three-tap      4,839     7,334     6      18          139.0 MHz
pass 2, five-tap       5,580     8,258     6      22          148.2 MHz
pass 3, three-tap      4,887     7,572     5      18          142.0 MHz
pass 3, five-tap       5,624     8,524     5      22          138.8 MHz
decision_chain         13,540    19,289    17     46          114.1 MHz
=====================  ========  ========  =====  ==========  ==========

``decision_chain`` joins the three three-tap passes. Every pass is within the specification's 6,000 LUTs and 12 EBR. The five-tap build adds 741 LUT4 to pass 2 (15.3 %) and 737 to pass 3 (15.1 %) and four MULT18X18D each, which misses the tenth allowed. Passes 2 and 3 exceed the specification's 10 multipliers per pass with 18 (three-tap) and 22 (five-tap), and the plan's estimate of about 14, because every correction term has a multiplier of its own.
