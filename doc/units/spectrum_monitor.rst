spectrum_monitor
================

Design
------

``spectrum_monitor`` is the interference monitor of the upgrade image (``IMAGE`` = 2 on ``xpic_modem_top``). The shipping image does not contain it.

The monitor takes 1,024 consecutive ADC words of one polarization at a time, before the quarter-rate mix, so each spectrum covers the full real IF band from 0 to 56 MHz. The words are captured in the ADC domain into a dual-clock EBR and read at 70 MHz. A Chebyshev window is applied, a 1,024-point real FFT gives bins 0 to 512, and the power of each bin is added to a running block average and compared with a peak hold. The averages and peak holds of both polarizations are kept in double buffers. The host reads the front buffer over a chosen bin range while the next block is accumulated in the back buffer. The polarizations take turns (A, then B) on one shared datapath, and traffic is not disturbed, because the monitor only reads the ADC words.

The bit-exact model is ``model/xpic/spectrum_monitor.py``. It defines every rounding point and generates the window and cosine ROM images (``python3 model/xpic/spectrum_monitor.py DIRECTORY`` writes ``monitor_window.mem`` and ``monitor_cosine.mem``). ``rtl/spectrum_monitor/spectrum_monitor_rom.py`` writes the ROM of the RTL from the same tables, and ``make generated`` runs it with ``--check``. Its class ``SpectrumMonitor`` models the registers, the buffers and the swap rule at the level of whole spectra and host accesses. The model and the rules below also follow the accumulator structure of Real-Time Spectrum Analyzer for Radar Pulses on RFSoC (section 2-3-2, hardware structure), in which one of two block memories is read out while the other accumulates.

Ports
-----

=======================  =====  ======  ==================================================================
Port                     Dir    Domain  Meaning
=======================  =====  ======  ==================================================================
adc_a_clk, adc_a_rst_n   in     adc_a   ADC A domain clock and reset
adc_a_word[15:0]         in     adc_a   aligned ADC word of polarization A, s16.15, one per cycle
adc_a_word_ok            in     adc_a   the word is valid (frame pattern confirmed)
adc_b_clk, adc_b_rst_n   in     adc_b   the same for polarization B
adc_b_word[15:0]         in     adc_b   as above
adc_b_word_ok            in     adc_b   as above
dp_clk                   in     dp      70 MHz datapath clock
dp_rst_n                 in     dp      datapath reset, asserted asynchronously, released synchronously
adc_down[1:0]            in     dp      the ADC domain is held in reset (``adc_a_down``, ``adc_b_down``)
reload_request[1:0]      in     dp      one-cycle pulse of rx_front_end after the ADC domain has left
                                        reset, bit 0 A. A longer level arms the polarization once
mon_request              in     dp      one-cycle host request
mon_write                in     dp      the request is a write
mon_address[14:0]        in     dp      word address, valid with mon_request
mon_wdata[31:0]          in     dp      write data, valid with mon_request
mon_rdata[31:0]          out    dp      read data, valid 4 cycles after mon_request (MONITOR_LATENCY)
monitor_irq              out    dp      one-cycle pulse at every buffer swap
=======================  =====  ======  ==================================================================

The host port follows the monitor port of host_interface, whose MONITOR_LATENCY is 4.

Registers
---------

The registers are those of the registers chapter (MONITOR_CONTROL, MONITOR_RANGE, MONITOR_STATUS and MONITOR_DATA). Their use by the monitor is as follows.

=================  ========  =================================================================
Field              Bits      Use
=================  ========  =================================================================
enable             0         spectra are taken while 1. Clearing it abandons the block in
                             progress, and the front buffer stays readable.
hold               1         a swap that falls due waits while 1
average            11:8      m, the block holds 2^m spectra of each polarization. Codes 11 to
                             15 read back as written and act as 10. m is taken when a block
                             starts.
first, last        9:0,      bins first to last are returned. Other bins read zero. The range
                   25:16     is applied only to reads and never changes what is computed.
front              0         buffer the host reads
waiting            1         a block is complete and its swap waits for hold to clear
full_a, full_b     2, 3      the front buffer holds 2^m spectra of A (bit 2) or B (bit 3), so
                             its readings of that polarization are valid
swaps              15:8      swaps since reset, modulo 256
front_average      19:16     m of the block in the front buffer
=================  ========  =================================================================

