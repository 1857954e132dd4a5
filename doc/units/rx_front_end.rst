rx_front_end
============

Design
------

One copy of ``rx_front_end`` serves each polarization. The ADC lanes are captured by five IDDRX2F cells on the ADC's own 224 MHz edge clock and divided clock. Word alignment is found on the frame lane, the 16-bit word is assembled, mixed to baseband by a quarter-rate sequence of sign changes and decimated by two half-band filters from 112 Msps real to 28 Msps complex. Every sample carries a flag that says whether all ADC words that fed it were valid. The samples cross into the ``dp`` domain through an asynchronous FIFO, where an NCO and a complex rotator remove the frequency offset. The bit-exact model is ``model/xpic/front_end.py``. It defines every rounding point, the coefficients and the NCO table, and it generates ``rx_halfband_sums.sv`` and ``rx_nco_table.sv``.

=====================================  ========  ===============================================================
Module                                 Domain    Content
=====================================  ========  ===============================================================
``rx_front_end``                       adc       IDDRX2F cells, ``rx_front_end_core``
``rx_front_end_core``                  both      everything after the IDDRX2F cells, the unit timed out of context
``rx_lane_align``                      adc       frame check and rotation over two 4-bit groups
``rx_decimator``                       adc       mix, both half-bands, valid window, saturation
``rx_first_sum``, ``rx_second_sum``    adc       generated adder trees of the half-band coefficients
``async_fifo``                         both      34-bit samples, 16 entries, Gray pointers
``rx_rotator``, ``rx_nco_table``       dp        phase accumulator, quarter-wave table, four multipliers
=====================================  ========  ===============================================================

Ports
-----

=======================  =====  ======  ==================================================================
Port                     Dir    Domain  Meaning
=======================  =====  ======  ==================================================================
adc_eclk                 in     adc     224 MHz edge clock of this ADC
adc_clk                  in     adc     112 MHz divided clock from CLKDIVF, clocks all adc logic
adc_rst_n                in     adc     domain reset, asserted asynchronously, released on adc_clk
adc_ddr_rst              in     adc     reset of the IDDRX2F cells from the DDR start sequence
adc_frame                in     adc     frame lane, 448 Mb/s
adc_lane[3:0]            in     adc     data lanes, 448 Mb/s
spectral_invert          in     adc     RX_CONTROL bit 0 from ``qs_reg_cdc``, negates the quadrature rail
dp_clk                   in     dp      70 MHz datapath clock
dp_rst_n                 in     dp      datapath reset
nco_step[23:0]           in     dp      phase step per sample, format in the data formats chapter
nco_load                 in     dp      takes nco_step and nco_sample this cycle
nco_sample[7:0]          in     dp      number of the first sample that the loaded step applies to
bb_valid                 out    dp      one complex sample this cycle, never two in consecutive cycles
bb_i[15:0], bb_q[15:0]   out    dp      s16.15 sample after mix, decimation and frequency correction
bb_ok                    out    dp      every ADC word that fed this sample was valid
saturation_count[15:0]   out    dp      samples delivered with a saturation, stops at 65,535
reload_request           out    dp      one-cycle pulse after the adc domain leaves reset
adc_word[15:0]           out    adc     aligned ADC word, s16.15, one per ``adc_clk`` cycle, before the mix
adc_word_ok              out    adc     the word is valid (frame pattern confirmed at the held offset)
=======================  =====  ======  ==================================================================

adc_word and adc_word_ok come from a second word aligner on the same lane groups, clock and reset as the one inside rx_front_end_core, because the core keeps its aligner's word inside. Synthesis removes the second aligner when the two ports are left open, as they are in the shipping image.

The IDDRX2F D inputs must be driven directly by the lane input buffers. ALIGNWD is tied low, because alignment is done in the fabric.

Lane capture and word alignment
-------------------------------

Each IDDRX2F delivers four bits per ``adc_clk`` cycle. Q0 is the first bit received and is placed in bit 3 of the group, so a group reads in time order from bit 3 down to bit 0. The aligner keeps the previous group of every lane and forms an 8-bit window with the previous group in the upper half. Offset o (0 to 3) selects window bits 7 − o down to 4 − o. A word is built from the four data lanes at the held offset, lane l giving word bits 15 − 4l down to 12 − 4l.

