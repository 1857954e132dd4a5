##################################
cosenza-xpic modem specification
##################################

Design
======

The image is the digital part of a split-mount dual-polarization microwave radio. It runs on an ECP5 LFE5U-85F, speed grade 7, in the CABGA554 package, and its top level is xpic_modem_top. Each polarization has its own outdoor unit, so four free-running oscillators (transmit A, transmit B, receive A and receive B) put their own phase noise on the four paths between the polarizations. Cross-polar cancellation holds only if every symbol is corrected for the common phase error and the inter-carrier interference of each oscillator, and that correction is the core of the design.

Two ADCs deliver real IF at 112 Msps around 28 MHz, one per polarization. Each receive chain (rx_front_end) mixes the IF to baseband by a quarter-rate sequence that reduces to sign changes, decimates by four to 28 Msps complex in two half-band stages and removes the frequency offset. The front end follows the digital IF receiver of A Study on Real-time Data Preprocessing Technique for Small Millimeter Wave Radar (section II.1, Digital IF receiver design). symbol_sync then finds the symbol window without a preamble, transforms each 512-sample window and passes on the 432 used bins.

channel_estimator pairs the symbols of the two polarizations, keeps the 2×2 channel and the MMSE weights of every bin from the pilots, and measures the four path phases and the transmit frequency difference of the far end. Three instances of decision_pass work on consecutive symbols. Pass 1 separates the polarizations with the MMSE weights and corrects the common phase of each stream from the pilots. Passes 2 and 3 estimate the interference of the four oscillators from the previous pass's decisions, remove it and slice again. soft_demapper turns the output of the last pass into LLR words for both streams, and payload_bus sends them to the companion FEC device. The transmit side takes coded bytes from the companion device and produces the IF of both polarizations for the DAC. host_interface gives the host SPI access to every register, counter and the constellation snapshot.

The datapath runs at 70 MHz, which gives 1,440 cycles per symbol. The converters run in their own 112 MHz domains and the SPI port on the host's clock. A field upgrade adds spectrum_monitor, which takes Chebyshev-windowed 1,024-point spectra of each polarization's full IF band while traffic runs. The upgrade image sits in flash beside the shipping image and uses the same pins, banks and clocks, and a register reports which image booted.

A bit-exact model in model/xpic is the reference for every unit. Each unit's RTL matches it bit for bit at the unit's boundaries.

.. include:: waveform.rst

.. include:: formats.rst

.. include:: interface.rst

.. include:: pins.rst

.. include:: clocks.rst

.. include:: crossings.rst

.. include:: units/rx_front_end.rst

.. include:: units/symbol_sync.rst

.. include:: units/channel_estimator.rst

.. include:: units/decision_pass.rst

.. include:: units/soft_demapper.rst

.. include:: units/payload_bus.rst

.. include:: units/transmit_chain.rst

.. include:: units/host_interface.rst

.. include:: units/spectrum_monitor.rst

.. include:: link.rst

.. include:: budgets.rst

The five-tap change
===================

A later change widens the interference correction of passes 2 and 3 by two taps, from three (the centre and the two neighbouring bins) to five. The change must stay within a tenth of the three-tap pass in LUTs, EBR, multipliers and cycles per symbol, each compared with the three-tap pass as built, and the five-tap pass must still finish a symbol in 1,439 cycles.

The arithmetic that shows the widening fits is given in the decision-pass chapter, under its five-tap section. It rests on the time-shared tap engine, whose lanes are built at the five-tap count in both builds, so the widening adds only tap storage and control while the products per cycle stay the same. The five-tap build widens the co-polar kernels and keeps three taps on the cross kernels, which the model shows to give the same MER. The comparison is made from out-of-context runs of both builds recorded together in runs/ooc-decision_pass/README.md. Estimating the taps from a subset of bins is the fallback, and it is accepted only if the model shows no MER loss against five taps estimated from all 432 bins.

Assumed figures
===============

No target of the specification fixes these figures, so they were assumed for the design. Each must be confirmed against the board or the data sheet it stands for.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Figure
     - Value
     - Used in
   * - Reference oscillator
     - 25 MHz
     - clocks
   * - SPI clock, maximum
     - 20 MHz
     - host_interface, budgets
   * - ADC and DAC clock tolerance
     - ±100 ppm for timing and FIFO depths. For the receive MER the converter clocks of both ends are taken from references of ±5 ppm (assumed board figure), so an ADC and the far-end DAC differ by 10 ppm at most (design review, row 18)
     - budgets, symbol_sync
   * - Reference oscillator tolerance
     - ±50 ppm
     - budgets
   * - Far-end DAC clock tolerance
     - ±100 ppm
     - budgets, symbol_sync
   * - Outdoor unit phase-noise profile
     - mask ODU_23G_MASK in model/xpic/phase_noise.py
     - waveform, decision_pass
   * - Integrated phase error of that profile
     - 2.24° rms per oscillator from 1 kHz to 14 MHz, 3.45° rms from 100 Hz (runs/model-mer/README.md)
     - waveform
   * - Far-end transmit oscillator offset
     - ±2 ppm at 23 GHz, up to 92 kHz between the two transmit units
     - link
   * - Transmit frequency-loop residual
     - 1 kHz
     - link, decision_pass
   * - Single-polarization SINR thresholds per order
     - 8, 14, 20, 26 and 32 dB for orders 2 to 10
     - waveform, link
   * - Channel convergence after a rejoin
     - four pilot cycles
     - link
   * - PLL lock time
     - 15 ms
     - link
   * - Transmit adjacent-channel emission limit
     - −55 dBc
     - transmit_chain
   * - Unit data-bin level at the ADC
     - 0.25 of full scale, 15.7 dB below full scale at the IF
     - rx_front_end, model
   * - IDDRX2F setup and hold, centred capture
     - 0.32 ns each
     - budgets, ADC lanes
   * - ADC output skew, lane to data clock
     - ±0.15 ns
     - budgets, ADC lanes
   * - PLL phase error and jitter, edge-clock skew, edge-clock duty-cycle error
     - ±0.10 ns, ±0.05 ns, ±0.05 ns
     - budgets, ADC lanes
   * - ODDRX2F output skew to the data clock
     - ±0.16 ns
     - budgets, DAC lanes
   * - DAC setup and hold
     - 0.25 ns each
     - budgets, DAC lanes
   * - Converter board skew
     - ±0.05 ns
     - budgets
   * - FPGA LVCMOS18 clock to pad, input setup and hold
     - 2.0 to 4.5 ns, 1.0 ns, 0.5 ns
     - budgets, companion buses
   * - Companion device clock to output, setup and hold
     - 1.0 to 5.0 ns, 1.5 ns, 0.5 ns
     - budgets, companion buses
   * - Companion board trace and skew
     - 0.3 to 1.0 ns, ±0.1 ns
     - budgets, companion buses
   * - Datapath clock duty cycle
     - 45 to 55 %
     - budgets, companion buses
   * - Host clock to output, setup, chip-select setup, hold and high time
     - 10 ns, 5 ns, 25 ns, 10 ns, 25 ns
     - budgets, host_interface
   * - Front-end signal level
     - about −15 dBFS rms
     - rx_front_end

.. include:: design_review.rst
