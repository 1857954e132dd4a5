transmit_chain
==============

The transmit chain is built in ``rtl/transmit_chain`` and instantiated in the top level, where it drives the DAC lanes and cb_ready. Its bit-exact model is ``model/xpic/transmit_chain.py``, and the RTL must match it at the byte input, at the 28 Msps samples written into the DAC FIFO and at the DAC words.

Design
------

One ``transmit_chain`` holds both polarizations and the shared symbol counter. Each polarization has its own byte FIFO, mapper, IFFT, prefix buffer, fine frequency shift, DAC FIFO, two half-band interpolators and up-mix, and the interpolators of both share their adder trees. The datapath part runs on ``dp_clk`` and the interpolators, up-mix and lane serializers run on the DAC's 112 MHz clock.

The chain is assembled from five parts. Both polarizations pass through each part side by side, in the same cycle.

==============  ==========================  ===================================================================
Part            Files                       Work
==============  ==========================  ===================================================================
tx_intake       tx_intake.sv                byte FIFOs, steering, cb_ready, framing_error, coded_stall
tx_symbol       tx_symbol.sv,               symbol counter, data or filler, labels, filler PRBS, level tables,
                tx_levels_rom.sv            pilots and continual-pilot phase, mapper stream
tx_ifft         tx_ifft*.sv                 512-point inverse transforms
tx_prefix       tx_prefix*.sv               prefix buffers, symbol pacing, fine frequency rotator, DAC FIFO
                                            writes
tx_dac          tx_dac.sv, tx_dac_path.sv,  DAC FIFO, interpolators, up-mix, lane words, underflow and reload
                tx_dac_sums.sv              request
==============  ==========================  ===================================================================

tx_prefix issues ``symbol_start`` when no mapping is in progress and a prefix bank is free for the previous symbol's transform output. tx_symbol, tx_intake and ``tx_service`` in the top level take the orders, blanking, frames and freq fields at that pulse. tx_symbol streams one mapper word pair per polarization every second cycle into tx_ifft, whose outputs tx_prefix writes into a bank by time index. tx_prefix then reads a bank as 576 samples, rotates them and writes them into the DAC FIFO while it holds fewer than 12 entries. ``dac_lanes`` in ``rtl/top`` serializes the lane words, so the chain has no I/O cells and can be timed out of context.

At every symbol of the shared counter both polarizations start a symbol. The symbol carries data only when both byte FIFOs hold a full block at the order in force (50 × order bytes, none for a blanked polarization). Otherwise both polarizations send a filler symbol, whose data bins carry labels from a fixed pseudo-random sequence, and the filler bit of the service channel is set on both. The bytes already waiting stay in their FIFO for the next symbol, so the block order of the coded-bit bus is kept. Both polarizations therefore always send the same symbol count and pilot-cycle position, which the far end needs to pair them. The DAC side pulls samples, so the DAC clock sets the transmit symbol rate.

Ports
-----

=========================  =====  ======  ================================================================
Port                       Dir    Domain  Meaning
=========================  =====  ======  ================================================================
dp_clk, dp_rst             in     dp      datapath clock and synchronous reset, active high
dac_clk, dac_rst_n         in     dac     112 MHz divided DAC clock and its domain reset
cb_data[7:0]               in     dp      coded byte, first coded bit in bit 7
cb_valid, cb_first         in     dp      byte offered, first byte of a pair
cb_ready                   out    dp      the FIFO that the next byte goes to has 24 free entries
tx_enable                  in     dp      TX_CONTROL bit 0, symbols start only while set
order_a[3:0], order_b      in     dp      order in force for the next symbol, changes at position 0
blank_a, blank_b           in     dp      blanking in force for the next symbol, whose data bins of the
                                          polarization are sent as zero (Byte input)
frame_a[41:0], frame_b     in     dp      service frame of the current pilot cycle, bit 0 first
freq_load, freq_a[13:0],   in     dp      steps of the corrections returned by the far receiver,
freq_b[13:0]                              added to the shift words at the next symbol start
order_schedule[16:0]       in     dp      ORDER_SCHEDULE of tx_service, used to steer blocks ahead of a
                                          switch
output_enable              in     dac     DAC_CONTROL bit 0, 0 sends the zero word
spectral_invert            in     dac     DAC_CONTROL bit 1, negates Q before the interpolators
lane_bits[8][3:0]          out    dac     nibble of each lane for ``dac_lanes``, bit 3 sent first, A on
                                          lanes 0 to 3 and B on 4 to 7
frame_bits[3:0]            out    dac     1, 1, 0, 0 after the dac reset, 0 during it
symbol_start               out    dp      one-cycle pulse, a symbol starts and takes the dp inputs
symbol_count[15:0]         out    dp      shared symbol counter, position = count mod 42
filler                     out    dp      the current symbol is a filler symbol
shift_a[17:0], shift_b     out    dp      applied shift words (TX_FREQ_SHIFT_A and _B)
framing_error              out    dp      pulse for a byte out of place (Byte input)
order_discard              out    dp      pulse for a head pair discarded because an order is stale, or
                                          taken with a block of a blanked polarization (Byte input)
coded_stall                out    dp      cb_ready is low this cycle
saturation_a, _b           out    dp      pulse for a symbol with a saturated word, either domain
underflow_a, underflow_b   out    dp      pulse when a DAC FIFO was read empty
reload_request             out    dp      one-cycle pulse after the dac domain leaves reset
=========================  =====  ======  ================================================================

Byte input
----------

``tx_intake`` registers the bus on the rising dp edge and steers each byte into one of two byte FIFOs of 1,024 entries, each in one EBR. Bytes arrive in pairs of blocks, one pair per symbol. A pair is an A block of 50 × order_a bytes followed by a B block of 50 × order_b bytes, and a blanked polarization has no block in the pair. The bus protocol is given in the interface chapter.

Every pair carries a tag, the orders and blanking it was steered at. The steering orders are those in force for the symbol that will take the pair if no filler symbol intervenes. That symbol lies as many symbols after the next symbol to start as there are complete pairs waiting. When a switch is pending in ORDER_SCHEDULE and that symbol lies past the next pilot-cycle boundary, at which the switch lands, the pending orders are used. Otherwise the orders in force are used. The blanking is always that in force, because the companion device sizes its blocks by the blanking in force and offers no pair while a change of blanking is announced (interface chapter). At most 10 pairs fit in the FIFOs, so only the next boundary can matter.

A symbol start takes the head pair unless both polarizations are blanked. Each block of the pair is sent where its polarization is not blanked for the symbol, and read and not sent where it is, and a polarization that has no block in the pair has its data bins at zero in that symbol. A change of blanking therefore loses no block of a polarization that is sent on both sides of it, and every pair taken is sent. When B's blanking starts, the pairs still waiting, steered with B blocks, send their A blocks in the next symbols with B's data bins at zero, and their B blocks, taken for a far-end receiver that is already lost, are read and not sent, because sending them after the boundary would lengthen the survivor's loss window (link chapter). When B's blanking ends, the pairs still waiting, steered without B blocks, send their A blocks in the next symbols, with B's data bins at zero until the first pair with a B block. A blanking of A is the same with the polarizations exchanged. A symbol with both polarizations blanked carries no data and takes nothing, so the pairs that wait then are sent whole when a polarization returns, and in part if only one does.

The blocks sent must have the order in force on their polarization. A complete head pair with a block of another order has waited past a switch. It is discarded, and the symbol is a filler. One pair is discarded per symbol, so a switch that a pair waited past costs one filler symbol for that pair. ``order_discard`` pulses for every discarded pair and for every taken pair with a block that is read and not sent. Without a complete head pair the symbol is also a filler and the pair stays. Pairs are taken and discarded whole, so the two FIFOs always hold the same symbols. With a tag per polarization the FIFOs would drift apart after a blanking change, and once the FIFO that the next pair starts in filled with blocks that the other could not match, every following symbol would be a filler.

A symbol start sees the bytes taken in earlier cycles and the byte taken in its own cycle. A byte taken in the cycle of a symbol start is steered by the state before that start. ``TransmitChain.take_byte`` in the model follows these rules.