The frame pattern ``1100`` is checked on every word at the held offset. A word is valid when the pattern is found at the held offset on this word and on the word before it. When the pattern is not found at the held offset, the offset moves to the lowest offset at which the pattern is found in this window, and the aligner is unlocked if there is none. The word with the break and the next word are invalid.

The extra word is needed because an inverted frame group looks like a two-bit slip. Two consecutive inverted groups (``0011 0011``) show the pattern at offset 2, so without the confirmation the word after them would be taken as valid at the wrong offset. A frame lane that keeps this appearance for three or more words is taken as a genuine slip, and its words are valid at the new offset.

Mix and decimation
------------------

Words are numbered n = 0, 1, 2 ... from the first ``adc_clk`` edge after the release of ``adc_rst_n``. Word 0 is the reset value of the aligner (zero, invalid), and word k + 1 is the aligner's output for the k-th group after the release. The mix multiplies word n by exp(−jπn/2):

=========  =================  =================
n mod 4    in-phase rail      quadrature rail
=========  =================  =================
0          +x                 0
1          0                  −x
2          −x                 0
3          0                  +x
=========  =================  =================

Rails are 17 bits wide, so the negation of −32768 is exact. Words before word 0 are zero.

With ``spectral_invert`` high the quadrature rail is negated, so word n is multiplied by exp(+jπn/2) and the spectrum is mirrored about the IF centre. The bit is sampled by the mix register on every word. It is quasi-static, and a change mixes both spectra in the samples whose filter span holds words from either side of it (about 23 samples, under 1 µs), which can cost symbol_sync a window. The in-phase rail is not affected.

The first half-band runs at 112 Msps with a gain of 2. Its centre tap is 1 and its taps at offsets ±(2j − 1) are 2c\ :sub:`j`. Because the in-phase rail is zero at odd n and the quadrature rail zero at even n, the output z[m] at 56 Msps, centred on word 2m, reduces to

    z_i[m] = i[2m]
    z_q[m] = Σ 2c\ :sub:`j` (q[2m + 2j − 1] + q[2m − 2j + 1]),  j = 1 to 4

The second half-band runs at 56 Msps with a gain of 1 and gives w[p] at 28 Msps, centred on z[2p] and so on word 4p:

    w[p] = ½ z[2p] + Σ c\ :sub:`j` (z[2p + 2j − 1] + z[2p − 2j + 1]),  j = 1 to 10

Both rails of the second half-band share one adder tree. The odd samples pass through a 39-entry delay line with the rails interleaved, in-phase first, so the tree computes the in-phase output in one cycle and the quadrature output in the next.

============  ======  ==============================================================================
Filter        Scale   Coefficients c\ :sub:`j`, j = 1 upwards
============  ======  ==============================================================================
first         2^-14   4975, −1124, 288, −42
second        2^-15   10378, −3320, 1833, −1156, 752, −492, 312, −188, 104, −60
============  ======  ==============================================================================

Each coefficient is split into canonic signed digits (14 digits in the first filter and 34 in the second). A digit 2^k of coefficient j contributes the pair sum shifted by k + G − B, where B is the scale (13 for the first filter because of its gain of 2, 15 for the second) and G = 2 guard bits. A negative shift is an arithmetic right shift, which floors. The second filter adds the centre sample shifted left by G − 1. The terms and a constant are summed and the total is shifted right by G:

============  ========  ===================================================================
Filter        Constant  Output
============  ========  ===================================================================
first         −1        z_q, 17 bits, never saturates (bound 51,433)
second        6         w, saturated to s16.15, the saturation is flagged on the sample
============  ========  ===================================================================

The constant is 2^(G − 1) plus half the signed count of floored terms, which cancels the mean error of the floors. The model's ``digit_terms`` and ``rounding_constant`` give the exact terms.

Frequency correction
--------------------

