Design review
=============

Each row is a fault of the architecture shown by a concrete case, with the fix now in the design or the reason it is still open. A covering test or run marked planned does not exist yet, and the row stays open until it passes.

.. list-table::
   :header-rows: 1
   :widths: 4 13 28 7 29 19

   * - No.
     - Case
     - Failing example
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 1
     - Transmit frequency difference leaks through the cross-polar path
     - The far-end transmit oscillators differ by 92 kHz (±2 ppm each at 23 GHz, 1.7 bins). The receive NCO aligns only the co-polar path, so the cross-polar part keeps the difference and leaks about (πΔ / 54.69 kHz)² / 3 of the coupling into the other stream after separation. At 38 dB SNR the 1 dB margin allows −43.9 dBc, so with −20 dB coupling Δ must stay below about 1.9 kHz. Per-stream taps cannot remove the leak, because it is the other stream's data.
     - high
     - Each far-end transmit chain shifts its polarization by a fine frequency. This receiver measures the difference (integer bins from the cross-path pilot positions, the fraction from the cross-path phase drift) and returns it on the service channel. The loop holds the difference within 1 kHz (assumed) and the link runs at the lowest QAM order until it settles.
     - two-end frequency-loop run of the model, within 1 kHz by pilot cycle 4 (runs/model-mer/README.md), MER run at 38 dB SNR with the 1 kHz residual at 15, 20 and 25 dB discrimination (runs/model-mer/README.md), top/freq_loop (planned)
   * - 2
     - Receive-side interference leaks across streams after separation
     - With phase noise on the receive oscillators only and −15 dB coupling, a correction that uses only each stream's own kernel after separation leaves the receive-side interference of the other stream at about −40 dBc. At 38 dB SNR this alone costs 10 log10(1 + 10^−0.2) = 2.1 dB, twice the allowed loss.
     - high
     - Passes 2 and 3 estimate four kernels after separation, a co-polar and a cross kernel for each stream. The cross kernels remove from each stream what the other stream leaks through the receive-side interference, using that stream's decisions, which is the first-order equivalent of removing the receive-side taps before separation.
     - MER table per pass with receive-only, transmit-only and all four phase-noise sources at 15, 20 and 25 dB discrimination (runs/model-mer/README.md), top/rx_soft_symbols MER check (planned)
   * - 3
     - SPI reset released through SCLK loses the first bits
     - Chip select falls and the reset is released through two flops clocked by SCLK. SCLK runs only during a transfer, so the release takes edges 1 and 2 and the shift register first captures bit 3. Every frame loses its read/write bit and the top address bit.
     - high
     - Chip select high holds the bit counter and shift state in reset directly, with no synchronizer, and its falling edge releases them ahead of the first SCLK edge by the host's setup time (a timing-budget entry). Read data are sampled after a turnaround of eight SCLK cycles, derived in the host_interface chapter.
     - top/spi_identity and top/spi_registers at 20 MHz with 25 ns chip-select setup and the eight-cycle turnaround, top/dp_reset_first_cycle_read, units/host_interface/spi_short_frame_no_request, top/resets/spi_reset_alone (frames cut by chip select after 1 to 47 edges, each followed by a frame at the minimum chip-select figures)
   * - 4
     - A toggle crossing loses its state when one side alone is reset
     - Two host writes leave a change toggle at 0. A DAC clock loss resets the DAC side's register copies, synchronizer and last-seen toggle to 0. When the clock returns the toggle equals the last-seen value, nothing reloads and the transmitter runs on reset values. The monitor capture handshake fails the same way, reporting a half-written capture as done or waiting forever.
     - medium
     - A 112 MHz domain leaving reset raises a reload request. The datapath resends every quasi-static register, re-arms its end of each handshake and restarts any pending capture.
     - top/adc_a_reset_alone, top/adc_b_reset_alone and top/dac_reset_alone with register read-back, without traffic. top/resets adc_a_stop_alone and dac_stop_alone with an even number of prior writes, adc_a_unlock_alone with an odd number, in traffic, the domain's value read 1.5 µs after the release (seen to fail with the reload request held low), a monitor capture in flight (planned)
   * - 5
     - A stopped ADC clock is watched after its PLL
     - ADC B's clock stops mid-symbol. The PLL's VCO keeps running, so an activity toggle in B's domain keeps toggling. The frozen word becomes a 28 MHz tone that the half-bands remove, B delivers near-zero symbols on time and 2×2 mode continues, leaving stream A near the cross-polar discrimination. A stop 1 µs before B's window ends leaves 28 of 512 samples empty in a symbol that still meets the deadline.
     - medium
     - The activity detector runs from the raw data clock ahead of the PLL, the frame-lane pattern is checked on every word, and every sample carries a valid flag through the FIFO. A polarization joins a 2×2 symbol only if its whole window was valid.
     - top/adc_b_clock_stop at several points of a symbol, including 1 µs before the window ends, checking that stream A loses no symbol (planned)
   * - 6
     - A QAM order register cannot switch on a symbol boundary
     - Symbols n to n − 3 sit in pass 1, pass 2, pass 3 and the demapper. A host write at cycle 700 changes the order of every stage at once, so symbol n is sliced at two orders and symbol n − 3 is demapped at the wrong one. The waveform carries no mode field, and the hosts of two ends cannot align writes to a 20.57 µs symbol.
     - medium
     - The service channel carries each polarization's order and the pilot cycle at which it changes. Both ends switch at that boundary, and every symbol carries its order through the pipeline. The host writes the order it wants, never the order in force.
     - top/order_change in traffic in both directions, checking that no symbol is lost and each is demapped at the order it was sent with (planned)
   * - 7
     - ADC B's clock has no dedicated PLL input
     - With both ADCs in bank 7, ADC B's clock reaches the lower-left PLL, whose only dedicated input is in bank 6, through at least 51 tile rows of general routing. That is about 3 ns, uncompensated and different on every seed, against a 2.232 ns bit time.
     - high
     - Both receive converters keep the left side at 2.5 V, ADC A in bank 7 and ADC B in bank 6, each on its own PLL's dedicated input. The soft-symbol bus moves to bank 1 at 1.8 V and the reference oscillator to the upper-right PLL input in bank 2.
     - flow/pinplan.py rule check (make pins), pin check placement on the real pins (runs/full/README.md, run 2), ADC lane budget in the budgets chapter
   * - 8
     - Five taps cannot fit a tenth of the pass if the hardware grows with the taps
     - Going from three to five taps adds 4 kernels × 2 taps × 432 bins × 4 = 13,824 real 18 × 6 products per symbol. Over 1,440 cycles that is ten LUT multipliers of about 90 LUTs each, about 950 LUTs with the accumulators, against a tenth of a pass of 600 LUTs and one multiplier.
     - high
     - The tap engine is time-shared, so its cost grows little per tap, and the five-tap arithmetic is shown before the pass RTL is written. Estimating the taps from a subset of bins is the fallback, accepted only if the model shows no MER loss.
     - five-tap arithmetic in the decision-pass chapter (about 150 LUTs, no EBR, no multiplier and no extra cycle, estimated), out-of-context runs of the three-tap and five-tap pass 2 in one record (runs/ooc-decision_pass), 12,579 and 14,134 LUTs, so the widening costs 12.4 % and the target is missed. The fallback of every second bin lost 0.22 dB in the model and is rejected (runs/model-mer/README.md)
   * - 9
     - Losing one receive polarization destroys the survivor's traffic at high orders
     - Both polarizations run 1024-QAM at 38 dB SNR with 15 dB discrimination. ADC B's clock stops. The far end still sends data on B, which reaches receiver A at −15 dB and cannot be cancelled with one receiver, so A's SINR falls to about 15 dB and its 1024-QAM traffic fails.
     - high
     - While one polarization is lost, the survivor's order is capped at what its measured single-polarization SINR supports, and the far end is asked over the service channel to blank the lost polarization's data bins while keeping its pilots. The order can then rise again.
     - loss-of-polarization run of the model, survivor at 14.0 dB before and 35.0 dB after blanking (runs/model-mer/README.md), top/adc_b_clock_stop (planned)
   * - 10
     - A pause in coded bits breaks the transmit symbol timing between polarizations
     - The companion device delivers A's bytes of a symbol on time and B's bytes late. If each transmit chain waits for its own bytes, B's symbol starts later than A's, the two transmit polarizations drift apart and the far end can no longer pair them by pilot-cycle index.
     - high
     - Both transmit chains start every symbol from one shared symbol counter, with or without data. When a full symbol of coded bytes is not waiting for both chains, a filler symbol is sent and marked on the service channel so that the far end discards it.
     - units/transmit_chain/late_b (filler on both polarizations, B's block late), top/coded_bits with cb_ready stalls and companion pauses at the pins, top/resets/coded_bits_bus_limit, coded_bits_pauses and coded_bits_resume_after_pause (byte counts and coded_stall at the pins)
   * - 11
     - A chip-select reset that clears the request toggle, address and data corrupts SPI writes
     - At 20 MHz the last SCLK edge of a write flips the request toggle, and the host may raise chip select 25 ns later. The datapath needs up to three cycles (42.9 ns) to see the toggle and sample address and data, so a reset of those registers by chip select loses or corrupts the write, and a toggle returned to its old value is taken as a second request.
     - high
     - Chip select resets only the bit counter and shift state. Address, write data and toggle are held until the next request. After a datapath reset the datapath loads the current toggle value before it accepts requests.
     - units/host_interface/spi_cs_rise_after_last_edge, units/host_interface/spi_no_false_second_request, units/host_interface/dp_reset_in_traffic
   * - 12
     - DDR lanes can start on different edge-clock cycles after a reset
     - The reset release reaches the IDDRX2F cells of one converter over fabric routes of different length. At 224 MHz (4.46 ns) one lane can start an edge-clock cycle late, which displaces its bits by two. Word alignment on the frame lane cannot repair it, because it sets one rotation for all lanes.
     - high
     - After each PLL lock the start is sequenced from the 70 MHz clock. The edge clock is stopped with ECLKSYNCB, CLKDIVF and every DDR cell are released while it is stopped, and the edge clock is restarted.
     - tb/clock_reset/run.py with release delays of 0 to 5.2 ns, 0 displaced words with the sequence and 640 without it (clocks chapter)
   * - 13
     - The companion device cannot tell the order or polarization state of soft symbols
     - Stream A runs 1024-QAM and stream B 256-QAM, or B is lost. Every word carries ten LLR fields, so the companion device cannot tell how many are valid, nor whether B's words are missing, and its decoder loses alignment.
     - medium
     - Bits 31 and 30 of the first four words of each stream's symbol carry a header (stream, erased, order, symbol count). A lost polarization still sends its 400 words with zero LLRs and the erased bit set.
     - units/soft_demapper, units/payload_bus, top/rx_soft_symbols (every word and header at the pins, before and after the ADC B stop)
   * - 14
     - A symbol can be shorter than 1,440 datapath cycles
     - The far-end DAC clock at +100 ppm and the reference at −50 ppm give a symbol of 1,440 × (1 − 50 ppm) / (1 + 100 ppm) = 1,439.78 datapath cycles. A unit scheduled for exactly 1,440 cycles falls one cycle behind about every fifth symbol and overruns. The transmit side has the same limit against the local DAC clock.
     - medium
     - Every unit that works on whole symbols finishes a symbol in 1,439 cycles and accepts the next symbol 1,439 or 1,440 cycles after the previous one.
     - top/rx_soft_symbols with the ADC, DAC and datapath clocks at opposite ppm limits (planned)
   * - 15
     - The companion device cannot tell how many coded bytes each polarization takes
     - Polarization A sends at 1024-QAM (500 bytes a symbol) and B at 256-QAM (400 bytes). A single byte stream split at a fixed ratio puts bytes of one polarization's code blocks into the other, and a change of order moves the split point.
     - medium
     - Each symbol takes a block of A's bytes and then a block of B's, each 50 × order bytes at the transmit order in force, and cb_first marks the first byte of A's block. A misplaced cb_first is counted and the transmit chain realigns on it.
     - units/transmit_chain/qam1024, order_switch and framing (blocks of 1024-QAM and 256-QAM, an announced switch, misplaced cb_first in A's and in B's block), top/coded_bits at 4-QAM
   * - 16
     - Inputs from the companion device cannot be captured on the rising edge
     - Both buses forward the datapath clock inverted. The companion device launches ss_ready, cb_data, cb_valid and cb_first on that edge, and they arrive 3.6 ns to 11.5 ns after the falling edge of the datapath clock, 10.7 ns to 18.6 ns after its rising edge. A rising-edge capture 14.3 ns after the launch misses setup and one 28.6 ns after it misses hold, since the next change can arrive at 25.0 ns.
     - medium
     - The inputs are captured on the falling edge of the datapath clock, one period after the falling edge that forwarded the clock, with 1.79 ns of setup and 3.10 ns of hold margin under the assumed figures of the budgets chapter.
     - Built in rtl/top/xpic_modem_top.sv (ss_ready, cb_data, cb_valid and cb_first on the falling edge), and the top-level testbench drives ss_ready through that capture. nextpnr does not time the I/O pins, so the margins rest on the budget arithmetic and its assumed figures
   * - 17
     - The single-polarization order cap cannot reach the far transmitter
     - ADC B's clock stops and receiver A measures a single-polarization SINR of 15 dB, which supports 16-QAM. The survivor's order is set by the far-end transmitter, but the 42-bit service frame (sync, order, next, count, freq, blank, CRC) has no spare bit, so the cap is never sent and stream A stays at 1024-QAM until the blanking lands.
     - medium
     - Fixed in the waveform and ``tx_service``. Orders travel as 3-bit codes (order / 2), which frees two bits, and the blank bit became a 3-bit request (0 none, 1 to 5 cap at twice the code, 6 reserved, 7 blank). ``tx_service`` sends the request from the loss state and obeys the far end's, the cap through a change with the minimum count. The cap takes effect two boundaries after the blanking, so it serves only a survivor whose SINR stays low after the blanking. Nothing drives the cap yet, because the estimator has no single-polarization SINR of a pilot cycle (link chapter).
     - model/tests/test_waveform.py and test_service_link.py, tb/channel_estimator_smoke service (request and order codes, a bad code under a good CRC), tb/channel_estimator orders (far_blank and far_cap), tb/tx_service_smoke against ``TxService`` with caps and blanking from the far end. The SINR source is not built, so units/two_end link/b_stop_order_cap fails (known miss): no cap was asked for in the two-end run and the survivor kept 1024-QAM
   * - 18
     - A sampling offset within the clock limits destroys the MER
     - An ADC clock at +50 ppm and the far-end DAC at −50 ppm give a relative offset of 100 ppm. The per-bin rotation removes the phase ramp but not the interference, which reaches (π × 216 × 10\ :sup:`−4`)² / 3, or −28 dB, at the band edge against the −44 dB that 38 dB SNR and the 1 dB margin allow. The model loses 6 dB of MER at 100 ppm and 0.5 dB at 20 ppm.
     - high
     - Settled by a board figure. The converter clocks of both ends come from references of ±5 ppm (assumed, marked in the specification), so an ADC and the far-end DAC differ by 10 ppm at most. The FIFO depths and cycle budgets keep ±100 ppm. No resampler is built.
     - MER run with sampling offsets of 0, 20 and 100 ppm, 36.98, 36.51 and 31.04 dB after pass 3 (runs/model-mer/README.md). At +10 and −10 ppm the chain as built gives 34.94 to 35.11 dB with all four oscillators over three seeds in the model, and the RTL run gives 34.96 dB, bit exact with the model, with a bit error ratio of 9.1 × 10⁻³ at the pins (runs/rtl-mer/README.md)
   * - 19
     - A held channel estimate makes the rejoin slower than 100 ms
     - ADC B's clock is lost while the channel changes. The estimator holds B's channel and, on rejoin, updates each bin once per pilot cycle with a weight of at least 1/64. Bringing the stale part of the estimate 44 dB below the signal takes about 320 pilot cycles (0.28 s), so the rejoined stream is not usable within 100 ms of the clock's return.
     - medium
     - On rejoin the sample counts of the returning receiver's bins restart, so each bin averages afresh with weight 1/n. Eight pilot cycles (6.9 ms) bring the estimate 9 dB below the noise of one pilot sample, which keeps the rejoin at 26.3 ms in the link chapter.
     - units/two_end link/b_rejoin_time fails (known miss). In the two-end run of commit 249083b B carried data again 2.77 ms after its clock returned (17.77 ms with an assumed PLL lock of 15 ms), but over the last pilot cycle its MER after pass 3 was 19.17 dB against 32.92 dB on A, with the channel unchanged during the outage (runs/two-end/README.md, against 29.91 and 34.37 dB before the survivors' weights were computed with every bin). The restart of the averages is not built. A channel change during the outage is not run
   * - 20
     - Three-tap kernels cannot meet the MER target with the assumed phase-noise profile
     - At 38 dB SNR with all four oscillators, pass 3 with three taps loses 1.66 to 1.79 dB against the same channel without phase noise at 15, 20 and 25 dB discrimination. Beyond three taps one oscillator leaves −43.4 dB of interference, and each stream carries the tails of at least two oscillators, which alone costs 1.43 to 1.66 dB.
     - high
     - Open. Five taps lose 1.22 to 1.29 dB and seven taps 1.02 to 1.07 dB, so the target is missed by every kernel tried. The profile is assumed and is not eased to meet the target.
     - MER study of the model, target missed (runs/model-mer/README.md)

   * - 21
     - Receive-side interference is removed after separation, not before it
     - The plan removed each receive oscillator's taps from its own polarization before separation. Estimated from the cross-stream leak alone, that kernel was noisy at weak coupling, and pass 3 fell from 37.3 to 34.0 dB at 40 dB discrimination.
     - architecture change
     - Separation happens once, in pass 1. Passes 2 and 3 estimate a co-polar and a cross kernel per stream after separation and remove the cross kernel with the other stream's decisions, which gave 34.89 dB against 34.90 dB for the plan's order in the case tried. Rows 22 to 29 come from the review of this change.
     - MER study of the model (runs/model-mer/README.md). The 34.89 and 34.90 dB comparison came from an exploratory script that is not in the repository and cannot be repeated
   * - 22
     - The five-tap widening fits a tenth of the pass only because the three-tap build carries idle lanes
     - Three taps need 12 correlations and 10 corrections a bin, 4 sign lanes and 4 product lanes at three cycles a bin. The pass is built with 6 and 5 lanes in both builds, about 730 LUTs that the three-tap pass does not use. Against a three-tap pass without them (about 4,000 LUTs) the co-polar widening adds about 880 LUTs, 22 % of the pass.
     - high
     - The three-tap pass is built with only the four sign lanes it uses, and the corrections are on MULT18X18D, so there are no product lanes. Against that pass the widening costs 744 LUT4 in pass 2 (15.4 %) and 735 in pass 3 (15.1 %), and the tenth of the requirements is missed.
     - out-of-context runs 45 to 48 of the three-tap and five-tap passes in one record (runs/ooc-decision_pass). Missed, listed in the README
   * - 23
     - The s17.12 weight word clips in a channel notch
     - A weight saturates at 16 in the fd scale, that is for a channel below 0.354 of full scale. With a two-ray notch of −20 dB, 81 of 432 bins clip and pass 3 gives 17.5 dB where the float pass gives 28.7 dB, and the clipped bins' wrong decisions spoil the tap estimates of the whole symbol. The study's multipath never falls below −4.8 dB, so it cannot show this.
     - high
     - Fixed. The weights are s17.8, which holds ±256 and so every bin down to 0.022 of the unit-energy scale (−33 dB), and any deeper bin up to about 39 dB SNR at the model's ADC level, with rounding 68 dB below the output. The single-polarization weights are kept in 16 bits for the same range. A per-bin exponent of up to four bits gave the same MER in every case tried, at the cost of a record field and a shifter in pass 1, and a magnitude clamp that keeps the phase was no better than saturation. At 45 dB SNR a −40 dB notch still clips a few weights and costs up to 0.54 dB. The estimator grows by 43 LUTs and 56 flip-flops, and a packed layout of its weight stores no longer saves an EBR.
     - model tests with −20 and −30 dB two-ray notches and all four oscillators (test_estimator_integer.py), integer within 0.03 and 0.06 dB of the float estimator after pass 3 against a bound of 0.1 dB, seen to fail with s17.12 weights (15.63 against 27.82 dB). Weight-format study on two seeds at 38 and 45 dB SNR down to −40 dB (runs/model-mer/weight_range.txt), s17.8 within 0.04 dB of float at 38 dB SNR. tb/channel_estimator, tb/channel_estimator_smoke, tb/decision_pass_smoke and the quick top-level run bit exact with the new format. The estimator missed 93 MHz out of context on four of five seeds after the change (run 10) and meets it on seeds 1 to 4 with two operand paths of the weight engine cut (run 11, runs/ooc-channel_estimator)
   * - 24
     - A blanked stream is sent as confident LLRs, and its start is not announced
     - During the two pilot cycles of a rejoin the header has blanked_b set and erased_b clear. Pass 3 then sends 400 words a symbol from zero data, with 74.8 % of the LLRs at ±3. The service frame carries blanking only as a request, so the receiver cannot know the symbol at which the far end starts or stops blanking, and a wrong flag costs stream B 18 dB of MER.
     - medium
     - Open. The far end starts and ends the blanking at its first pilot-cycle boundary after it decoded the request, which the receiver cannot place. Announcing it with the far end's own countdown needs an order code that means blanked, and code 0, which the receiver now refuses, is free for it. The estimator's blanked flags are still its erased flags.
     - top-level rejoin run checking that B's words are erased exactly up to the announced boundary (planned)
   * - 25
     - The survivor's LLRs are overconfident before blanking
     - In single-polarization mode N\ :sub:`0` leaves out the lost stream's data, the dominant interference. At 15 dB discrimination with the survivor at 16-QAM the measured MER is 14.0 dB and the LLR gain implies 34.1 dB.
     - medium
     - Open. The smallest fix is specified in the link chapter (Marking the survivor's soft symbols): the survivor's N\ :sub:`0` takes the term \|Ĥ\ :sub:`rv`\|² \|w\|² that its single-polarization weight already carries, in every single-polarization record, which needs no header bit and no change of the record format. It is not made in the estimator or ``IntegerEstimator``.
     - model check of the SINR implied by eq_scale against the measured MER in every loss state (planned)
   * - 26
     - Records into pass 1 can come closer than the pass schedule allows
     - The pass needs records at least 1,364 cycles apart, or the solve of symbol n + 1 overlaps sweep 2 of symbol n, and below 1,358 cycles the record RAM is overwritten before it is read. When ADC B stops, the symbol that waited for B leaves at the deadline D and the next one on time, so the spacing is 1,440 − D, which corrupts the survivor's symbols for D of 77 cycles or more.
     - medium
     - Fixed. The assembled estimator issues records on the survivor's cadence and never less than 1,439 cycles apart (its record start waits for the spacing), and both chapters state the deadline and this minimum. Every pass keeps that spacing, because a record takes the same number of cycles through it whatever its data (the division of the solve runs its 17 steps for an erased stream too).
     - read-before-overwrite asserted on every address of the record RAM in tb/decision_pass_smoke (ram_order, seen to fail at a spacing of 1,300 cycles). Its changes case sends records 1,439 cycles apart with streams erased and a stream's data bins sent as zero, and the spacing at every pass input and the order of every record RAM address are checked in the RTL in simulation. tb/channel_estimator checks the spacing of every record at the estimator's output in all seven cases, the loss case included (shortest 1,439 cycles). top/adc_b_clock_stop at several stop points is not built
   * - 27
     - The survivor takes a hit while blanking is requested
     - Until the far end blanks the lost polarization, up to about two pilot cycles (1.73 ms), the survivor runs at 1024-QAM with 14 dB SINR at 15 dB discrimination, and every code block in that time fails. The cap then lowers it to 16-QAM and 4-QAM although its SINR returns to 35 dB once blanking is in force.
     - medium
     - Open, the requirement of no hit is not met above the orders that the discrimination alone supports. The link chapter derives the window as 19.0 + 2p to 105.5 + 2p symbols (0.52 to 2.30 ms on a 20 km hop), with the request composed until bit 31 of the frame is sent so that a loss counted before then is sent in the same frame. The two waits for a pilot cycle dominate. In the model the survivor keeps 16-QAM through the window at 15 and 20 dB of discrimination, 64-QAM at 25 dB, 256-QAM at 30 and 35 dB and 1024-QAM only at 40 dB. No cap is sent unless a survivor SINR asks for one, so the order is no longer lowered after the blanking.
     - tb/tx_service_smoke late_request (a loss seen at the three starts before bit 31 goes in the same frame, one a start later in the next, two erased starts in none). units/two_end link case: the first blanked symbol reached the far end 68.2 symbols after ADC B stopped, within the 24.9 to 111.4 symbols of the link chapter for that hop, and A's MER after pass 3 was about 19 dB while B's data were still sent at 20 dB discrimination and 31 dB after (runs/two-end/README.md)
   * - 28
     - The shortest symbol is 1,437 cycles after a window slip
     - A −1 sample slip gives a 575-sample symbol, 1,437.5 cycles, or 1,437.2 cycles with both clocks at their limits. The record RAM margin is then 81 cycles, not 83, and the binding margin is the solve against the previous sweep 2, 74 cycles.
     - low
     - The unit chapter takes 1,437 cycles as the shortest record spacing, and the pass needed no change. At that spacing the closest overwrite of the record RAM follows its read by 41 cycles in passes 2 and 3 of the three-tap build, 34 in the five-tap build and 51 in pass 1. The RTL solve has multipliers of its own and delivers its taps and gains 43 cycles (three-tap) and 36 cycles (five-tap) after the previous sweep 2 has finished.
     - tb/decision_pass_smoke, every chained-pass case at a record spacing of 1,437 cycles, with read-before-overwrite asserted on every address (ram_order, seen to fail at 1,396 cycles) and the solve asserted to follow the previous sweep 2 (solve_order, seen to fail at 1,390 cycles)
   * - 29
     - The pass saturation counter counts in normal traffic
     - The eq_scale clamp is counted as a saturation. At 38 dB SNR it fires on 798 of 800 words a symbol at 4-QAM, the order the link starts at, although the LLRs clip at ±3 anyway. For an erased stream N\ :sub:`0` is zero and the LLR gain is not defined.
     - low
     - The eq_scale clamp is left out of the saturation count in integer_pass and the RTL. An erased stream gets eq_scale zero whatever its llr_gain holds, and the model's estimator record carries zero llr_gain for it.
     - model/tests/test_decision_pass.py at 4-QAM and with an erased stream, no count expected (seen to fail on the old model with 795 counts and an eq_scale of 65,535), and the tb/decision_pass_smoke saturation and eq_* comparisons (seen to fail on the old RTL)
   * - 30
     - The estimator's shared-arithmetic plan prices its divider too low and mixes changes inside one part with sharing between parts
     - #. The plan's rows add up, and its figures for the parts as built reproduce. The shared divider is priced at 880 LUT equivalent, but a first cut of it (three clients served in request order, 70-bit remainder, 86-bit divisor, two quotient bits a cycle) takes 1,115, or 1,194 with the residual's odd quotient length. The dividers it replaces take about 1,110 (llr 657, frequency field 137, slope about 315), and the frequency field keeps 302 LUT equivalent, not 150. Sharing the divider therefore saves nothing, and the plan saves about 2,300 LUT equivalent (about 16,400 expected, or 17,250 LUTs as nextpnr packs them), not 2,750. Medium.
       #. About 1,470 of the 2,300 come from changes inside one part. These are the update's single accumulator (about 800), the seed table in EBR (446), Ĥ of the continual entries in the channel blocks (128) and the weight engine's one left shifter (about 100). The front engine (about 980) is the only sharing between parts that pays, and the llr products move onto the weight multipliers only to meet the multiplier budget of 8. Low.
       #. The schedule fits. Each front stage waits for the previous part to finish, so the front engine needs no arbitration. With the counted job lengths (residuals of 302 cycles, a path-phase job of 351) the front takes about 1,200 cycles, or about 1,240 with the later path-phase ops, which leaves about 200 cycles of the 1,437.5-cycle symbol. The refresh of 1,391 to 1,396 cycles leaves 43 to 48 cycles of the 1,439-cycle record period. A shared divider can hold the last llr division 11 cycles by construction (7 probed), and the llr products wait about 4 cycles for the power, which leaves about 28. An eighteenth update step would cut the closest store-order margin from 192 to about 128 cycles. Low.
       #. The block shifter and bit-length unit must reproduce three scalings of the model. The residual (14 bits) and the path phases (16 bits) use a rounded right shift, and the angle input (20 bits) uses a floor right shift or a left shift. Every bit length is that of the magnitude, so −2\ :sup:`k` has k + 1 bits, one more than a leading-sign count of the two's complement word gives. The plan states only that the shared units are exact. Medium.
       #. The path-phase sums of a lost receiver and of the first symbol after reset are zero in the model, but the plan keeps them in register-file words that other jobs of the front reuse. A word not cleared at the start of its job carries the previous job's value into the loss and reset records. Medium.
       #. The unit misses 93 MHz on seed 2 now (91.5 MHz, 8.18 of 10.93 ns in routing, on a path that the plan leaves alone) and has 3.4 % to spare on seed 1. The plan adds a select ahead of the front engine's multiplier, another ahead of the update's 60-bit adder and, with the shared divider, a 156-bit load select. The front engine also draws its operands from the turned continual bins, the Ĥ banks, the register file, the previous pilots and the rotator's table. High.
       #. The smoke cases of the dqpsk, slope, phases, cordic and llr parts lose their module. The worst front jobs (302 and 351 cycles) come from counting cycles and no test reaches them. The known misses crowded, backlog and front_busy depend on the front's length. Reset and the pairing's late and skipped paths add no hazard, because the front leaves a job only at its end or at the unit's synchronous reset, and a dropped pair never enters the front. Medium.
       #. Other cuts at the cause, estimated. One datapath for the gram, inverse and weight steps of the weight engine saves about 1,000 LUT equivalent beyond the plan and two multipliers, but takes about 77 cycles a job (2,780 a refresh), so a refresh spans two records and the weights come one record later than in the model. LUT RAM moved into EBR gains at most about 250, because only the continual banks have a block with room and a free port, and EBR is already at 20 of 16. Sizing the front engine's 70-bit accumulator and the update's 49-bit noise path to the model's ranges may save 100 to 200 (not measured). The unit's own sequencing and stores (5,034) exceed the budget by themselves and are outside the plan. With every cut the unit stays near 15,000 LUT equivalent, more than three times its budget. Low.
     - high for 6, medium for 1, 4, 5 and 7, low for 2, 3 and 8
     - Open, because the plan is not built. The actions follow the points.

       #. Keep each client's own divider, and take the shared divider out of the plan and its resource table.
       #. Build and check the changes inside one part first, each against its own smoke case, and then the front engine.
       #. Give the bounds by construction in the Record period table, and measure the front, the refresh and the store-order margins again on the built unit.
       #. Add smoke vectors with negative powers of two, equal magnitudes of x and y, and left shifts for each scaling.
       #. Clear each sum word at the start of its job, and run a smoke case with the register file filled with nonzero words beside the loss and reset cases.
       #. Close seed 2 before the change, register each client's operands at their source, place each engine alone at 105 MHz on two seeds and the unit on three.
       #. Give the front engine a smoke case that drives all three jobs with model operands, jobs of the counted worst length included, and run every case of tb/channel_estimator again with the known-miss counts compared.
       #. Take the weight engine's single datapath to the model first, as an architecture change with its own review row, and split the unit's own logic into modules so that it can be attributed before it is reduced.
     - The unit chapter (RTL, Schedule and Shared arithmetic), runs/ooc-channel_estimator/README.md and rtl/channel_estimator were read. Synthesis with yosys alone (synth_ecp5 -nowidelut) reproduced the accounting of seven parts, and probe modules of the shared divider, the frequency field with and without its divider and the llr part without its division stage were synthesized (runs/ooc-channel_estimator/README.md, Review of the shared-arithmetic plan). Nothing was placed or simulated
   * - 31
     - A framing error on the coded-bit bus is invisible to the host
     - The companion device raises cb_first on a byte inside a pair. The interface chapter says the byte starts a new pair and a framing error is counted, and transmit_chain pulses framing_error, but the 32 counters of the registers chapter are all assigned, none of them to framing errors, and xpic_modem_top leaves framing_error and order_discard unconnected. In the top-level run one stray first byte gave two framing_error pulses that no register shows, so the host cannot tell a companion that breaks the pair framing from one that delivers late.
     - low
     - Fixed for framing errors. The two DAC FIFOs share one pointer pair, so counter 9 holds the underflows of both and counter 10 (coded_framing) counts the cycles with framing_error. Pairs discarded at an order switch and blocks not sent at the start of a blanking (order_discard) are still not counted.
     - top/resets/coded_bits_framing_counted (failed while no counter held the pulses)
   * - 32
     - A whole correction of the transmit frequency loop breaks the far receiver's DQPSK steps
     - The far end adds a correction of 227 units (6.06 kHz) to a transmitter at one symbol start. The receiving NCO follows at a sixteenth a symbol, so every path of that transmitter turns by 44.9° a symbol on top of its DQPSK step, and by more for a larger correction. The estimator takes the wrong quarter turn as the step, its pilot state moves against the channel that it holds for the scattered pilots, and the channel and noise estimates take in errors as large as the signal, which fade only at the 1/64 floor. In the two-end link case the first correction (7.7 kHz) gave wrong filler flags and 27 to 28 dB after pass 3 at 1024-QAM, against 34 dB with equal transmit offsets.
     - high
     - ``tx_service`` adds every correction in steps of at most 4 units (64 NCO steps) a symbol, which the receiving NCO follows about 1.7 kHz (13° a symbol) behind. A large correction costs the loop one more step (link chapter, Transmit frequency loop).
     - model/tests/test_transmit_loop_step.py (every 4-QAM LLR right through a correction of 266 units, and the noise estimate back below its value before it), tb/tx_service_smoke against ``TxService`` with the ramp, units/two_end link case (records_follow_transmit and mer_per_pass pass, 33.61 and 33.68 dB after pass 3, runs/two-end/README.md)