A cb_first on a byte other than the first of a pair drops the partial pair from both FIFOs, pulses ``framing_error`` and starts a new pair with that byte. While A is blanked the pair starts with the B block, and its first byte carries cb_first. A byte without cb_first where a pair must start is dropped. It is written to no FIFO and starts no pair, ``framing_error`` pulses for it, and the next byte with cb_first starts the pair. A companion device that keeps offering B blocks while B is blanked therefore loses every B byte, each one counted, and every A block still goes to A. A byte that arrives while both polarizations are blanked has no block. It is dropped, and ``framing_error`` pulses.

cb_ready is registered. It is high while the dac domain runs and the FIFO that the next byte goes to holds at most 1,000 bytes, so that the bytes still arriving after it falls fit. A symbol at 1024-QAM takes 500 bytes per polarization, so two symbols fit while the next is delivered. ``coded_stall`` is the inverse of cb_ready outside reset. The bus is paced by cb_ready, so the ppm difference between the datapath and DAC clocks never accumulates in these FIFOs.

=============================  =====  ==========================================================
Signal (tx_intake, tx_symbol)  Dir    Meaning
=============================  =====  ==========================================================
pair_ready, pair_stale         out    head pair complete, its blocks to send at the orders in force or not
pair_blank[1:0]                out    blanking of the head pair's tag, the polarizations without a block
pair_take, pair_drop           in     pulses with symbol_start, the head pair is taken or discarded
byte_read[1:0]                 in     read one byte of A or B, data in byte_data the next cycle
byte_data[1:0][7:0]            out    bytes of the taken pair, first byte first
=============================  =====  ==========================================================

Mapping and symbol assembly
---------------------------

``tx_symbol`` holds the shared counter. At symbol_start it samples the orders, blanking and service frames of tx_service and decides data or filler for both polarizations together. symbol_count, position and symbol_filler then hold until the next start. The counter is 16 bits and wraps, while the position runs modulo 42 on its own, so it stays equal to that of tx_service.

A data symbol reads 50 × order bytes per polarization. Bits are taken from bit 7 of each byte down to bit 0, and every group of order bits forms one Gray label, the first bit being label bit 0. The 400 labels fill the data bins in increasing u. A filler symbol takes its 400 × order bits from the PRBS x^23 + x^18 + 1, a Fibonacci register that shifts towards stage 23, whose output is the sequence, with stage 1 fed by stage 23 XOR stage 18. The register runs only on filler symbols, also on a blanked polarization, starts from 0x7FFFFF for A and 0x555555 for B after a dp reset (stage s in bit s − 1), and uses the order in force. It advances 8 steps per clock, so filler bytes enter the same path as FIFO bytes.

Each polarization keeps four bytes in registers and reads one byte per cycle while it has room. A label is taken from two bytes at a dibit offset, because every order is even. The I and Q halves of the label address ``tx_levels_rom`` in successive cycles. The table holds round(level × q × 2^14) as s16.14 for every order, addressed by bits per axis and the axis label left-aligned in five bits. It is generated by ``tx_levels_rom.py`` from ``level_word`` of the model and takes one EBR per polarization.

Pilots are ±24,576 (1.5 exactly) with the signs of the waveform's PRBS11, which runs over the 432 used bins of A and continues over those of B. A continual pilot is rotated by j^s with the swap and negation of the rails, where s is the phase state after the step of this symbol. The step encodes bit p of the current frame (p the cycle position) and the filler bit as given in the waveform chapter. The bin roles come from counters, because the data-capable bins are numbered modulo 42 and the scattered pilots of A and B are those at the position and 21 after it. A polarization's own pilots are sent and those of the other are null. The data bins are the same on both polarizations. Null bins, unused bins and the data bins of a blanked polarization are zero.

The mapper writes the 512 IFFT inputs in increasing k from −256 to +255, one beat every second cycle from the third cycle after symbol_start. map_busy is high from the cycle after symbol_start until the cycle after the last beat. Starting at −256 rather than 0 lets the mapper run in the order of the coded bits, and it multiplies every output sample n by (−1)^n, which the IFFT output stage undoes by negating odd samples.

``tb/tx_front_smoke/run.py`` runs tx_service, tx_intake and tx_symbol in Verilator and Icarus against the service and chain models, with a companion that sends pairs at the orders the intake steers and pauses, out-of-place first bytes, an order switch, blanking of B, a stop of the dac domain and symbol starts in the cycle of a pair's last byte. For part of B's blanking the companion keeps offering B blocks, with cb_first on A's first byte only, and the bench checks that every byte of the A blocks is written to A's FIFO, that no byte of the B blocks is written to either FIFO and that framing_error pulses once for each of them. On 22 December 2026 ``python3 tb/tx_front_smoke/run.py --quick`` gave 142 symbols of 512 beats bit exact with the model in both simulators, 4 of them filler, 42 with B blanked, data at 4-QAM and at 1024-QAM and 256-QAM, 1,304 framing errors and 10 order_discard pulses at the model's cycles, and at most 1,006 bytes in a FIFO. The pulses are the 10 pairs waiting when B's blanking started, whose A blocks went out in symbols 84 to 93 with B's data bins at zero. B's blanking ended at the boundary of the switch, and the first pair after it, steered at the new orders without a B block, went out with B's data bins at zero. Of the framing errors 1,300 were the B bytes of 13 pairs offered while B was blanked, whose 1,300 A bytes all went to A. Each check failed on a copy of the RTL with one fault. A PRBS tap at x^17 and a phase step without the filler bit failed the map stream, a steering without the pending switch failed the map stream, the framing errors and the discards, and a partial pair that was not dropped failed the map stream. An intake that takes a byte without cb_first as the start of a pair failed the map stream, the framing errors and the check of the blanked B blocks, with 700 B bytes written to A. A head pair that is offered only in the cycle after the byte that completes it was not caught, because the bench makes no start with the byte that completes the only pair waiting.

``tb/tx_blanking/run.py`` runs the same three units in Verilator and Icarus across changes of far-end blanking, without the chain model. Its companion sizes each pair from the blanking and orders in force alone, offers a byte in every cycle the ready rule allows, so that up to 10 pairs of 4-QAM blocks wait, and offers no new pair while blank_next differs from the blanking in force, as the interface chapter asks. far_blank changes so that each change is announced 0.4 to 25 symbols before its boundary. The bench decodes the data bins of every symbol from the map output into the blocks taken and checks the rules above.

==========================  ===========================================================================
Check                       Passes when
==========================  ===========================================================================
survivor_blocks             every block of a polarization not blanked for its symbol is sent in the order
                            taken, exactly once, and each data symbol sends the next pair
blanked_blocks              the only blocks not sent are those of a polarization blanked when their pair
                            is taken, with an order_discard pulse for each such pair
blanking_lands              each change lands at position 0 after its announcement, the data bins of a
                            blanked polarization are zero and those of a polarization about to be blanked
                            are in use until then
no_filler_while_waiting     no filler symbol while a complete pair waits, and no coded byte in a filler
coverage                    start and end of a blanking of A and of B, a blanking of A while B is blanked
                            and the end of both, announcements 0 to 1, about 3, 5 to 7 and 20 or more
                            symbols ahead, and at least 8 pairs waiting at a boundary
==========================  ===========================================================================

In the quick run of 22 December 2026 (``python3 tb/tx_blanking/run.py --quick``, 37 s for both simulators) every check passed in both simulators over 352 symbols and 304 pairs at 4-QAM, with 243 A blocks and 194 B blocks sent in order, 16 fillers and 42 symbols with both polarizations blanked. At the start of B's blanking, announced 2.8 symbols ahead, 7 pairs waited, and their 7 A blocks were sent and their 7 B blocks read and not sent. At the ends of the blankings of B and of A 9 pairs waited and all were sent. The run without ``--quick`` adds 7 more changes and a stretch at 1024-QAM and passed as well. On a copy of the RTL before the chain sent the pairs waiting at a change, survivor_blocks, blanked_blocks and no_filler_while_waiting failed in both simulators, with 36 blocks lost beyond the 11 due to be read and not sent and 36 fillers sent while pairs waited, from symbol 84 on. Each check also failed on one planted fault: cb_ready left out of the reset (known_outputs, in Icarus), one byte of an A block changed in the byte log (survivor_blocks), one order_discard pulse removed from the event log (blanked_blocks), a tx_symbol that never zeroes a blanked polarization's data bins and an announcement moved 4,000 cycles later (blanking_lands), the filler flag set on one data symbol (no_filler_while_waiting) and an extra framing error (coverage). A blanking of B while A is blanked and the 1024-QAM stretch are in the long run only.