The rotator multiplies sample k by exp(−j2π φ\ :sub:`k` / 2^24), where φ\ :sub:`0` = 0 and φ\ :sub:`k+1` = φ\ :sub:`k` + s\ :sub:`k` mod 2^24. The phase restarts at zero after a release of ``dp_rst_n`` or ``adc_rst_n``.

The step s\ :sub:`k` follows the load rule of the data formats chapter. The rotator numbers the sample it takes from the FIFO with an 8-bit count of delivered samples. A load is held in a register and replaces the step in force at the first sample whose number has reached the loaded number, compared as (number − nco_sample) mod 256 < 128. The count, the step in force and the held load are reset by ``dp_rst_n`` only. An ADC reset drops the samples in the rotator pipeline, so until the pipeline runs again the number of the next sample is taken from the count of delivered samples, which ``bb_valid`` advances. A load applied after its sample sets the internal register ``late`` until the next dp reset. It is read by testbenches only. The table index is the upper 12 bits of the phase and stands for the angle 2π(index + ½)/4096, so the phase is effectively rounded. A quarter-wave table of 1,024 entries holds T[j] = round(131071 sin(2π(j + ½)/4096)). With quadrant q = index[11:10] and j = index[9:0], S = T[j] and C = T[1023 − j]:

=========  ==========  ==========
q          cos         sin
=========  ==========  ==========
0          C           S
1          −S          C
2          −C          −S
3          S           −C
=========  ==========  ==========

The outputs are bb_i = sat((i cos + q sin + 2^16) >> 17) and bb_q = sat((q cos − i sin + 2^16) >> 17), with arithmetic shifts and saturation to s16.15. Each of the four products is held in the output register of its MULT18X18D (``dsp_product``), so the routes into and out of the multiplier each have a whole dp cycle. A saturation in the second half-band or in the rotator makes the sample count in ``saturation_count``.

Valid flag
----------

Sample p needs words 4p − 45 to 4p + 45. Its ``bb_ok`` is set when all 91 words were valid, and words before word 0 count as invalid, so the first twelve samples after a release are never ok. An invalid word therefore clears ``bb_ok`` on the 22 or 23 samples centred within 45 words of it. The first sample delivered after a release is w[0], the sample that needs words up to word 45.

Latency
-------

The figures below were counted from the RTL registers and have not been measured separately. The smoke testbench checks the step timing only.

==============================================  ===================================================
Path                                            Cycles
==============================================  ===================================================
IDDRX2F model, first bit of a group to Q        three ECLK periods from the rising edge sampling it
Q to the mix register                           2 adc_clk edges (aligner, mix)
word 4p + 45 at the mix register to FIFO write  17 adc_clk edges
FIFO write to ``rd_empty`` low                  Gray register, 2 dp synchronizer edges, 1 dp edge
sample loaded into the rotator to ``bb_valid``  bb_valid is seen high at the 6th dp edge after it
``nco_load`` to the held load                    1 dp edge
held load to the step of a sample               the edge that loads the sample
==============================================  ===================================================

A sample therefore leaves about 62 adc cycles after its centre word plus 4 to 5 dp cycles of crossing and 6 of rotation. A load is in time for sample A when ``nco_load`` is sampled high at an edge before the edge that loads sample A.

Crossing and FIFO depth
-----------------------

The ADC side writes one sample every fourth adc cycle, at most 28.0028 Msps with the assumed +100 ppm on the ADC clock. The dp side reads every cycle in which the FIFO is not empty, so it can take 70 Msps less 50 ppm (assumed tolerance of the reference), 2.5 times the write rate. The ppm limits therefore never accumulate in the FIFO. Its level is bounded by the pointer round trip, which the budget chapter puts at 117 ns or 3.3 sample periods, so at most four entries are used. The FIFO has 16 entries, because a TRELLIS_DPR16X4 is 16 deep and a shallower FIFO saves nothing. The smoke testbench checks that the FIFO is never full on a write.

A FIFO entry is 34 bits: saturation flag, ok flag, bb_i before rotation and bb_q before rotation. The read data comes from distributed RAM read asynchronously on the read address, which is safe because an entry is read only after its write pointer has passed the two-flop synchronizer.

Resets
------

