Link behaviour
==============

Start-up
--------

Traffic is continuous and carries no preamble. A receiver acquires each polarization from the signal that is already running, in this order:

1. The prefix correlation finds the symbol window of the polarization and its fractional frequency offset.
2. The continual pilots give the integer frequency offset in bins, and the NCO of the receive chain removes the total.
3. The pattern of the scattered pilots gives the symbol's place in the pilot cycle of 42 symbols, and one symbol suffices.
4. The channel estimator collects the pilots of both transmit polarizations over whole pilot cycles until every used bin has its 2×2 channel and MMSE weights.
5. The service channel on the continual pilots finds its sync word and CRC, and the far end's orders and requests become known.

Each polarization keeps its timing against its own ADC clock, so the two can acquire in either order. A link runs 2×2 once both polarizations have acquired and their symbols pair by pilot-cycle index. Until the transmit frequency loop below has settled, both ends send at the lowest order (4-QAM), whose decisions tolerate the unaligned cross-polar path because its leak stays below the cross-polar discrimination.

The channel is updated only from 2×2 pairs, and each record takes the weights as they stood before its own update. The scattered pilots of one symbol give the A column of 10 data-capable bins and the B column of 10 others, so the first 20 records in 2×2 mode (from the rise of mode_2x2) hold data bins without an estimate and the first 41 (0.84 ms) hold data bins with one column. The order is still 4-QAM then. A bin without an estimate has zero weights and carries zero LLRs on both streams, and a bin with one column carries LLRs on both streams that can be wrong. Before the first 2×2 record the single-polarization weights are still zero, so every soft symbol carries zero LLRs.

Transmit frequency loop
-----------------------

The transmit oscillators of the far end can differ by more than a bin (for example ±2 ppm at 23 GHz, up to 92 kHz or 1.7 bins, assumed). The receive NCO of a chain can align only its co-polar path. The cross-polar path keeps the difference, which no per-stream tap can remove because it carries the other stream's data. The far end therefore shifts each of its transmit polarizations by a fine frequency.

This receiver measures the difference between the far-end transmit oscillators. Integer bins come from the positions at which the cross-path pilots appear, and the fraction comes from the drift of the cross-path phases from symbol to symbol. The difference is split evenly between the two far-end transmitters and returned in the freq field of each polarization's service frame, so the two fields carry opposite corrections. Each far-end transmit chain adds a field to its own fine shift from its first symbol start after the frame was decoded, in steps of at most 4 units (64 NCO steps, 107 Hz) a symbol. The loop holds the difference within a residual of 1 kHz (assumed). The estimator measures the difference from both receivers, so while one polarization is lost no new measurement is sent and the far end keeps its last shift. A single receiver sees the pilots of both transmit polarizations and could carry the measurement alone, which the estimator does not do yet.

