soft_demapper
=============

soft_demapper turns each equalized data bin of the last decision pass into one soft-symbol word of ten 3-bit LLRs, in the formats of the data formats chapter. It is a pipeline of eight stages that takes one bin per cycle. The equalized stream carries both polarizations on one bus and at most one bin per cycle, so a single instance serves streams A and B, and each word keeps the stream of its bin. payload_bus then orders the words on the soft-symbol bus.

Metric
------

Each axis of a Gray-mapped square QAM constellation is an M-level PAM with levels at odd multiples of the spacing a = sqrt(3 / (2 (M² − 1))), M = 2\ :sup:`b`, with b = order / 2 bits per axis. The labels are those of model/xpic/waveform.py. Label bit 0 is the most significant, even label bits belong to the in-phase axis and odd ones to the quadrature axis (label bit 2m is bit m of the in-phase axis, label bit 2m + 1 bit m of the quadrature axis), and an all-zero axis label is the most positive level. LLR j of the word belongs to label bit j.

For axis bit k the demapper uses D\ :sub:`k`, the distance from the received value to the nearest boundary between levels whose bit k differs, positive on the side where the bit is 0. With y the axis value it is computed by folding:

* D\ :sub:`0` = y
* D\ :sub:`k` = \|D\ :sub:`k−1`\| − a · 2\ :sup:`b−k` for k = 1 to b − 1

The LLR is eq_scale × D\ :sub:`k`, rounded and saturated to −3 to +3. Where the nearest constellation level lies next to the boundary of bit k (\|D\ :sub:`k`\| ≤ 2a), D\ :sub:`k` equals the max-log metric (d\ :sub:`1`\ ² − d\ :sub:`0`\ ²) / (4a), with d\ :sub:`0` and d\ :sub:`1` the distances to the nearest points whose bit is 0 and 1. Further from the boundary the max-log metric grows faster than D\ :sub:`k`, and D\ :sub:`k` keeps the slope of the first segment. The two can give different 3-bit outputs only where eq_scale × 2a < 3.5, which for 1024-QAM means eq_scale below 45.7, and the output then has the right sign and a magnitude no larger than that of the max-log value.

eq_scale is the LLR per unit of D\ :sub:`k`, in units of the unit-energy constellation. For an output equal to the max-log LLR (d\ :sub:`1`\ ² − d\ :sub:`0`\ ²) / N\ :sub:`0` times a gain g, the decision pass sets eq_scale = 4 a g / N\ :sub:`0`, where N\ :sub:`0` is the bin's post-MMSE noise variance, so eq_scale depends on the order in force.

Arithmetic
----------

Every step is an integer operation, and the model in model/xpic/soft_demapper.py is bit exact with the RTL. Rounding is round half up, (x + 2\ :sup:`s−1`) >> s with an arithmetic shift.

=========  ======================================================================  ==========
Step       Operation                                                               Format
=========  ======================================================================  ==========
product    eq_scale × eq_i and eq_scale × eq_q (MULT18X18D)                        s33.20
product    eq_scale × A(order) (MULT18X18D)                                        u33.25
scaled     round(eq_scale × eq_i, 12 bits) and the same for eq_q                   s23.8
spacing    S = round(eq_scale × A(order), 17 bits)                                 u17.8
fold       D\ :sub:`k` = \|D\ :sub:`k−1`\| − (S << (b − k))                          s23.8
LLR        round(D\ :sub:`k`, 8 bits), saturated to −3 to +3                       s3.0
=========  ======================================================================  ==========

A(order) is a rounded to 17 fractional bits.

=======  ====  ========
Order    b     A
=======  ====  ========
2        1     92682
4        2     41449
6        3     20225
8        4     10053
10       5     5019
=======  ====  ========

The widths hold every input without overflow, so saturation happens only at the LLR. A bin with any LLR outside −3 to +3 before saturation is flagged (sd_clip), and host_interface counts the flagged bins of each stream (counters 20 and 21).

Word
----

LLR j of the word sits in bits 3j + 2 to 3j, and LLRs j ≥ order are zero. Bits 31 and 30 carry two header bits on the first four words of each stream's symbol, counted from the bin with eq_first of that stream, and are zero on later words. The header is built from the bin's own eq_stream, eq_erase, eq_order and eq_symbol[1:0], which the decision pass holds through the symbol.

A bin with eq_erase set, or with an eq_order other than 2, 4, 6, 8 or 10, gives all-zero LLRs and is never flagged. Its header is sent unchanged, so the companion device sees the erased bit or the order as received.

Timing and reset
----------------

A bin sampled with eq_valid at rising edge n leaves on sd_* after rising edge n + 8, in input order, one word per bin. The pipeline has no stall, and gaps in eq_valid pass through as gaps in sd_valid.

While rst_n is low, sd_valid and sd_clip are low and the header position of both streams returns to zero. The first bin of each stream after a reset should carry eq_first, and a stream whose first bin does not is treated as if it were at position zero.

Ports
-----

============  =====  ======  ====================================================
Port          Dir    Width   Function
============  =====  ======  ====================================================
clk           in     1       ``dp`` clock
rst_n         in     1       ``dp`` reset, asserted asynchronously
eq_valid      in     1       equalized stream of the data formats chapter
eq_first      in     1       as above
eq_stream     in     1       as above
eq_i, eq_q    in     16      as above, s16.12
eq_scale      in     16      as above, u16.8
eq_order      in     4       as above
eq_erase      in     1       as above
eq_symbol     in     16      as above, bits 1:0 used
sd_valid      out    1       one word this cycle
sd_first      out    1       copy of eq_first
sd_stream     out    1       copy of eq_stream
sd_word       out    32      soft-symbol word
sd_clip       out    1       the word has a clipped LLR, only with sd_valid
============  =====  ======  ====================================================

Resources
---------

The budget for soft_demapper and payload_bus is 1,400 LUTs, 3 EBR and 2 multipliers per copy, or 2,800, 6 and 4 for the two copies. The single pipeline uses three MULT18X18D (the two axis products and the spacing product, which all depend on the bin's eq_scale) and no EBR. Each product is held in its multiplier's own output register (``dsp_product``), one cycle after the input stage, so the routes into and out of the cell each have a whole cycle. Out of context it places in 1,831 LUTs and 593 flip-flops and reaches 129.8 MHz, and payload_bus adds 333 LUTs and 4 EBR, so the pair takes 2,164 LUTs, 4 EBR and 3 multipliers against 2,800, 6 and 4 (runs/ooc-host/README.md).