``async_fifo`` combines both resets. Each side has its own ``reset_sync`` driven by ``adc_rst_n & dp_rst_n``, so either reset empties both sides at once, and each side is released on its own clock two edges after both resets are released. While a side is in reset, ``wr_full`` and ``rd_empty`` are high and the port takes no transfer.

================================  ===================================================================
Event                             Behaviour
================================  ===================================================================
``adc_rst_n`` asserted            adc logic and both FIFO sides reset at once, even with ``adc_clk``
                                  stopped. The rotator's valid pipeline and phase are reset through
                                  their own synchronizer, so ``bb_valid`` is low from the assertion
                                  on. Samples in flight are dropped.
``adc_rst_n`` released            words restart at n = 0, the first sample is w[0] and is not ok,
                                  the phase restarts at zero. ``reload_request`` pulses for one dp
                                  cycle, 4 dp cycles after the release in the smoke run.
``dp_rst_n``                      the whole unit's dp side and both FIFO sides reset, the adc side
                                  keeps running and its writes are refused. ``saturation_count``,
                                  the sample count, the step and the held load clear.
``adc_ddr_rst``                   IDDRX2F outputs zero, read as invalid words by the aligner
================================  ===================================================================

``saturation_count``, the sample count, the step in force and a held load keep their values through an adc reset, so a load made before the reset still applies at its sample number. An access in the first adc cycle after release sees an invalid word, and a FIFO write in the first two adc cycles after release is refused, which never happens because the first sample is written 62 cycles later.

Error budget
------------

The receiver must reach an MER within 1 dB of the no-phase-noise channel at 38 dB SNR. The front end's own error is held below −50 dBc, which adds at most 0.27 dB to a 38 dB noise floor and cancels to first order in the comparison with the no-phase-noise channel. The allocation and the design values are:

===========================================  ==========  =============================================
Contribution                                 Allocation  Design value
===========================================  ==========  =============================================
mix image (56 ± 11.84 MHz) through the       −70 dBc     first half-band stopband 75.5 dB
first half-band
interferer at signal level in 16.16–28 MHz   −55 dBc     second half-band stopband 55.0 dB
aliased by the second half-band
passband ripple, a linear error that the     −55 dBc     ±0.0154 dB (δ = 1.77 × 10^-3)
equalizer removes
rounding of both half-bands and the rotator  −80 dBc     about −95 dBc at −15 dBFS, estimated
NCO phase and amplitude quantization         −65 dBc     −67.1 dBc
total                                        −50 dBc     −51.9 dBc with the interferer, about −59 dBc
                                                         without it
===========================================  ==========  =============================================

The signal level is assumed to be about −15 dBFS rms (OFDM with 12 to 15 dB of peak-to-average ratio). With only noise outside the band, the second half-band's alias sits 55 dB below the in-band noise, so the interferer row is the worst case. The half-band figures and the NCO figure come from ``model/tests/test_front_end.py``, which also passes band-limited noise at −15 dBFS rms through the mix and both half-bands and requires an error of −50 dBc or better (the run of 20 December 2026 gave −59.1 dBc).

Resources
---------

Out-of-context figures of ``rx_front_end_core`` from ``flow/ooc/rx_front_end.sh``, run 5 in ``runs/ooc-rx_front_end`` (156.5 and 171.2 MHz on adc_clk, 103.3 and 109.0 MHz on dp_clk, seeds 1 and 2). The IDDRX2F cells sit in the I/O logic and use no fabric.

=================  ========  ========  ===================================================
Resource           Budget    Used      Note
=================  ========  ========  ===================================================
LUT4 sites         1,800     2,284     26.9% over, see below
EBR                2         1         NCO table, both ports read
MULT18X18D         6         4         rotator
flip-flops                   2,945
=================  ========  ========  ===================================================