MONITOR_CONTROL and MONITOR_RANGE read back the bits listed, and the other bits read zero. MONITOR_STATUS ignores writes, and so does MONITOR_DATA. The other addresses of 0x0200 to 0x02FF read zero. The bits of MONITOR_STATUS other than front and swaps are additions to the registers chapter.

Bin k of polarization p is read at 0x4000 + 0x800·p + k (average) and 0x4400 + 0x800·p + k (peak hold). Offsets 513 to 1,023 in each half read zero.

Capture and its crossing
------------------------

The capture uses the request and done toggles of the crossings chapter. The ``dp`` side flips the request toggle of a polarization. The ADC domain then writes the next 1,024 words into that polarization's capture EBR, together with their ok flags, and flips the done toggle. Each polarization has its own 1,024 × 18 EBR, because the write port of an EBR runs on one clock. The ``dp`` side reads the EBR only after it has seen the done toggle, and the ADC domain writes only between a request and its done, so the ports never meet on one address.

Both toggles and both synchronizers of the ADC end are reset by the domain reset. The ``dp`` end of a polarization is disarmed by ``dp_rst_n`` and for as long as its ``adc_down`` bit is high. A disarmed end holds its request toggle and its copy of the done toggle at zero, which matches the ADC end in reset, and drops any capture it had requested or received. It is armed again by the next ``reload_request`` of that polarization, which comes after the domain has left reset, and only then requests a capture. Note that a polarization is never taken after a ``dp`` reset until its first ``reload_request``.

A capture is requested whenever an armed polarization has none requested or ready, the window step is not reading its last one, the monitor is enabled and no swap waits. The request of the next spectrum of a polarization is made as soon as the window step has read its capture, so within a block a capture (640 dp cycles for 1,024 words at 112 MHz) is ready long before the datapath returns to that polarization.

Every spectrum is made from words taken after the last swap or the last time the monitor was enabled. A ready capture is therefore dropped at every swap, at every write that sets enable, and while enable is 0 or a swap waits. A capture that is still being written at a swap or at such a write is dropped when its done toggle arrives, and the next one is requested. After a swap that did not wait, the first turn of each polarization waits for a new capture, which makes the block 645 dp cycles (9.2 µs) longer than the turns alone (9,612 cycles instead of 8,967 for m = 0 in the quick run of ``tb/spectrum_monitor``).

A capture that contains a word without ok is not used. That polarization skips its turn and its capture is requested again.

Sequencer
---------

The datapath takes turns A, then B, and a pair of turns ends with the block check. A turn is skipped when the polarization is disarmed at its start. Otherwise the sequencer waits for that polarization's capture, and skips the turn if the polarization is disarmed while it waits or if the capture holds a word without ok. A turn that is not skipped adds one spectrum to the back buffer. An ADC reset after the capture has been received does not stop the spectrum, because the ADC end never writes the EBR before a new request.

The block check makes the swap when either polarization has taken 2^m spectra. While enable is 0 the sequencer is idle at turn A. Setting enable starts a block at turn A with the m of that write. Clearing enable abandons the spectrum in progress, the block and a waiting swap, and the back buffer is then overwritten by the first spectrum of the next block.

Window
------

The window is a 1,024-point Dolph-Chebyshev window with sidelobes 80 dB below the main lobe. The sidelobe level follows from the linearity target. A tone 50 dB below the strongest signal in the band must read within ±1 dB. In the worst case the leakage of the strong signal adds in phase with the weak tone, so its amplitude must stay below 10^(1/20) − 1 = 0.122 of the weak tone, that is 18.3 dB below it and 68.3 dB below the strong signal. The 80 dB level leaves 11.7 dB for the rounding of the coefficients and of the FFT.

The coefficients are w[n] = round(131071·c[n]), where c is the window with its peak scaled to 1, computed by ``chebyshev_window`` in the model. The table is u17, symmetric, and the ROM holds entries 0 to 511. The sum of the table is 55,579,760, the coherent gain is 0.414 and the equivalent noise bandwidth is 1.74 bins. The highest sidelobe of the rounded table is 79.97 dB below the main lobe, and the main lobe reaches its first null 3.2 bins from the centre. Note that the end coefficients (w[0] = w[1023] = 2,915) are larger than their neighbours. This is a property of even-length Chebyshev windows and is correct.

The windowed sample is y[n] = (x[n]·w[n] + 2^15) >> 16, an s17.16 word. It never exceeds 65,535 in magnitude.