IFFT
----

The IFFT is a radix-2^2 single-path delay-feedback pipeline, decimation in frequency, with positive exponents. It accepts one sample every two cycles. Its arithmetic, which ``ifft512`` in the model defines, is as follows:

* Levels of 512, 128, 32 and 8 points, each a pair of radix-2 stages, and a last radix-2 stage. The first stage of a level multiplies the lower quarter of its difference by +j, which is a swap and a negation.
* After each stage the sums are rounded half up by the stage shift and saturated to s18. The shifts are 0, 0, 1, 1, 1, 1, 1, 1, 1 (total 2^−7).
* After the second stage of each level the four quarters are multiplied by W^0, W^2j, W^j and W^3j of that level, with W = exp(+j2π/512) in steps of 512 / level size. Twiddles are round(2^16 cos) and round(2^16 sin), and a product is (re c − im s + 2^15) >> 16, saturated to s18.
* The output leaves in bit-reversed order and is written to the prefix buffer at its time index.

The first two stages are not scaled because their sums stay below 2 × 2 × 1.679 × 2^14 = 110,036, and the shifted stages keep that bound, so the IFFT never saturates. The output word is 2^7 times the unnormalized inverse DFT of the constellation values, an rms of about 2,670 for 436 units of power per symbol.

Structure
~~~~~~~~~

``tx_ifft`` transforms both polarizations. Each polarization runs as a stream of one word per cycle, the I word of a map beat in the cycle after ``map_valid`` and its Q word in the next, so every stage handles one rail at a time and the butterfly adders are 19 or 20 bits wide. The two streams share the control, the position counters and the twiddle tables, and each has its own nine butterflies (``tx_ifft_butterfly``) and four twiddle stages (``tx_ifft_twiddle``). A butterfly takes one cycle and a twiddle stage three.

=====  =============  ============  ==========  =====  ====  ==========================
Stage  Level          Line (beats)  Line store  Shift  +j    Input, cycles after stage 1
=====  =============  ============  ==========  =====  ====  ==========================
1      512, first     256           EBR         0      yes   0
2      512, second    128           EBR         0            1
T1     512 twiddle                                           2
3      128, first     64            EBR         1      yes   5
4      128, second    32            EBR         1            6
T2     128 twiddle                                           7
5      32, first      16            LUT RAM     1      yes   10
6      32, second     8             LUT RAM     1            11
T3     32 twiddle                                            12
7      8, first       4             LUT RAM     1      yes   15
8      8, second      2             registers   1            16
T4     8 twiddle                                             17
9      last           1             registers   1            20
=====  =============  ============  ==========  =====  ====  ==========================

A line holds two words per beat. It is written one word late, so that the +j of a first stage can write each word of the beat into its partner's slot, with the Q word's difference negated, before that slot has been read. Reads run ahead of the stream (two words for EBR, one for LUT RAM), so the adders start from a register. The difference is formed from the sum, which leaves two adders per stage. In the unscaled stages a − b = (a + b) − 2b, and in the halving stages, rounded half up, round((a − b) / 2) = round((a + b) / 2) − b, where the negated difference of the +j quarter takes a instead of b. A halving stage forms (a + b + 1) >> 1 in one adder by appending a 1 to both operands, and that sum cannot leave s18. Its difference leaves s18 only as 0 − (−2^17). There one more is subtracted through an appended low bit, which gives 2^17 − 1 in the same adder, and the stage flags saturation.

A twiddle stage has two MULT18X18D. The first multiplies the I word by cos and the Q word by sin, the second the I word by sin and the Q word by cos, so each multiplier's two products of a beat add up to one output. Each product is held in the output register of its MULT18X18D (``dsp_product``), so the routes into and out of the multiplier each have a whole dp cycle wherever the cell is placed. The I word's products take the rounding constant 2^15, re c − im s leaves first and re s + im c a cycle later. The coefficients come from ``tx_ifft_rom``, a 1,024 × 18 table with cos at address 2m and sin at 2m + 1 for position m of the 512-point level, read on both ports (port a gives cos then sin and port b sin then cos). Levels 512, 128 and 32 each read their own copy of the table, one EBR shared by both polarizations, at position (quarter, j × 512 / level size). ``rtl/transmit_chain/tx_ifft_rom.py`` writes the table from the model, and ``make generated`` checks it. The 8-point level takes 65,536, 0 and ±46,341 from logic into the same twiddle stage, so it uses two multipliers per polarization rather than the adders first planned. A constant multiplier by 46,341 with its rounding and the choice among the four cases was estimated at about 200 LUT4, more than the 160 of a twiddle stage, and was not built.

A word counter at stage 1 gives the position of each word in its symbol, and every later stage takes the same count a fixed number of cycles later. A butterfly of line length L beats reads its position from the low log2(4L) bits. A twiddle stage's position is ahead by a quarter of its level, which is one added to the quarter bits. Each stage also keeps a flag that is set once the first word of the first symbol after reset has reached it (512 words after stage 1 for stage 2, up to 1,022 words for the output).

Output and timing
~~~~~~~~~~~~~~~~~

The output of stage 9 is 1,022 words behind the input. ``fft_valid`` pulses with the Q word of each output beat, so once every two cycles, with both polarizations' words, and ``fft_index`` is the bit-reversed position. Words whose position lies before the first symbol since reset never raise ``fft_valid``, which holds after a reset in the middle of a symbol as well. Odd time samples are negated on the way out. Only −2^17 has no negative in s18, and it is held at 2^17 − 1, where the model gives 2^17. A 1024-QAM symbol cannot reach it, and the testbench has not reached it either.

Output position p of symbol n leaves 24 cycles after the map beat that lies 511 beats later in the stream, which is beat p − 1 of symbol n + 1, or beat 511 of symbol n for p = 0. The last output of a symbol therefore follows the last map beat of the next symbol by 22 cycles.

``fft_saturated`` of a polarization pulses in every cycle in which a stage of that polarization put out a saturated word. A stage's flag counts only when the word it put out belongs to a symbol at the stage that takes it, so the old contents of the lines raise no flag after reset. Legal symbols never saturate. The largest output word of the 1024-QAM symbols of the testbench, with all data bins at the same corner point, was 61,548.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

``flow/ooc/tx_ifft.sh 1`` and ``flow/ooc/tx_ifft.sh 2`` placed and routed ``tx_ifft`` alone (yosys 0.69, nextpnr-ecp5 0.11.1, ``--out-of-context --placer static --freq 93``), with the products in the multipliers' output registers, in the run of that name in ``runs/ooc-transmit_chain``. Both seeds meet 93 MHz, and the script fails on the budget check, which compares both polarizations with twice the IFFT's share of the chain estimate (2,800 LUT4, 8 EBR, 12 MULT18X18D).

======  =========  ======  ======  ===  ==========
Seed    Fmax       LUT4    FF      EBR  MULT18X18D
======  =========  ======  ======  ===  ==========
1       113.2 MHz  3,930   2,573   11   16
2       120.1 MHz  3,930   2,573   11   16
======  =========  ======  ======  ===  ==========