A measurement goes into the next frame whose bit 17 has not been sent, and that frame is the only one to carry it. The other frames carry −8,192 (no measurement). The estimator makes a measurement at the end of every pilot cycle with 2×2 pairs, and the three that follow a sent one are dropped, because they may cover symbols sent before the far end applied the correction. The correction reaches this receiver about 31 symbols plus the round-trip propagation after bit 17 of its frame was sent (24 symbols to the end of the frame, 3.0 symbols of transmit latency, 0.9 of far-end decoding, up to one symbol to the far end's next symbol start and 2.0 symbols of far-end transmit latency), and a measurement covers the 42 symbols before it. The fourth measurement after the sent one is therefore clean for hops up to about 157 km, and the loop makes one step every four pilot cycles (3.5 ms).

A correction of f units is complete \|f\|/4 symbols after it starts (see the subsection below), which adds to this latency. On a 20 km hop the fourth measurement leaves 2 × (157 − 20) / 6.17 = 44 symbols for the ramp, enough for 177 units (4.7 kHz a transmitter). A measurement that still covers part of a larger ramp counts that part a second time, so the loop overshoots by about that part averaged over the pilot cycle and takes it back at its next step. The receiving NCO ends a ramp about 1.7 kHz behind and closes the gap with a time constant of 16 symbols, and what is left of the gap in the measured cycle is counted the same way. In the two-end link case this made the second correction overshoot by about 1.4 kHz after a first one of about 290 units (runs/two-end/README.md).

A transmit polarization stays at 4-QAM until the far end has returned two consecutive measurements for it within the residual, that is freq fields of −18 to +18 (2 × 18 × 26.70 Hz = 961 Hz). A frame without a measurement does not count, and a measurement beyond the residual starts the count again. In the two-end model run the difference fell from 92 kHz to within 1 kHz by pilot cycle 4 (3.5 ms), with an exact quarter-bin step standing in for the coarse search, which is not modelled, and with a correction applied two cycles after each measurement rather than the cadence above (runs/model-mer/README.md). With the cadence of ``tx_service`` and the ramp, the two-end link case of the RTL brought 20 kHz within 1 kHz after 8.9 ms and put 1024-QAM in force after 18.4 ms (runs/two-end/README.md).

Ramp of a correction
~~~~~~~~~~~~~~~~~~~~

The ramp keeps the DQPSK steps of the receiver that measured the difference right. Its receive NCO follows a change of the far transmit frequency with the fine step of ``symbol_sync`` in lock, a sixteenth of the remaining offset a symbol. Until it has followed, every path of the changed transmitter turns by 360° × Δf × 20.571 µs a symbol on top of the DQPSK step, which is 44.9° for a whole correction of 227 units (6.06 kHz) and 52.6° for 266 units. The estimator takes the nearest quarter turn as the step, so a turn near 45° or beyond moves its pilot state by a quarter turn. The transmit phase that it measures on the continual pilots is then a quarter turn away from the channel that it holds for the scattered pilots and the data. Every pilot then enters the channel and noise estimates with an error as large as the signal, the data, filler and service bits of those symbols are wrong, and the channel recovers only at the 1/64 floor of its average. With steps of 64 NCO steps the receiving NCO lags a ramp by about 16 × 64 steps (1.71 kHz), so the paths turn by about 13° a symbol while a correction is applied.

``model/tests/test_transmit_loop_step.py`` runs the far end's ``TxService`` into the model's IF channel and receive chain with the integer estimator and three passes. The far transmitters are 17 kHz apart and take a correction of 266 units at symbol 60, with 21 dB discrimination, no noise and a phase walk of 10\ :sup:`−4` rad a DAC word on every oscillator. The test requires every LLR of the 4-QAM symbols from symbol 56 on to be nonzero and of the right sign with no filler flag, and the noise estimate from a pilot cycle after the ramp on to stay at or below its value before the correction. The table gives the run of 21 December 2026, with the whole correction obtained by setting ``RAMP_FIELD`` to 8,192 in the model.

==============================  ======================  ======================
Figure, symbols 56 to 178       Whole correction        Steps of 4 units
==============================  ======================  ======================
largest turn against the sent   48.9°                   17.3°
DQPSK step
symbols with an LLR wrong or    117 of 123              0
zero, or lost as filler
LLRs of the wrong sign, of      31,508, 42,334          0, 0
zero (196,800 bits)
noise estimate before the       1,944,005               1,944,005
correction
largest noise estimate after    1,408,433,549 (724×)    3,160,534 (1.63×)
noise estimate at symbol 178    216,652,886 (111×)      668,186 (0.34×)
==============================  ======================  ======================

The noise estimate ends below its value before the correction because the cross-polar leak falls with the difference between the transmitters.

Order changes
-------------

The host writes the order it wants for each transmit polarization (ORDER_REQUEST), never the order in force. The transmitter announces a change on the service channel with a count of two pilot cycles and repeats it in every frame, as the waveform chapter describes, and the change takes effect at a pilot-cycle boundary at both ends at once. Every symbol carries its order through the receive pipeline to the demapper, so a change never splits a symbol between two orders. The host reads the orders in force and the next scheduled change in ORDER_IN_FORCE and ORDER_SCHEDULE.

The order aimed at for transmit polarization t is 4-QAM until the frequency loop has settled for t, and otherwise the lower of ORDER_REQUEST and the far end's cap for t. At each boundary a new change is scheduled if no change is pending and the aim differs from the orders in force. Both polarizations share one pending change, so ORDER_SCHEDULE always names one pilot cycle. A change that is pending completes as announced, and a later aim is announced at the boundary where it lands.

Service transmitter
-------------------

``tx_service`` in ``rtl/transmit_chain`` makes the frames of both transmit polarizations, the orders in force, the blanking and the frequency loads that the transmit chain takes at each symbol start. It runs in the ``dp`` domain with a synchronous reset, and its model is ``TxService`` in ``model/xpic/service_link.py``. The model takes events in cycle order, and a symbol start sees every event of an earlier cycle. In the RTL a level input or a measurement acts on the next cycle, and a good frame acts on the cycle after ``frame_valid``, when the estimator's far_* ports hold its fields.

==============================  =====  ==========================================================================
Port                            Dir    Meaning
==============================  =====  ==========================================================================
clk, rst                        in     ``dp`` clock and synchronous reset
symbol_start                    in     the transmit chain starts a symbol in this cycle and takes the outputs
order_request_a, _b [3:0]       in     ORDER_REQUEST fields, bits per symbol
erased[1:0]                     in     receiver lost, rec_erased_a and rec_erased_b of the estimator's record
survivor_cap[1:0][3:0]          in     cap in bits per symbol that a survivor asks for, 0 for none (see below)
frame_valid, frame_good [1:0]   in     from channel_estimator
far_freq[1:0][13:0]             in     from channel_estimator, read the cycle after a good frame_valid
far_blank[1:0], far_cap         in     from channel_estimator, levels of the last good frame
freq_valid, freq_field          in     from channel_estimator, half the measured difference for A's frame
order_a, order_b [3:0]          out    orders in force for the next symbol, also ORDER_IN_FORCE tx_a and tx_b
blank_a, blank_b                out    the data bins of the next symbol are sent as zero, also ORDER_IN_FORCE
                                       tx_blank_a and tx_blank_b
blank_next[1:0]                 out    blanking from the next boundary, bit 0 A, also ORDER_SCHEDULE
                                       next_blank_a and next_blank_b
frame_a, frame_b [41:0]         out    frame of the current pilot cycle, bit i of the frame on bit i
freq_load, freq_a, freq_b       out    a far-end correction is owed, and the step that the next symbol start
                                       adds to each shift word (−4 to +4 units)
order_schedule[16:0]            out    ORDER_SCHEDULE bits 16:0
position[5:0]                   out    pilot-cycle position of the next symbol
==============================  =====  ==========================================================================

Every output is a register or logic of registers only. The position counts symbol starts from the ``dp`` reset modulo 42, which is the chain's symbol_count modulo 42 because both are cleared by that reset and count the same starts. A frame bit is never changed once its symbol has started. Bits 0 to 16 follow the orders and the pending change, which change only at a boundary. The freq field is taken from the last kept measurement until bit 17 starts and the request field from the loss state until bit 31 starts, and the CRC is formed from bits 8 to 33 as they stand. ``tb/tx_service_smoke`` checks that no sent bit changes later in its frame.

At a boundary, when the symbol of position 41 starts, the pending change lands or counts down, a new change may be scheduled, and blank_a and blank_b take blank_next, which is far_blank registered once. A good frame whose freq field carries a measurement adds it to what polarization t owes, saturated to −16,384 and +16,383 units. Every symbol start takes the step min(max(owed, −4), 4) from it, and freq_load stays asserted while either polarization owes anything. A frame that arrives in the cycle of a start adds to what that start leaves. The unit keeps owed − 4, owed + 4 and both comparisons with ±4 in registers, formed from the sum before saturation, so that a start and a frame in one cycle need a single adder.

Receiver t counts as lost once erased[t] has been seen at three symbol starts in a row, and no longer from the first start without it. The request of frame t is 7 while receiver t is lost, the code of survivor_cap[t] while the other receiver is lost and survivor_cap[t] is not zero, and 0 otherwise. The estimator holds rec_erased_a and rec_erased_b set from the ``dp`` reset until its first record with the symbol of that receiver, so each receiver counts as lost from the third symbol start after the reset until then. Frame t therefore carries request 7 until receiver t has its first record, and a far end that decodes it blanks its data bins on t meanwhile. The estimator has no single-polarization SINR of a pilot cycle, so nothing can drive survivor_cap yet, and it is tied to zero. The llr gain of the survivor's record leaves out the lost stream's data (design review, row 25), and the noise estimate comes from pilots that the lost stream never reaches, so neither gives the SINR that the cap needs.

``tb/tx_service_smoke/run.py`` drives the unit in Verilator and Icarus with symbol starts 1 to 5 cycles apart (the unit needs no more), far frames at their own phase with measurements, blanking, caps and bad frames, own measurements with the field limits, order requests, two losses of B and one of A, an erased flag over two starts only, and a reset in traffic. It compares every symbol start with ``TxService``, checks that blank_a and blank_b after each boundary equal blank_next at the start that makes the boundary, decodes every frame as sent with the waveform model and follows each announced change to its boundary, checks that no sent bit changes and that the request goes in the right frame, and counts what the run went through. The first three corrections of A are +8,191, so that what A owes meets its limit. In the run of 21 December 2026 the quick case (``--quick``) gave 741 starts and 17 whole frames, all bit exact with the model, in both simulators, with 950 steps of ±4, 3 smaller steps, one correction that met the limit and 4 frames taken with a start while a ramp ran. Each check failed on a copy of the unit with one fault. Two dropped measurements instead of three failed the comparison, a request field that was not held after bit 31 failed the comparison, the held bits and the frame decoding, the CRC polynomial 0x05 failed the comparison and the frame decoding, a loss taken only at symbol starts and a loss counted at two starts failed the comparison and the request check, a settling count of three failed the comparison, the frame check (no change followed) and the count of order switches, orders in force left out of the reset gave unknown outputs in Icarus, and blank_next taken from the blanking in force failed the comparison and the blank_next check. The comparison also failed on copies with steps of 5, with a frame in the cycle of a start added to what was owed before that start, and without the limit of what is owed, and a copy that left the owed sum out of the reset failed the comparison after the reset in traffic and gave unknown outputs in Icarus. A copy that adds a whole correction at one start failed the comparison (8,191 against 4) and the coverage count.

Out of context (yosys ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --out-of-context --placer static --freq 93``) the unit takes 677 LUT4, 216 flip-flops and no EBR or multiplier, and reaches 133.2 MHz on seed 1 and 132.6 MHz on seed 2, in the run of 21 December 2026. The top level connects the unit to the transmit chain, which gives it symbol_start, and to the estimator and host_interface as in the port table, with survivor_cap tied to zero. The two-end testbench (tb/two_end, runs/two-end/README.md) runs the unit with the transmit chain and the estimator at both ends of a link, through start-up, the frequency loop, an order change and an ADC B stop.

Loss of one polarization
------------------------

When one ADC clock stops, its domain is held in reset and the symbols of that polarization are processed in single-polarization mode (see the crossings chapter). The other polarization keeps its cadence and loses no symbol. The lost polarization's soft symbols are still sent on the bus, each word with zero LLRs and the erased header bit set.

The far end keeps sending data on the lost polarization until it has decoded the blanking request. With one receiver that cross-polar data cannot be cancelled, and at 15 dB discrimination it holds the survivor's SINR near 14 dB. In the model run at 15 dB discrimination the survivor's MER fell from 34.7 dB to 14.0 dB while B's data were still sent and returned to 35.0 dB once they were blanked (runs/model-mer/README.md). The loss window below is the time between these two states.

Loss window
~~~~~~~~~~~

The window runs from the stop of the clock to the arrival at the survivor of the first symbol that the far end sends blanked. Times are in symbols (T = 20.571 µs, 1,440 ``dp`` cycles), and p is the one-way propagation of the hop (1 T for 6.17 km).

============================================  ===============  ==========================================================
Step                                          Symbols          Basis
============================================  ===============  ==========================================================
stop to rec_erased of the first               1.08 to 2.62     up to one symbol to the end of the first window with an
single-polarization record                                     invalid sample, 594 cycles of symbol_sync, the pairing
                                                               deadline of 360 cycles and 597 to 1,379 cycles from the
                                                               close to the record
rec_erased to the third symbol start that     2 to 3           a receiver counts as lost at three starts in a row
sees it
wait for the start of the symbol that sends   0 to 42          position of the own transmit cycle at that moment
bit 31 of a frame
bit 31 to the start of bit 41                 10
transmit latency to the last sample of        3.0              a symbol starts when the rotator begins the symbol two
bit 41                                                         before it, so its last sample leaves three symbol periods
                                                               later, plus 12 samples in the DAC FIFO
propagation                                   p
far-end decoding of bit 41 to far_blank       0.9              594 cycles of symbol_sync, up to 360 of pairing, about 300
                                                               to the DQPSK step (estimated)
wait for the far end's next boundary          0 to 42          position of the far end's transmit cycle at that moment
far-end transmit latency to the first         2.0              the blanked symbol starts at the boundary and its first
sample of the blanked symbol                                   sample leaves when the rotator begins it
propagation                                   p
total                                         19.0 + 2p to     0.39 to 2.17 ms plus the round trip, 0.52 to 2.30 ms
                                              105.5 + 2p       on a 20 km hop
============================================  ===============  ==========================================================

The two waits dominate, and each is a whole pilot cycle at worst because frames and order switches go by pilot cycle. Placing the request at bits 31 to 33 and composing it until bit 31 starts is what the waveform allows, because the CRC covers the request and takes the last eight bits. A loss that counts before bit 31 starts is therefore announced in the same frame, and only the 11 symbols of the frame's tail and the latencies remain. The three starts of the loss rule cost up to 3 symbols, and they keep a single late or broken symbol, which the estimator also marks erased, from blanking a whole pilot cycle of the other polarization at the far end. Starting the blanking at the far end's next symbol rather than at its next boundary would remove the second wait, but the survivor could then not bound the symbols that were still hit (design review, row 24).

A cap sent in the same frame takes effect at the far end two boundaries after the blanking (the far end schedules it at the boundary where the blanking starts, with count 2), so it never shortens the window. The survivor takes no hit in the window only at orders whose SINR threshold it clears with the lost stream's data still present. The table gives that SINR, the MER of stream A after pass 3 with B lost and B's data still sent at 1024-QAM, from the phases of ``model/scripts/polarization_loss.py`` (38 dB SNR, all four phase-noise sources, seed 5) with the discrimination set to each value, run on 21 December 2026. The 15 dB row is the run of runs/model-mer/README.md.

==============  ==================  =================  ==========================
Discrimination  SINR with B's data  SINR after         Highest order without a hit
                still sent          blanking
==============  ==================  =================  ==========================
10 dB           9.49 dB             34.61 dB           4-QAM
15 dB           14.05 dB            35.04 dB           16-QAM (0.05 dB margin)
20 dB           18.81 dB            35.23 dB           16-QAM
25 dB           23.48 dB            35.29 dB           64-QAM
30 dB           27.82 dB            35.31 dB           256-QAM
35 dB           31.54 dB            35.31 dB           256-QAM
40 dB           33.86 dB            35.22 dB           1024-QAM
==============  ==================  =================  ==========================

Taken apart from the survivor's own 2×2 floor of about 35 dB, the uncancelled data stand up to 1.3 dB above the discrimination. The SINR after blanking is that of the run at the order the cap gave. Above the order in the table the survivor takes a hit for the whole window, about 25 to 111 symbols on a 20 km hop.

Marking the survivor's soft symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the window the survivor's LLRs are scaled for the 2×2 SINR, so the companion device takes symbols with 14 dB SINR as confident (design review, row 25). The smallest change that marks them uses no header bit, because the header of the data formats chapter has none to spare. The estimator adds the lost stream's data to the survivor's noise, N\ :sub:`0` = (σ² + \|Ĥ\ :sub:`rv`\|²) \|w\|², the same term that its single-polarization weight already carries, for every record in single-polarization mode. The LLRs then follow the window's SINR, and the record format, the passes, the demapper and the bus are unchanged.

The estimator cannot tell when the far end's blanking starts (row 24), so the term stays in N\ :sub:`0` for the whole outage and the survivor's LLRs remain scaled for about the discrimination after the blanking too. That costs coding gain but never gives overconfident LLRs. The change belongs to the estimator's single-polarization weight jobs and llr part and to ``IntegerEstimator``, and it is not made.

Rejoin
------

When the lost ADC clock returns, the polarization rejoins in the steps below. The specification's limit is 100 ms from the clock's return to traffic on the rejoined polarization.

=======================================  ==========  ===========================================================
Step                                     Worst case  Basis
=======================================  ==========  ===========================================================
Clock activity seen, PLL reset released  0.1 µs      first change of the activity divider (clocks chapter)
PLL lock                                 15 ms       ECP5 PLL lock time (assumed)
DDR start sequence                       4.3 µs      304 dp cycles of the start sequencer (clocks chapter)
Register reload                          1 µs        quasi-static registers of the domain, sent one after another
Word alignment on the frame lane         0.1 µs      pattern found on two consecutive words (rx_front_end chapter)
Timing and frequency acquisition         0.47 ms     23 symbols to LOCK (symbol_sync chapter)
Pilot-cycle position                     0.02 ms     one symbol of scattered pilots
Service frame found                      1.73 ms     up to one cycle to the frame start, then one frame
Channel convergence                      6.91 ms     eight pilot samples of every bin, see below
2×2 mode at a symbol boundary            0.02 ms     one symbol
Far end restores the data bins           2.18 ms     request cleared from the next bit 31 and the data restored
                                                     at the far end's boundary after it, 99.3 symbols as in the
                                                     loss window plus the round trip of a 20 km hop
Total                                    26.3 ms
=======================================  ==========  ===========================================================

The total leaves 73.7 ms of the 100 ms limit. The PLL lock time dominates, and the figures that depend on a unit's settings are given in its chapter. The top-level test top/adc_b_clock_stop (planned) stops and restarts ADC B's clock in traffic and checks the time to 2×2 mode and the survivor's continuity.

The estimator holds the lost receiver's channel while it is away, and updates every bin with the weight max(1/n, 1/64) once per pilot cycle, n being the samples the bin has had. A held estimate with the 1/64 floor forgets a channel that changed during the outage only slowly. It takes (1 − 1/64)\ :sup:`k` ≤ 10\ :sup:`−2.2`, or about 320 pilot cycles (0.28 s), to bring a stale estimate 44 dB below the signal, which breaks the 100 ms limit. On rejoin the sample counts of the returning receiver's bins must therefore restart, so that it averages afresh with weight 1/n. Eight samples per bin (eight pilot cycles) put the estimate 9 dB below the noise of a single boosted pilot, and that figure is the one in the table.

Transmit filler symbols
-----------------------

Both transmit chains start every symbol from one shared symbol counter, whether or not coded bytes are waiting. The counter follows the DAC pull, so the two polarizations never drift apart. At the start of each symbol the chains check that a full symbol of coded bytes is waiting for both (50 × order bytes each at the orders in force). If it is not, both send a filler symbol. A filler symbol carries the normal pilots and service channel with the filler bit set, and its data bins carry valid constellation points at the order in force from a fixed pseudo-random sequence. The far end decodes it as usual, so its phase and channel tracking continue, but discards its soft symbols instead of sending them on the bus. No coded byte is consumed by a filler symbol.