Real FFT
--------

The even and odd samples are packed into a 512-point complex sequence z[n] = y[2n] + j·y[2n + 1]. A 512-point radix-2 decimation-in-frequency FFT transforms it in place in nine stages, and a split step gives bins 0 to 512 of the real transform.

Each butterfly takes a and b and writes

    a' = (a + b + 1) >> 1
    b' = ((a − b)·W + 2^17) >> 18

per rail, where W = exp(−j2πt/512) for twiddle index t. The twiddles come from a quarter-wave ROM C[i] = round(131071·cos(2πi/1024)), i = 0 to 256, with both ports read in the same cycle for the cosine and the sine. The datapath is s18 and every stage output is saturated, although the windowed input cannot reach the saturation level (the model reports a saturation and its tests check that full-scale inputs give none). The output Z is the DFT of z divided by 512.

The split takes Z[k] and Z[(512 − k) mod 512] for k = 0 to 512:

    E = (Z[k] + conj Z[512 − k] + 1) >> 1
    O = (Z[k] − conj Z[512 − k] + 1) >> 1
    P[k] = (E·2^17 − j·W1024^k·O + 2^17) >> 18

with W1024^k = exp(−j2πk/1024) and one rounding per rail. P[k] is the 1,024-point DFT of y divided by 1,024, and its magnitude never exceeds 65,535. The model's ``real_fft`` defines the exact order of the terms.

The working memory holds 512 complex words of 36 bits in two EBR (256 words each). Word a goes to the EBR given by the parity of the bits of a, at address a >> 1, so the two words of every butterfly are in different EBR and one butterfly is read and written per cycle. The output of the last stage sits at the bit-reversed address of its bin.

Z[k] and Z[512 − k] can sit in the same EBR, so the split reads Z[k] in one cycle and Z[512 − k] in the next, and each bin takes two cycles. Bins leave the split in natural order, and bin 512 comes last. The butterflies and the split share one complex multiplier of four MULT18X18D. A butterfly difference a − b needs 19 bits, so the multiplier takes its upper 18 bits and adds the product of its lowest bit in LUTs, which keeps every product inside one MULT18X18D. The window product, the four products of the complex multiplier and the two squares of the power are each held in the output register of their MULT18X18D (``dsp_product``), so the route into a multiplier and the route out of it get a whole cycle each.

Every stage waits until the writes of the previous one have landed, because it reads the words that stage wrote.

=====================  ===========  ==============  ==================================================
Step                   Multipliers  Cycles          Note
=====================  ===========  ==============  ==================================================
window and packing     1            1,024 + 8       one capture word per cycle, one write per two
butterflies            4            9 × (256 + 12)  12 cycles to drain each stage
split                  4 (shared)   1,026 + 21      two reads per bin
power                  2            0               beside the split
accumulate             0            0               read, add, compare and write, beside the split
=====================  ===========  ==============  ==================================================

A spectrum takes about 4,480 dp cycles (64 µs), and a turn of both polarizations about 128 µs. The monitor does not analyse the band without gaps. It takes 1,024 words (9.1 µs) out of every 128 µs of each polarization, which is enough for an interference monitor of a continuous band.

Power and averaging
-------------------

The power of a bin is

    p[k] = min((Re P[k]² + Im P[k]² + 2) >> 2, 2^30 − 1)

an unsigned 30-bit linear word. A full-scale tone (amplitude 32,767) at the centre of a bin reads 46,029,215, so a reading r stands for 10·log10(r / 46,029,215) dB relative to full scale. A tone halfway between two bins reads 1.09 dB lower.

A block holds 2^m spectra of each polarization. The first spectrum of a block writes its powers into the back buffer, and every later one adds its power to the 40-bit sum and replaces the peak hold where it is larger. The average returned to the host is (sum + 2^(m − 1)) >> m (the sum itself for m = 0). Every bin of a buffer needs 70 bits (a 40-bit sum and a 30-bit peak), so one polarization's buffer is two 512 × 36 EBR. Bin 512 does not fit the 512 entries and is held in flip-flops.

Buffer swap
-----------

A block is complete when either polarization has taken 2^m spectra. The swap then exchanges the front and back buffers, increments the swap count, flips the front bit of MONITOR_STATUS and pulses ``monitor_irq``. The old front buffer becomes the back buffer and is overwritten by the first spectrum of the next block, so no clearing pass is needed.