Per polarization this is about 1,970 LUT4 against the estimate of 1,400, 5.5 EBR against 4 and 8 multipliers against 6. In a yosys count of each part synthesized alone (``synth_ecp5 -nowidelut``, 21 December 2026), the nine butterflies take 968 LUT4 and 20 TRELLIS_DPR16X4 (120 LUT sites), and the four twiddle stages 644. nextpnr counts 310 LUT4 more than the yosys netlist of the whole unit (3,624), all of them in the carry chains, which take 2,038 LUT4 after packing against 1,730 carry LUTs before. A twiddle stage is four carry chains (two of 36 bits for the sums and two of 21 bits for the rounding constant) with its saturation and output choice. The fourth EBR per polarization holds the 32-beat line of stage 4. The same stage with LUT RAM counts 179 LUT4 more in yosys, with its 20 TRELLIS_DPR16X4 taken as 6 LUT sites each as nextpnr packs them. Adding the products in the ALU54B beside each pair of multipliers would remove the four carry chains of a twiddle stage, about 110 LUT4, if the ALU can also add the rounding constant. This has not been tried, because it needs the ALU54B instantiated by hand and a project model of it for simulation, written without a device to confirm it.

Two earlier versions were placed with the same script on the same day. The first added the rounding carry of a difference before the line and read the LUT RAM lines without a register. It reached 85.1 MHz on seed 1 and 83.4 MHz on seed 2, with the critical path from the position count through a LUT RAM read, the difference, the halving and the rounding adder into the line. The second kept that carry in the line and added it as the word left, with a third adder per halving stage. It met 93 MHz (142.3 and 132.2 MHz) with 4,112 LUT4. The committed RTL forms the difference from the sum and registers the output position, with 178 LUT4 fewer. Its worst path runs through a +j butterfly, from the position through the choice of b, the sum and the difference into the line (stage 5 on seed 1, stage 3 on seed 2).

Testbench
~~~~~~~~~

``tb/tx_ifft_smoke/run.py`` drives ``tx_ifft`` in Verilator and Icarus with symbols back to back, with odd gaps, with short gaps and with gaps of 416 cycles, in two runs split by a reset of four cycles after 200 beats of a symbol. The lines then hold words at the limits of s18, which a stage would flag if it counted its old contents. The symbols are random 1024-QAM symbols from ``map_symbol``, 1024-QAM symbols with every data bin at the largest corner point, random s18 words on all 512 inputs and words at the two limits of s18. Every output word is compared with ``ifft512``. The quick run sends 18 whole symbols and compares 8,384 output beats, and the full run 54 symbols and 26,816 beats. Both passed on 21 December 2026 in both simulators.

Each check was seen to fail on a copy of the RTL with a planted fault, with ``--rtl`` pointing at the copy:

======================  ================================================  ====================================================
Check                   What it compares                                  Planted fault that made it fail
======================  ================================================  ====================================================
known_outputs           no unknown control or data output after reset     flag of the output stage left out of the reset (Icarus)
words                   every output word against ``ifft512``             +j difference taken from b instead of a
index_and_first         ``fft_index`` and ``fft_first`` of every beat     position written to ``fft_index`` unreversed
no_symbol_no_valid      no valid beat beyond the outputs of the symbols   ``fft_valid`` without the output stage's flag
latency                 last output of a symbol at most 24 cycles after   three register stages added on the outputs (25
                        the last map beat of the next symbol              cycles)
saturation              every pulse inside the span of a saturating       ``fft_saturated`` held low, raised with every output
                        symbol, and a pulse for each such symbol          beat, and taken without the flags of the stages after
                                                                          (766 pulses after the reset)
coverage                every kind of symbol and an odd gap were sent,    a copy of the script with even gaps only
                        and no 1024-QAM symbol saturates in the model
======================  ================================================  ====================================================

Four further faults each failed the words check, which shows that the stimulus reaches the clipping and rounding corners: no clip on a halving difference, on an unscaled sum or on a twiddle output, and a rounding constant of 2^15 − 1 in a twiddle stage.

Not checked: the −2^17 output that is held at 2^17 − 1, which no stimulus reached, the IFFT inside ``transmit_chain`` against the DAC-FIFO samples, which belongs to the chain's testbench, and hold timing, which was not analysed out of context.

Prefix and fine frequency shift
-------------------------------

``tx_prefix`` holds the prefix buffers of both polarizations, paces the symbols with ``symbol_start``, rotates the samples and writes the DAC FIFO. Its files are ``tx_prefix.sv`` (pacing, bank and read control, shift words, FIFO writes), ``tx_prefix_buffer.sv`` and ``tx_prefix_rotator.sv``, one of each per polarization.

Each buffer is 1,024 × 36 bits in two EBR and holds two banks of 512 words, {I, Q}. The IFFT output of a symbol goes into the next bank in turn at its time index (fft_index), and the bank is full after 512 writes counted from fft_first. The rotator reads a full bank from time index 448 to 511 and then 0 to 511, at most one sample every second cycle, and frees the bank with the read of the last sample.

The rotator multiplies each of the 576 samples by exp(+j2π φ / 2^24) with the NCO table of rx_front_end. Every polarization has its own instance of ``rx_nco_table`` (quarter-wave, 1,024 × 17, indexed by the top 12 phase bits). The outputs are sat((i cos − q sin + 2^15) >> 16) and sat((q cos + i sin + 2^15) >> 16), saturated to s16.15. The shift of 16 instead of the receive side's 17 gives a gain of 2, which restores the level after the seventh IFFT shift. The complex samples leave with an rms of about 0.163, which is −18.8 dBFS per rail and leaves 18.8 dB for peaks.

Two MULT18X18D per polarization form the four products over two cycles, i cos and q sin in the first and q cos and i sin in the second. Each product is held in the output register of its MULT18X18D (``dsp_product``). Only the top 22 bits of each sum are kept, and (x + 2^15) >> 16 is formed as (x >> 15 + 1) >> 1. The table output and the buffer word are registered before the quadrant signs are applied, because the EBR output takes about 5 ns. A sample reaches ``dac_write`` seven cycles after its buffer read.

Phase and shift words
~~~~~~~~~~~~~~~~~~~~~

The phase advances by the shift word at every sample and runs on across symbol boundaries. It is zero after a dp reset. The shift word is s18 in NCO steps (1.669 Hz). A freq field f that is waiting with ``freq_load`` is taken by the next ``symbol_start`` and added as 16 f, saturated to −131,072 and +131,071 (±218.7 kHz), when the rotator begins that symbol. The word therefore changes at the first sample of the symbol that took the field, as in ``send_symbol`` of the model. The fields wait in a store of four entries addressed by the symbol number modulo 4, since at most two symbols are started and not yet begun. ``shift_a`` and ``shift_b`` give the word of the symbol being rotated, which the host reads in TX_FREQ_SHIFT_A and _B.

Symbol pacing
~~~~~~~~~~~~~

``symbol_start`` is a one-cycle pulse for symbol k, issued while ``tx_enable`` and ``dac_running`` are high and ``map_busy`` is low, once the rotator has begun symbol k − 2. Mapping symbol k pushes symbol k − 1 out of the IFFT into the bank that symbol k − 3 has left. After a reset both banks are free, so symbols 0 and 1 start back to back and symbol 2 starts when the rotator begins symbol 0. The pulse is never given in two consecutive cycles, so ``map_busy`` may rise one cycle after it. When ``tx_enable`` falls, the rotator sends the symbols that are complete and stops, the last started symbol waits in the IFFT until ``tx_enable`` returns, and the DAC side counts underflows in the meantime.

In steady state symbol k starts two cycles after the rotator begins symbol k − 2. Symbol k − 1 is then complete within 1,056 cycles (8 of mapper latency, 1,022 between the first and last map beats, 24 of IFFT flush and the 2 of the pulse). The rotator needs at least 1,152 cycles for symbol k − 2 even at its full rate, so the next symbol is always ready before the current one ends, with 96 cycles to spare.

DAC FIFO writes
~~~~~~~~~~~~~~~

A sample is read from the buffer only when ``dac_fill`` plus the samples read in the last eight cycles is below 12. The pipeline is counted because ``dac_fill`` does not yet show its samples. With the ``dac_fill`` of ``tx_dac``, which shows a write from the next cycle, the FIFO never holds more than 12 entries, and a count that arrived one cycle later would allow 13. One ``dac_write`` carries both polarizations, {I, Q} in ``dac_sample_a`` and ``dac_sample_b``. At one sample every second cycle the writer is 1.25 times faster than the pull of one sample per 2.5 dp cycles.