The excess is in the decimators. Synthesis of the modules alone gives 625 LUTs for the second half-band's adder tree, 279 for the first, about 400 for the pair adders, delay lines and control of ``rx_decimator``, 418 for the rotator and 63 for the aligner. The second half-band needs 34 signed digits to hold 55 dB over a transition of 7.7% of its rate, and the plan builds both decimators from adders with no multipliers, so each digit costs a 17- to 21-bit adder. The estimate did not allow for that. Options not taken are a lower stopband for the second half-band (50 dB would save about 150 LUTs), moving the second half-band onto the two spare multipliers (a change of the plan), and time-sharing the tree over four cycles with a coefficient multiplexer, which costs about as much as it saves.

Shared crossing blocks
----------------------

The blocks in ``rtl/common`` are used by other units as well.

==================  ==================================================================================
Block               Behaviour
==================  ==================================================================================
``sync_bits``       WIDTH bits through STAGES flops (default 2) with an asynchronous reset to
                    RESET_VALUE. Each bit is synchronized alone, so a bus must be Gray coded or held
                    stable while it is sampled.
``reset_sync``      output asserted asynchronously with ``arst_n`` and released after STAGES edges of
                    ``clk`` (default 2)
``async_fifo``      WIDTH bits, 2^ADDR_WIDTH entries, first-word fall-through read, Gray pointers
                    through SYNC_STAGES flops, either reset empties both sides as described above
==================  ==================================================================================

The Gray pointer bits must reach their first synchronizer flop within 8.929 ns, as listed in the crossings chapter.

Verification
------------

===========================================  ===========================================================
Test                                         What it checks
===========================================  ===========================================================
``model/tests/test_front_end.py``            filter masks, the error budget on band-limited noise, the
                                             NCO error and direction, lane round trip at every slip,
                                             the ok window, two inverted frame groups, and that the
                                             generated RTL matches the model
``tb/rx_front_end_smoke/run.py``             lanes made by ``words_to_lanes`` drive the RTL with the
                                             IDDRX2F and CLKDIVF models. Bit-exact comparison of bb_i,
                                             bb_q, bb_ok and the saturation flag with the model, two
                                             loads applied at their sample numbers, frame-lane errors, a stopped ADC clock with the adc
                                             reset in traffic, the reload pulse, the saturation counter,
                                             and the valid words against the lane stream
``tb/rx_front_end_smoke/async_fifo_tb.sv``   ordering, full, and each reset alone in traffic
``tb/units/rx_front_end/run.py``             bit-exact comparison with the model over two adc segments, a
                                             dp reset in traffic and a third adc segment with
                                             ``spectral_invert`` high on the IF words of a transmitter that
                                             inverts its spectrum (``dac_words`` of the transmit model). That
                                             segment must match the model with the inversion and differ from
                                             it without, and its power must lie in the band that was sent
``model/tests/test_front_end.py``, test      the inverted transmitter received within −50 dBc of the sent
``test_inverted_spectrum_is_received``       samples with the bit set, and as their mirror image without it
``tb/symbol_sync_smoke/closed_loop_tb.sv``   the unit and ``symbol_sync`` in closed loop against the
                                             model, see the symbol_sync chapter
===========================================  ===========================================================

The smoke testbench takes the groups seen at the IDDRX2F outputs, rebuilds the words with the model's ``align_groups`` and compares the decimated and rotated samples. The last few samples before an adc reset are still in the FIFO or the rotator when it is asserted and are not delivered, so the comparison for that stretch is over the delivered prefix.

Not checked: the latency table (counted, not measured), the IDDRX2F latency against the vendor's own simulation library, which was not available, and the routed bound on the Gray pointer nets, which belongs to the full-device run.

IDDRX2F model
-------------

``sim/ecp5/iddrx2f.v`` samples D on both edges of ECLK, moves each four bits to a parallel register on the ECLK edge at which SCLK falls, and loads Q0 to Q3 on the next rising edge of SCLK, Q0 being the earliest bit. Moving the bits half an SCLK period early keeps the model correct for any SCLK delay below one ECLK period, where a zero-delay divider would otherwise race the transfer. A D change inside 150 ps of an ECLK edge (setup or hold, an assumed figure) makes that bit unknown and reports an error. The latency is the model's own and was not confirmed against the device. The design does not depend on it, because every lane passes through the same cell and alignment is found from the frame lane. ALIGNWD is not modelled and reports an error if it rises.