When hold is 1 at the moment the block completes, the swap waits, waiting reads 1 and no spectrum is taken. The swap is made in the first cycle in which hold is 0, and the next block starts after it with the m in MONITOR_CONTROL at that cycle. The outcome of a swap against a host read is given in the registers chapter. A read is served from the buffer that was the front buffer in the cycle of its request, with that buffer's m and full bits.

A polarization that took fewer than 2^m spectra in a block reads zero for that block (average and peak), so a reading is always the average of exactly 2^m spectra. This happens when one ADC domain was in reset during the block. The front buffer reads zero from a reset until the first swap.

Host readout
------------

A host read of MONITOR_DATA returns the front buffer's word of the addressed bin when the bin is inside MONITOR_RANGE, and zero otherwise. The average is divided by 2^m in the read path, with the m of the block that filled the buffer. A range with first greater than last returns zero for every bin. The front and back buffers are separate EBR, so a host read never waits for the accumulation.

Bin of a tone
-------------

A real tone at frequency f (0 ≤ f ≤ 56 MHz) lands in bin

    k = floor(f·1024 / 112 MHz + ½)

with bins 109.375 kHz apart. A tone above 56 MHz is folded to 112 MHz − f first. The rule holds for bins 3 to 509, that is for tones between 0.27 MHz and 55.73 MHz. Closer to 0 or to 56 MHz the tone's own image falls inside the main lobe and can move the largest reading by one bin. The IF band of the modem (16.16 to 39.84 MHz) is far inside. A tone exactly halfway between two bins reads the same in both within the rounding, so the bin is decided by the formula, not by the reading.

Resets
------

==========================  ==================================================================
Reset                       Effect
==========================  ==================================================================
``dp_rst_n``                registers to their reset values, the spectrum in progress and the
                            block are abandoned, the front buffer reads zero until the first
                            swap, the swap count is zero. Every ADC domain is in reset as well.
``adc_a_rst_n`` or          the capture of that polarization stops. The datapath skips that
``adc_b_rst_n`` alone       polarization's turns while ``adc_down`` is high. When the domain
                            leaves reset, ``reload_request`` makes the datapath re-arm its
                            toggles and restart the pending capture, as the crossings chapter
                            requires. The other polarization continues.
==========================  ==================================================================

A host access in the first ``dp`` cycle after a ``dp`` reset is governed by host_interface, which drops requests until it is armed. An ADC word in the first cycle after an ADC reset is not ok, so a capture that takes it would be discarded. The restarted capture starts after the reload, by which time word alignment has been found.

Resources and placement
-----------------------