``saturation_a`` and ``saturation_b`` pulse once, in the cycle after the last write of a symbol, when a rotator output of that polarization saturated in the symbol or ``fft_saturated`` of that polarization was raised while the symbol was being sent. An IFFT pulse is thus counted against the symbol one or two before the one that saturated. The IFFT cannot saturate on valid mapper words, so this only matters for a fault.

DAC reset
~~~~~~~~~

``dac_running`` is low while the DAC domain is in reset. A dp reset clears both banks, the counters, the phase, the shift words and the waiting fields.

==============================  ==================================================================
Event                           Behaviour of tx_prefix
==============================  ==================================================================
dac_running low                 no ``symbol_start`` and no ``dac_write`` from the first cycle, both
                                gated by dac_running. The symbol being rotated is lost: its bank
                                is freed, the samples in the pipeline are dropped, and the phase
                                moves to the end of the symbol (its first phase + 576 × shift), so
                                the symbols after it carry the phase that the model gives them.
                                A mapping in progress completes, and the IFFT output it pushes
                                out is still written into its bank.
dac_running high again          the rotator begins the next full symbol and writes until the FIFO
                                holds 12 entries, where the DAC side starts to read.
                                ``symbol_start`` resumes by the pacing rule. The counter has held,
                                and the lost symbol's number is not sent again.
==============================  ==================================================================

The sample stream written into the FIFO is the concatenation of the ``send_symbol`` samples, with the lost symbol cut after the samples written before the reset.

The far end can lose one symbol more. The words that never reach the DAC are those of up to 12 samples in the DAC FIFO, the 74 dac cycles of words in the interpolators and, at a clock loss, the words sent in the 457 ns before the loss is detected. When the rotator has just begun a symbol, these words include the end of the symbol before it. A DAC reset therefore loses up to two symbols with their coded pairs. It follows only a loss of the DAC clock or its PLL, so this is a stated limit of the chain.

Verification and timing
~~~~~~~~~~~~~~~~~~~~~~~

``tb/tx_prefix_smoke`` drives interface C with the ``ifft512`` outputs of model symbols, in bit-reversed order and with the latest flush that the interface allows, and a DAC FIFO model that reads one sample every 2.5 cycles once it holds 12 entries, 2 % faster from the fourth symbol on. Its ``dac_fill`` shows a write from the next cycle and a read three cycles late. The run has 12 symbols (``--quick``) or 16, with filler symbols, symbols of constant bytes that saturate the rotator, six or eight freq loads that drive both shift words to their limits, an ``fft_saturated`` pulse, ``dac_running`` rising 280 cycles after ``tx_enable``, and a DAC reset of 3,000 cycles after 200 samples of symbol 5. Each check was seen to fail once with the fault given in the table, planted in a copy of the RTL or of the plan.

==============  ================================================  ==============================================
Check           Compares                                          Planted fault that failed it
==============  ================================================  ==============================================
samples         every written word of both polarizations with     Q sum subtracted, and many of the faults below
                the ``send_symbol`` stream
shift_words     shift_a and shift_b at the first write of each    shift limit 131,070, a field applied one
                symbol with the model, at least four at a limit   symbol late
loads           the fields taken by each start with the plan      a load planned for symbol 0, which no field
                                                                  precedes
saturation      the (polarization, symbol) of every pulse with    rotator saturation of all but the last sample
                the model's saturated symbols and the IFFT pulse  ignored, fft_saturated ignored
pacing          symbols 0 and 1 back to back, start k within      a third symbol allowed ahead, symbol_start
                eight cycles before the first write of k − 2, no  not gated by dac_running (symbol 0 started
                start while mapping or without dac_running or     before dac_running rose)
                tx_enable
fifo            no underflow, at most 12 entries, no write        pipeline not counted (13 entries), writes
                without dac_running, one DAC reset                while dac_running is low
known_outputs   no unknown control or sample output               reset of the start logic removed (Icarus)
model_rebuilt   the bench's IFFT words rebuild symbol 0           one IFFT word changed
coverage        two fillers, two saturated symbols, a reset in    reset on a symbol boundary
                the middle of a symbol
==============  ================================================  ==============================================

All checks pass with Verilator and Icarus in the quick and full runs (``python3 tb/tx_prefix_smoke/run.py``, 21 December 2026). The reset in the bench falls in a cycle in which no write is due, so the gating of ``dac_write`` in its first cycle is not exercised. Neither a fall of ``tx_enable`` after the first symbol nor a second DAC reset was simulated, and the IFFT, the mapper and the DAC FIFO are models, not the RTL.

Out of context, with ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 93`` on ``tx_prefix`` with ``rx_nco_table``, the unit takes 1,294 LUT4 (TRELLIS_COMB, carry cells included), 888 flip-flops, 6 EBR and 4 MULT18X18D, and reaches 123.0 MHz on seed 1 and 120.7 MHz on seed 2 (21 December 2026). That is about 650 LUTs per polarization against the rotator estimate of 250 in the resource table, which left out the bank and pacing control. No breakdown by part was made.

Interpolation and up-mix
------------------------

The DAC domain reads one sample per polarization every fourth cycle and makes one real word per cycle. Word 4m belongs to sample m. Both interpolators reuse the receive half-band coefficients, mirrored, and their filtered outputs are exact integer sums rounded once.

=========  ============  ========================================  ============================================
Stage      Rate          Even output                               Odd output
=========  ============  ========================================  ============================================
first      28 to 56      w[2m] = x[m]                              w[2m + 1] = (Σ c_j (x[m + j] + x[m + 1 − j])
                                                                   + 2^13) >> 14, j = 1 to 10, saturated
second     56 to 112     v[2m] = w[m]                              v[2m + 1] = (Σ d_j (w[m + j] + w[m + 1 − j])
                                                                   + 2^12) >> 13, j = 1 to 4, saturated
=========  ============  ========================================  ============================================

c_j are 10378, −3320, 1833, −1156, 752, −492, 312, −188, 104, −60 and d_j are 4975, −1124, 288, −42. The up-mix multiplies by exp(+jπn/2) and keeps the real part, so word n is v_i[n], −v_q[n], −v_i[n] and +v_q[n] for n mod 4 = 0 to 3, saturated to s16.15. The I rail is needed only at even words, where the second interpolator copies its input, so the second interpolator is built for the Q rail alone. The first interpolator shares one adder tree between the four rails of both polarizations, one rail per cycle, and the second interpolator one tree between the Q rails. ``spectral_invert`` negates Q ahead of the first interpolator, and ``output_enable`` low sends the zero word. Words leave on four lanes per polarization in the ADC lane format, and ``dac_lanes`` in the model gives the bit streams.

``tx_dac_path`` holds the interpolators and up-mix of both polarizations, with one adder tree per interpolator for all rails. The four rails of a read (I and Q of A, then I and Q of B) are written into one delay line of 80 entries in the four cycles after the read, so that every fourth tap holds the 20 samples of the rail written last. The ten pre-adder pairs are taken from those taps in each of the four cycles, and the first tree forms the odd output of each rail in turn. Each odd output of Q and the centre sample of Q go into the second interpolator's line of 16 entries, written A even, B even, A odd, B odd, so that every second tap holds the last eight outputs of one polarization. The second tree then forms v[4m + 1] and v[4m + 3] of each polarization in turn. The I words of sample m wait for these outputs in a chain of three entries per polarization, because the second interpolator needs w[2m + 5], and therefore sample m + 12, before it can finish sample m. The four words of a sample are sent in the order I, −Q, −I, +Q, and A's words are held one cycle so that both polarizations leave in the same dac cycle.

The adder trees are generated by ``rtl/transmit_chain/tx_dac_sums.py`` from the model's coefficients (``tx_dac_sums.sv``). Every coefficient is split into canonical signed digits (34 digits in the first set, 14 in the second), and every digit of every pair is one term of a balanced tree with a register after each level, six levels in the first tree and four in the second. The rounding constant is one more term, so the sum is exact and rounded once, as the model requires. Each node is kept without the zero bits below its lowest digit, which keeps the adders of the low levels at 19 to 21 bits.

The Q rail is carried with 17 bits from ``spectral_invert`` to the second interpolator's even taps, because −(−32,768) is +32,768 and the model does not saturate the even outputs of the first interpolator. A −Q or −I word is saturated after the negation, so an odd output of −32,768 leaves as +32,767.

The filters start from zero after a reset, as the model's sequence does. Odd outputs of the first interpolator that belong to samples before the first one read are forced to zero, because the model pads with zeros there, and the words of such samples are not sent. The first word after the zero words is therefore word 0 of ``dac_words()`` of the samples read. Word 4m is on lane_bits 74 dac cycles after sample m is read, 48 of them waiting for sample m + 12 (measured in tb/tx_dac_smoke).

Error budget
------------

The transmit error must stay well below the noise of the receiver's 38 dB SNR point, at which its MER must be within 1 dB of the channel without phase noise. It is allocated −50 dBc, which adds at most 0.27 dB to a 38 dB noise floor.

==============================================  ==========  ===========================================
Contribution                                    Allocation  Design value
==============================================  ==========  ===========================================
second interpolator image, which the up-mix     −70 dBc     stopband 75.5 dB from 44.16 MHz
folds onto the band as its mirror
first interpolator passband ripple, a linear    −55 dBc     ±0.0154 dB to 11.84 MHz
error that the far equalizer removes
IFFT rounding                                   −65 dBc     −68.5 dBc on a 1024-QAM symbol
NCO phase and amplitude quantization            −65 dBc     −67.1 dBc (rx_front_end chapter)
interpolator rounding and 16-bit words          −75 dBc     about −82 dBc at −18.8 dBFS, estimated
total                                           −50 dBc     MER 55.5 dB and 56.3 dB, see below
==============================================  ==========  ===========================================

The first interpolator's images lie 16.16 MHz to 39.84 MHz from the carrier. They are out of band and reach the far receiver's band only through its second half-band, so their 55.0 dB stopband is set by the emission into the adjacent channel, for which −55 dBc is assumed. The second interpolator passes to 11.84 MHz with ±0.0015 dB.

The figures were made by ``python3 -m pytest model/tests/test_transmit_chain.py`` on 2026-12-20. Twelve 1024-QAM symbols with a shift of +120 and −120 freq steps (±3.2 kHz) were passed through the chain, a float receiver (down-mix, brick-wall filter to 14 MHz, decimation, removal of the known shift, FFT) and one complex gain per polarization. The MER was 56.3 dB on A and 55.5 dB on B over the ten inner symbols, against the test's limit of 50 dB. The passband ripple is part of this figure, although the far equalizer would remove it.

Cycle schedule
--------------

A symbol must be ready within 1,439 dp cycles (budgets chapter). The schedule below shows the busiest unit of each domain.

==========================  ================================  ======================================
Stage                       Work per symbol                   Cycles
==========================  ================================  ======================================
mapper and IFFT input       512 inputs, one every 2 cycles    1,024 dp
IFFT multipliers            3 complex products per input,     each on 2 MULT18X18D over 2 cycles
                            two real products per cycle
rotator                     576 samples, 4 products each,     1,152 dp, paced by the DAC FIFO
                            2 MULT18X18D over 2 cycles
interpolators and up-mix    2,304 words                       one word per dac cycle, no multiplier
==========================  ================================  ======================================

The rotator writes while the DAC FIFO holds fewer than 12 entries, and at one sample every two cycles it is 1.25 times faster than the pull of one sample per 2.5 dp cycles. The IFFT pipeline is flushed by the next symbol, which always comes because filler symbols keep the counter running.

Memories and FIFOs
------------------

The DAC FIFO is 16 entries of 32 bits per polarization in distributed RAM with Gray pointers and a write threshold of 12, as derived in the budgets chapter. Both polarizations are written in the same dp cycle and read in the same dac cycle, so the lanes keep the alignment of the shared counter. In ``tx_dac`` the two FIFOs are one memory of 16 × 64 bits (16 TRELLIS_DPR16X4 cells) with one pointer pair, A in bits 63:32. The two polarizations therefore can never be read from different entries, and underflow_a and underflow_b always pulse together.

The write side runs on dp. ``dac_fill`` is the written count less the read pointer seen through a two-flop synchronizer, registered, and it includes the write of its own cycle, so it may lag reads by up to four dp cycles but never lags writes. A write is taken only while ``dac_running`` is high and fewer than 16 entries are held.

The read side runs on the dac clock. After its reset it reads nothing and sends the zero word, with the frame running, until the synchronized write pointer shows 12 entries. From then on it reads one entry every fourth dac cycle, whatever the fill. A read of an empty FIFO is an underflow. The pointer then stays, a zero sample enters both interpolators, and the read side flips a toggle. The toggle reaches dp through a two-flop synchronizer, and a change pulses underflow_a and underflow_b for one dp cycle. Reads come at most every 35.7 ns, which is 2.5 dp periods, so no change is missed. The saturation flags of the two paths cross the same way, one toggle per polarization and at most one flip per sample.

==============================  =====  ===================================================
Memory                          EBR    Content
==============================  =====  ===================================================
byte FIFO                       1      1,024 × 8
IFFT delay lines of 256, 128,   3      36-bit words, the shorter lines in distributed RAM
64 words
twiddle table                   1      512 × (18 + 18), read by the three multiplier
                                       stages once every two cycles each
prefix buffer                   2      512 × 36, double buffered
NCO table                       1      1,024 × 17, as in rx_front_end
total                           8      per polarization
==============================  =====  ===================================================

Resets
------

No port takes a transfer while the logic behind it is in reset. cb_ready is low while dp or dac is in reset.

==============================  ==================================================================
Event                           Behaviour
==============================  ==================================================================
dp reset                        every domain is reset, both byte FIFOs emptied, the counter, phase
                                states, filler registers, shift words and NCO phases cleared
dac reset (clock loss or PLL    DAC lanes idle, both DAC FIFOs emptied on both sides, the shared
unlock)                         counter holds, cb_ready low, up to two symbols are lost with their
                                coded pairs (DAC reset above). The byte FIFOs keep their bytes,
                                so the block order survives. The receive side continues.
dac release                     DDR start sequence, ``reload_request`` pulses so that
                                DAC_CONTROL is resent, and the chains restart at the next symbol
                                of the counter once both DAC FIFOs have refilled
==============================  ==================================================================

In ``tx_dac`` either reset, dp_rst or dac_rst_n, resets both sides of the DAC FIFO. Each side has its own reset synchronizer fed by both resets, so it is asserted at once and released on its own clock only when both resets have ended. ``dac_running`` is a dp register cleared by the dp side's reset and set in the cycle after its release, so a write offered in the first dp cycle after either reset is not taken. ``reload_request`` pulses in the dp cycle after dac_running rises. The dac side's filters, lines and output words are cleared with the read side, so the first samples after a release are filtered from zero, as after power-up. The DAC_CONTROL crossing of host_interface keeps its own reload request, so the top level leaves the chain's reload_request unconnected.

Resources
---------

The whole chain, both polarizations, was timed out of context with ``flow/ooc/transmit_chain.sh transmit_chain <seed>`` (yosys ``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --out-of-context --placer static``, dp_clk constrained to 93 MHz and dac_clk to 149 MHz), on commit caa2fe6, in the run "Pairs sent across a change of blanking" of ``runs/ooc-transmit_chain``. All three seeds meet both clocks. The run fails its budget check on LUTs and EBR.

==========  ==========  ==========  ==========  ==========  ===================
Seed        dp_clk      dac_clk     LUT4 sites  EBR         MULT18X18D
==========  ==========  ==========  ==========  ==========  ===================
1           106.6 MHz   167.2 MHz   8,704       21          20
2           104.2 MHz   163.2 MHz   8,704       21          20
3           104.6 MHz   164.2 MHz   8,704       21          20
budget      93 MHz      149 MHz     8,000       20          24
==========  ==========  ==========  ==========  ==========  ===================