The totals below are those of the out-of-context runs in ``runs/ooc-spectrum_monitor`` (nextpnr's TRELLIS_COMB count, carry cells included). The split by module comes from a synthesis that keeps the hierarchy (``read_slang --keep-hierarchy``, ``synth_ecp5 -noflatten``, yosys 0.69, 21 December 2026), made before the products moved into the multipliers' output registers, in which a carry cell counts as two LUTs, so its sum (3,464) differs a little from the placed total of seed 1. spectrum_monitor itself holds the registers, the sequencer, the dp ends of the handshakes and the host readout, and the engine holds the window, FFT, split and power.

==============================================  ========  ======  ===========
Module                                          LUTs      EBR     MULT18X18D
==============================================  ========  ======  ===========
spectrum_monitor_capture, two copies            58        2       0
spectrum_monitor with its synchronizer          703       0       0
spectrum_monitor_engine with the ROM            1,532     3       7
spectrum_monitor_buffers                        1,171     8       0
total, placed                                   3,509     13      7
budget                                          6,500     19      14
==============================================  ========  ======  ===========

The window and the cosine share one ROM, the window at addresses 0 to 511 and the cosine from 512, because the window step never runs beside the butterflies or the split. Both front ends carry a second word aligner for the monitor's ADC words (rx_front_end chapter), which adds about 50 LUTs and 20 flip-flops to each front end in the upgrade image only.

The monitor is placed freely with the rest of the upgrade image, and it lands at the left of the die between the receive units, where its ADC words arrive (runs/full, runs 19 and 20). It uses no new clock, pin or bank, and every crossing into it is bounded like every other.

A region at the upper left of the die was reserved for the monitor, so that it could not disturb the placement of the decision passes: tiles x 0 to 34 and y 0 to 23, with the 14 MULT18X18D of row 10 in columns 4 to 32, the 14 DP16KD of row 22 in columns 4 to 33 and about 5,300 LUTs between them. ``make full-upgrade UPGRADE_REGION=1`` holds the monitor there, but with the transmit chains in the image no placement with the region finished (runs/full, runs 12 and 14 to 17), so the region is not used by default. ``flow/monitor_region.py`` is the pre-place script for nextpnr-ecp5 that the option calls. It constrains every LUT, flip-flop, EBR and multiplier of the monitor to the region, and gives every carry chain the region of its named cells. With ``MONITOR_KEEP_OUT=1`` it also constrains every other cell to the rest of the die, because with the monitor held alone HeAP filled the region with modem cells and found no site left for the monitor (run 15). A cell belongs to the monitor when its name starts with ``g_monitor.monitor.`` or its source attribute names ``rtl/spectrum_monitor/``. The cells of both front ends are left free, because their lane capture is fixed at the bank 6 and bank 7 pins. Cells with a placement of their own (I/O, PLL and clock cells) are never constrained. The script stops when no cell of the monitor is found, unless ``MONITOR_IMAGE=shipping`` is set.

Upgrade image
-------------

Both images are built from the same tree with the same LPF and clock settings. The parameter ``IMAGE`` of ``xpic_modem_top`` is 1 for the shipping image and 2 for the upgrade. It is passed to host_interface, which reports it in the IMAGE register and forwards the monitor addresses only in the upgrade image. In the shipping image the monitor is not generated, so its addresses read zero and ignore writes, and ``monitor_irq`` is tied low.

==========================  ============================================================================
Make target                 Result
==========================  ============================================================================
``synth-upgrade``           ``build/top_upgrade/synth/xpic_modem_top.json``, synthesized with IMAGE = 2
``pack-upgrade``            ``build/top_upgrade/pack/packed.json``, packed against the LPF
``full-upgrade``            four seeds placed freely, timing, crossing and clock-site reports, the image
                            check on the routed committed seed of both images and the bitstream
``placement-upgrade``       ``build/top_upgrade/placement.png`` from the routed committed seed
``image-check``             the image check on the packed netlists of both images, part of ``make ci``
==========================  ============================================================================

``flow/image_check.py`` compares the two netlists. It fails when a port, I/O logic or delay cell is in one image only, or differs in type, site, bank or any attribute or parameter (IO_TYPE and DIFFRESISTOR among them), and when a PLL, CLKDIVF, ECLKSYNCB, ECLKBRIDGECS or edge-clock buffer differs in any parameter or placement. It also fails when a netlist cannot be read or holds no I/O or clock cell. Global clock buffers are not compared, because nextpnr chooses them from the fan-out of each image.

Verification
------------

``model/tests/test_spectrum_monitor.py`` checks the model. It runs in about 15 seconds.

==========================================  ====================================================================
Test                                        What it checks
==========================================  ====================================================================
window tables                               table sum, end values, symmetry and cosine values against the
                                            figures above
window sidelobes                            highest sidelobe of the rounded table at −79.5 dB or lower
FFT against floating point                  rounding error below 4 LSB (largest) and 1 LSB (rms)
full-scale words                            no stage saturates on constant or alternating full-scale words
tone bin at every range                     tones at eight positions from bin 2.55 to 509.45 read largest in
                                            their computed bin for six ranges, m = 0 and 2, both
                                            polarizations, average and peak, and bins outside the range
                                            read zero
bin formula                                 bin spacing, rounding at ±0.49 and ±0.51 bins, folding
power linearity                             tones at −1 to −51 dBFS in 1 dB steps at four frequencies, each
                                            reading within ±1 dB of the line set by the −1 dBFS reading
weak tone beside a full-scale tone          a −51 dBFS tone 20 ± 0.5 bins from a −1 dBFS tone reads within
                                            ±1 dB of its level
polarizations                               the same words give equal readings, and the same tone at another
                                            phase reads within ±1 dB, from −1 to −51 dBFS
average and peak hold                       rounded average of four spectra, the peak and a new block
swap rule                                   no data before the first swap, a swap deferred by hold, no
                                            spectrum taken while a swap waits, swap count wrap, a skipped
                                            polarization reads zero, m taken at block start, enable cleared,
                                            the fields of MONITOR_STATUS along the way
average codes above 10                      code 15 reads back as written and averages 2^10 spectra
determinism                                 two runs of eight random capture pairs give the same reads
ROM images                                  the written images match the tables
==========================================  ====================================================================

The run of 20 December 2026 passed every test, and so did the run of 21 December 2026 with the status fields and the average codes above 10 added (24 tests). In it the largest deviation from linearity was 0.28 dB, the weak tone beside the full-scale tone read within 0.45 dB, and the two polarizations at different sampling phases agreed within 0.05 dB.

Not checked: the model compares the two polarizations through identical digital paths only, so the match of the two receive paths ahead of the ADCs is outside it. Traffic (the OFDM signal) is not part of the model tests, only tones. The upgrade image has been synthesized and packed, but not placed and routed, so the timing of the monitor inside the image, its region among the modem's cells and the bound of the capture crossing on the placed image are not checked.

RTL testbenches
~~~~~~~~~~~~~~~

``tb/spectrum_monitor`` drives the unit at its ports, with ADC clocks of their own phase at 112 MHz + 40 ppm and − 60 ppm, and compares every reading with the model bit for bit. Which captures a block holds is not visible at the ports, so the testbench takes each capture from the write port of its EBR, and the readings of a polarization must equal the model's average and peak of exactly one run of 2^m consecutive complete captures. The scenarios are m = 0, 1 and 2, two swaps at m = 0 with no host access between them, m changed while a block runs, hold over a due swap, enable cleared during a block and while a swap waits, 12 range settings on a held block, a word without ok in a capture, an ADC B reset in traffic, a dp reset in traffic and host accesses in the first cycle after each dp reset. The full run adds an ADC A reset, 270 swaps for the wrap of the swap count and a block of average code 11. Its README gives the rule behind each check.

``tb/top_monitor`` builds ``xpic_modem_top`` with IMAGE = 2, drives both ADCs at their pins and reads the monitor over SPI at 20 MHz. Its readings are checked against the targets, not bit for bit. Both ADCs carry the same eleven tones with their own phases and 3 LSB rms of noise.

================  ============  ====================================================================
Tone (bin)        Level (dBFS)  Use
================  ============  ====================================================================
40.25 to 460.25   −6 to −56     six tones 10 dB apart (bins 40.25, 120.25, 200.25, 290.25, 380.25
                                and 460.25) for the bin rule, linearity over 50 dB and the match of
                                the polarizations, all at one offset from their bin centres
2.55 to 509.45    −30           five tones (bins 2.55, 17.3, 255.55, 340.45 and 509.45) for the bin
                                rule at its first and last bins and at offsets up to 0.45 bin
256.3             −1 to −51     single tone in 1 dB steps, full run only
================  ============  ====================================================================

The read-out decides each bin with two comparisons, k ≥ first and k ≤ last, and the limit k ≤ 512. The range settings run for a tone in bin k are the nine with first and last each one of k − 1, k and k + 1, which give every outcome of both comparisons, first greater than last among them, and (0, 1023), (513, 1023), (1023, 0) and (0, 512). The comparisons do not depend on k, so these 13 classes stand for every range setting. The quick run uses bin 256 on polarization A, and the full run bins 3, 256 and 509 on both polarizations.

The same testbench checks the hold protocol and the swap-count protocol of the registers chapter, with one read timed to meet a swap, and IMAGE and the monitor addresses of the shipping image. The receive check of ``tb/top`` is run on the upgrade image with the monitor enabled throughout, and its fd records and soft symbols stay bit exact with the model.

Every check passed in the full runs of both testbenches (``tb/run_tests.py --filter monitor``, 21 December 2026), ``words_after_swap`` and ``first_spectrum_after_swap`` included. The full run of ``tb/top_monitor`` gave a largest deviation from linearity of 0.10 dB (A) and 0.27 dB (B) over the six tones with 0.17 dB between the polarizations, and 0.14 dB (A) and 0.17 dB (B) with 0.12 dB between them over the single-tone sweep. With the monitor running, the receive check matched 35 soft-symbol records before an ADC B stop and 18 after it, as ``tb/top`` does on the shipping image.

Not checked by the RTL testbenches: the ADC B stop with the monitor on in the quick run, average codes 12 to 15 beyond their read-back, a four-state simulation of the unit, and host requests closer than five cycles apart, which host_interface never makes.