The LUT4 sites are nextpnr's TRELLIS_COMB count, which includes carry cells and distributed RAM. The chain also takes 7,932 flip-flops. ``flow/ooc/transmit_chain.sh tx_dac 1`` times the DAC side alone at 180.6 MHz (dp) and 157.8 MHz (dac), with 2,428 LUT4 sites, no EBR or multiplier and 4,086 flip-flops.

Three changes to tx_dac came from these runs, all on seed 1. The first run of the whole chain, with one interpolator path per polarization, reached 107.9 MHz on dac_clk, limited by the decoding of the Gray write pointer into the empty test and the read multiplexer. The later runs time tx_dac alone.

===========================================================  ==========  ============
Change                                                       dac_clk     LUT4 sites
===========================================================  ==========  ============
fill flags registered, out of the Gray decoding and the      100.4 MHz   not recorded
read multiplexer
saturation by range tests on the top bits, with a register   158.8 MHz   4,060
between saturation and negation
both polarizations through one pair of adder trees           157.8 MHz   2,428
===========================================================  ==========  ============

The parts synthesized alone (yosys ``synth_ecp5 -nowidelut``, counted as LUT4 plus two per CCU2C) give the split below, for both polarizations.

==========  ==========  ====  ==========
Part        LUT4 sites  EBR   MULT18X18D
==========  ==========  ====  ==========
tx_intake   383         2     0
tx_symbol   457         2     0
tx_ifft     3,376       11    16
tx_prefix   1,162       6     4
tx_dac      2,042       0     0
==========  ==========  ====  ==========

The DAC side is 2,042 against an estimate of 3,600 for two copies, because one first-interpolator tree serves four rails and one second-interpolator tree two. The transform is 576 sites (21 %) over its estimate of 2,800 for two copies, and its 16 multipliers are 4 more than the estimate.

The plan expected about 16 multipliers per chain. The built chain takes 10 per polarization, 8 in the transform and 2 in the rotator, because a symbol of 576 samples has 1,440 cycles, so every complex product can take two cycles on two multipliers. The chain is 652 LUT4 sites (8.2 %) over its budget of 8,000 for two copies and one EBR over its 20. The interpolators keep exact sums, and flooring each digit as the receive half-bands do would save about 150 LUT4 sites now that one tree serves both polarizations, at the cost of a rounding constant per filter.

Verification
------------

``model/tests/test_transmit_chain.py`` runs in about a second.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - What it checks
   * - test_ifft_matches_the_float_transform
     - IFFT error below −65 dBc (−68.5 dBc in the run above) and no saturation
   * - test_transmit_mer_after_an_ideal_receiver
     - MER of at least 50 dB on both polarizations with a fine shift
   * - test_first_interpolator_mask, test_second_interpolator_mask
     - ripple within ±0.016 dB to 11.84 MHz, stopbands of 55 dB from 16.16 MHz and 75 dB from 44.16 MHz
   * - test_interpolator_model_follows_its_response
     - a 5 MHz tone through ``interpolate_first`` has its image at least 55 dB down
   * - test_late_bytes_send_filler_on_both_polarizations
     - B's block late by one symbol. Both polarizations send filler with the filler bit, which a float receiver detects, the counter and pilot positions stay common, and A's and B's blocks go out in the next symbol
   * - test_filler_points_lie_on_the_constellation
     - filler labels are valid, have about unit energy and change from one filler symbol to the next
   * - test_byte_order_of_the_labels
     - bit 7 of the first byte is label bit 0
   * - test_dac_lanes_carry_a_then_b
     - lane bits rebuild the words, A on lanes 0 to 3
   * - test_runs_are_deterministic
     - two runs with a filler symbol give the same words

Not checked: the cycle schedule, the memories and the resource estimate, which need the RTL, the pilot and service layout against a full receive chain (only the float receiver is used), order changes at pilot-cycle boundaries, and the reset behaviour, which the model does not contain.

Assembled chain
~~~~~~~~~~~~~~~

``tb/units/transmit_chain/run.py`` simulates ``transmit_chain`` with its DAC domain built as on the device, in Verilator and, for two cases, in Icarus, where an unknown output can be seen. ``converter_clock`` makes dac_clk, dac_rst_n and the DDR reset from a DAC pin clock through the PLL, ECLKSYNCB and CLKDIVF models, and ``dac_lanes`` serializes the lane bits through the ODDRX2F model. The datapath clock runs 30 ppm fast and the DAC pin clock 70 ppm slow. The service inputs follow a plan of one line per symbol and change in the cycle after each symbol_start, as those of ``tx_service`` do. A switch of orders is announced in ORDER_SCHEDULE two pilot cycles ahead.

A companion model drives the coded-bit bus. It offers a byte only where it sampled cb_ready high two cycles earlier, in every such cycle unless the case pauses it, and puts cb_first on the first byte of each pair of blocks. A pair takes the orders of the symbol that it will fill if no filler intervenes. The plan has no next blanking, so a pair follows the blanking in force when it begins. No pair begins in the 16 cycles after a symbol start, while the filler decision is not yet known to the companion model.

The testbench logs every byte taken, every symbol start with the inputs it took, the filler flag and shift words 16 cycles later, every write into the DAC FIFO (interface D, probed inside the chain) and the lane bits at the pins, sampled a quarter of a dac_dclk period after each edge and cut into words on the frame lane. ``run.py`` replays each dp reset segment through ``TransmitChain.send_symbol``. A data symbol takes the head pair of blocks and a filler symbol takes none. The FIFO writes of each DAC run must equal the concatenated symbols, and a symbol cut by a DAC reset must be followed by the next one whole. The lane words of each DAC run must equal ``dac_lanes()`` of ``dac_words()`` of the samples written in that run, after the leading zero words.

================  ==========================================================================================
Case              Content
================  ==========================================================================================
qam1024           1024-QAM on both polarizations, bus at its limit
qam4_pauses       4-QAM, companion pauses of up to six cycles begun in 35 % of the cycles
late_b            64-QAM, B's block of symbol 6 held until 40 cycles after that symbol started
order_switch      1024-QAM on A and 256-QAM on B, 4-QAM and 16-QAM from symbol 42, announced
blank_b, blank_a  B blanked at 256-QAM, and A blanked with B at 1024-QAM
blank_change      256-QAM, B blanked from symbol 42
freq_load         16-QAM, loads of +120 and −120 at symbol 2, then +8,191 and −8,000 at symbols 5 and 8,
                  which drive both shift words to their limits
dac_options       spectral_invert set, output_enable low from symbol 4 to symbol 6
underflow         256-QAM, datapath clock 40 % slow from symbol 4 to symbol 7
dac_reset         256-QAM, loads of ±300, tx_enable set before the DAC domain is up, DAC pin clock stopped
                  for 3 µs in symbol 5
dp_reset          64-QAM on A and 16-QAM on B, loads, a dp reset of 20 cycles in symbol 6
framing           256-QAM on A and 64-QAM on B, cb_first on byte 120 of the fourth pair (in A's block) and
                  on byte 450 of the seventh (in B's block)
late_at_switch    256-QAM, then 16-QAM and 64-QAM from symbol 42, B's block of symbol 41 held, so that its
                  pair waits past the switch and is discarded
saturation        1024-QAM with every byte 0xFF, which saturates words of both polarizations
ppm_limits        1024-QAM, datapath clock 50 ppm slow and DAC pin clock 100 ppm fast (1,439.78 cycles a
                  symbol)
tx_enable_gap     64-QAM, tx_enable low for 4,300 cycles from symbol 5, which empties the DAC FIFO
four_state        Icarus, 1024-QAM on A and 64-QAM on B
four_state_reset  Icarus, 16-QAM on A and 256-QAM on B, a DAC clock stop in symbol 3 and a dp reset in
                  symbol 7
order_switch_up   full run only, 4-QAM to 1024-QAM at symbol 42, then 64-QAM and 256-QAM at symbol 84
================  ==========================================================================================

Each check was seen to fail on a copy of the RTL or of a case plan with one planted fault, run on the case named with it.

==============  ===============================================================  ===============================================
Check           Passes when                                                      Planted fault that failed it
==============  ===============================================================  ===============================================
decisions       a start is a filler only if its head pair was not complete 16    a pair counted complete once its B block has
                cycles before, is data only if the pair was complete by the      begun (late_b)
                start, and a pair with a block to send at other orders is
                discarded
fifo_samples    every FIFO write of both polarizations equals the model's        rotator rounding bit dropped (qam4_pauses),
                samples                                                          ORDER_SCHEDULE ignored by the steering
                                                                                 (order_switch)
dac_lanes       the lane words equal the model's, zero while output_enable is    nibbles of A's lanes reversed (qam1024),
                low, each polarization's half either value within 8 words of a   output_enable ignored, spectral_invert ignored
                change, the frame lane never slips, and after underflows the     (dac_options)
                model's words are found again with a larger offset
counter         symbol_count follows the starts, no start before tx_enable, a    counter skipping one value (qam4_pauses),
                cycle after it falls or while the DAC side is down, a start at   symbol_start without tx_enable (qam1024) or
                least every 30,000 cycles, and the mean symbol period is 1,440   without dac_running (dac_reset), a plan whose
                cycles scaled by the clock offsets within 1 %                    tx_enable never returns (tx_enable_gap)
shift_words     shift_a and shift_b step through the model's shift words         shift_a taken from B's word (freq_load)
pulses          framing_error once per planted cb_first, order_discard once per  no framing_error for a misplaced cb_first
                discarded pair, reload_request once per DAC release, underflow   (framing), reload_request tied low (dac_reset),
                on both only where the DAC FIFO is meant to run dry, and         underflow_a tied low (underflow), order_discard
                saturation pulses on a polarization exactly where the model      tied low (late_at_switch), saturation_a tied
                saturates a word of it                                           low (saturation)
bus             cb_ready never high with fewer than 21 free entries by the       ready limit of 1,012 bytes and of 700 bytes
                bytes taken and pairs claimed, never low for more than 8 cycles  (qam1024), coded_stall held low (qam4_pauses)
                while more than 27 entries are surely free, low in reset and
                from the cycle after dac_running falls, and coded_stall its
                inverse
filler_on_both  in late_b, symbol 6 is the only filler after start-up            the fault that failed decisions
known_outputs   in Icarus, no control output or lane bit is unknown outside the  filler flag left out of the reset (four_state)
                dp reset
==============  ===============================================================  ===============================================

In the quick run of 21 December 2026 (``python3 tb/units/transmit_chain/run.py --quick``, 1 min 54 s with both builds) all 136 checks of the 19 cases passed, over 429 symbol starts (26 of them fillers), 212,330 FIFO samples and 840,111 DAC words per polarization. The full run of the same day (without ``--quick``, about four times as many symbols in the short cases and order_switch_up, 4 min 23 s) passed all 143 checks over 1,198 symbol starts, 653,586 FIFO samples and 2,605,048 DAC words per polarization.

The companion model does not hold back its pairs while a change of blanking is announced, so the two pairs already steered when B's blanking starts in blank_change carry a B block. Their A blocks are sent in the next two symbols and their B blocks are read and not sent, with an order_discard pulse for each. The runs show two behaviours that the chapter does not state. When output_enable changes, A takes the change one word before B. When the DAC pin clock stops, one word leaves the pins cut by the clock loss before the lanes go idle (``c8040804`` in place of ``f8041a06`` in dac_reset), and it is not compared.

Not checked by this testbench: the number and timing of saturation pulses, only whether a polarization has any, a saturation of the IFFT, which no byte pattern reaches, the placement of symbol starts within a symbol (``tb/tx_prefix_smoke`` covers it), a dp reset during a DAC reset, and a blanking of A that starts in traffic. After an underflow the words are compared again only once 256 of them match the model, which skipped 7,447 words in the underflow case and 4,181 in tx_enable_gap.

At the top level, ``tb/top/run.py`` enables the chain over SPI after the DAC reset check, in its Verilator run, and ``cb_source`` offers 24 pairs of 4-QAM blocks at the pins with pauses in 10 % of the cycles. The probe ``tb/top/tx_capture.sv`` logs the same lines as the unit testbench, and ``tb/top/tx_check.py`` replays them. top/coded_bits passes when the bytes taken equal the bytes offered, in order, the decisions and FIFO samples pass as above, the bus check passes and no framing, discard or underflow pulse occurs. top/dac_capture passes when the words of ``dac_lane_capture`` at the DAC pins equal the model's words. In the quick run of 21 December 2026 (``python3 tb/top/run.py --quick``, 3 min 38 s for the whole top level) 4,800 bytes were taken with cb_ready low for 15,217 cycles, and 16 symbols (one filler), 7,647 FIFO samples and 30,540 DAC words per polarization matched the model. The bits of cb_data rotated on their way into the chain failed top/coded_bits, and bit 3 of lanes 0 and 1 exchanged in ``dac_lanes`` failed top/dac_capture alone. The orders stay at 4-QAM because no far frame settles the frequency loop in that part of the run, so the top level sees neither an order switch nor blanking.

DAC side
~~~~~~~~

``tb/tx_dac_smoke/run.py`` drives ``tx_dac`` alone in Verilator and Icarus, with dp at 70 MHz, the dac clock 100 ppm fast and a writer that follows the rule of tx_prefix (one sample every second cycle while dac_fill is below 12). It sends four segments of random samples at about −19 dBFS. The first has a pause that empties the FIFO. The second has spectral_invert set, a pause, full-scale bursts and Q at −32,768. The third has output_enable low, and the fourth is cut by a dp reset and sent again. A dac reset alone starts segments 2 to 4, and a write is offered in the first dp cycle after every reset. The testbench rebuilds each word from lane_bits, lane 0 carrying bits 15 to 12 with bit 3 first, and records the samples read. For every run between two resets the checks are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Passes when
   * - first_read
     - exactly 12 samples were written before the first read
   * - samples
     - the samples read are the samples written, in order, with one zero sample for each empty read
   * - underflow
     - underflow_a and underflow_b pulse together, once for each empty read, less at most two at the reset that ends the run
   * - words
     - the words after the initial zero words are ``dac_words()`` of the samples read, with the run's spectral_invert and output_enable, for every sample whose words have left
   * - frame
     - frame_bits is 1100 within 16 dac cycles of the release and stays so to the next reset
   * - reload
     - reload_request pulsed once
   * - saturation
     - saturation_a and saturation_b pulse once for each sample that the model's sums flag (a first-interpolator output of I at m or of Q at m + 2, a second-interpolator output, or a negated word that saturates)
   * - reset_refuses_writes, known_outputs
     - no write is taken in the first dp cycle after a reset, and no output is unknown after reset (meaningful in Icarus)

In the run of 21 December 2026 (``python3 tb/tx_dac_smoke/run.py --quick``, about 20 s) every check passed in both simulators, with 19,594 words compared in each. Each check failed on a copy of the RTL with one planted fault: a sign changed in one term of the first adder tree failed words, spectral_invert ignored failed words of segment 2, a negation without saturation failed words at the bursts, lanes in reversed bit order failed words, a start threshold of 8 failed first_read (9 and 10 samples), an underflow toggle that never flips failed underflow, a frame pattern of 1001 failed frame, reload_request tied low failed reload, the first interpolator's Q saturation left out of the group's flag failed saturation (15 pulses against 20), the real flag of B's rails taken from the next read failed words of B, a write side that waits only for the dp reset failed reset_refuses_writes and samples, and a delay line left out of the reset failed known_outputs in Icarus. A saturation flag without the test of a negated −32,768 was not caught, because every such word in the bursts also saturated in the first interpolator.

Not checked by this testbench: the DAC clock stopping (the dac reset is applied with the clock running), output_enable or spectral_invert changing within a run, and dac_lanes, whose ODDRX2F cells are checked by the top-level testbench.
