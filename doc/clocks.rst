Clocks and resets
=================

``clock_reset`` makes every clock of the image from four EHXPLLL cells and releases every domain from reset. The datapath PLL multiplies the 25 MHz reference oscillator (assumed) to 70 MHz. Each converter has a PLL on its own data clock that makes a 224 MHz edge clock, an ECLKSYNCB that can stop the edge clock, and a CLKDIVF that divides it by two to the 112 MHz domain clock. The DDR cells of a converter (IDDRX2F or ODDRX2F) take the edge clock and the divided clock, so the domain logic and the lanes share one phase.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Net
     - Source
     - Frequency
     - PLL setting
   * - ``dp``
     - dp_clk
     - ref_clk, EHXPLL_UR
     - 70 MHz
     - CLKI_DIV 5, CLKFB_DIV 14, CLKOP_DIV 9, VCO 630 MHz, PFD 5 MHz
   * - ``adc_a``
     - adc_a_sclk (edge clock adc_a_eclk)
     - adc_a_clk, EHXPLL_UL
     - 112 MHz (224 MHz)
     - CLKI_DIV 1, CLKFB_DIV 2, CLKOP_DIV 3, VCO 672 MHz, PFD 112 MHz
   * - ``adc_b``
     - adc_b_sclk (edge clock adc_b_eclk)
     - adc_b_clk, EHXPLL_LL
     - 112 MHz (224 MHz)
     - as ``adc_a``
   * - ``dac``
     - dac_sclk (edge clock dac_eclk)
     - dac_clk, EHXPLL_LR
     - 112 MHz (224 MHz)
     - as ``adc_a``
   * - ``spi``
     - spi_sclk
     - host
     - 20 MHz maximum (assumed)
     - none

Every PLL feeds back from CLKOP. The PLL settings were computed with ``ecppll`` (``-i 25 -o 70`` and ``-i 112 -o 224``). The pin clocks of the converters also clock a 4-bit activity divider each, outside the PLL. nextpnr derives the PLL, edge-clock and CLKDIVF constraints from the ``FREQUENCY`` entries of the input pins.

The 70 MHz clock is forwarded to the companion device on ss_clk and cb_clk by ODDRX1F cells with D0 low and D1 high. The forwarded clock therefore rises on the falling edge of dp_clk, half a period (7.14 ns) after the bus outputs change. The DAC data clock dac_dclk is an ODDRX2F lane that sends 1, 0, 1, 0 in every 112 MHz cycle, which gives 224 MHz with its edges on the lane bit boundaries.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released on
   * - dp_rst_n
     - host_reset_n low or datapath PLL unlocked, asynchronously
     - dp_clk, four stages
   * - adc_a_rst_n, adc_b_rst_n, dac_rst_n
     - the start sequencer of the converter (``domain_hold``), asynchronously
     - the converter's own CLKDIVF clock, three stages
   * - adc_a_ddr_rst, adc_b_ddr_rst, dac_ddr_rst
     - the start sequencer, a registered dp output
     - while the edge clock is stopped
   * - SPI state
     - spi_cs_n high for the bit counter and shift state, host_reset_n low for the held request
     - the falling edge of spi_cs_n

A datapath reset holds every converter sequencer in its first state and every converter PLL in reset, so the host reset pin and a datapath PLL unlock put every domain in reset. A converter domain is held in reset while its pin clock is missing or its PLL is unlocked, and the other domains continue.

Configuration loads every flip-flop with its reset value, and a flip-flop without a reset with zero. The design relies on this for a register that no reset reaches before its first use, such as the activity divider below.

Start sequence
--------------

A DDR cell starts its word at the first edge-clock edge after its reset is released. The reset reaches the lanes of one converter over fabric routes of different length, so a release that falls near an edge-clock edge can start one lane a cycle later than its neighbours and displace its bits by two. In run 5 of ``runs/full/README.md`` the routed ``dac_ddr_rst`` reached its ten lanes between 0.64 ns and 1.81 ns, a spread of 1.17 ns against a 4.46 ns edge-clock period. The sequencer therefore releases the DDR cells and the CLKDIVF while the edge clock is stopped, so all of them see their first edge together.

Each converter has its own sequencer (``ddr_start``) in the ``dp`` domain. It leaves its first state when the synchronized PLL lock and the pin-clock activity are both high and the PLL is out of reset, and returns to it at once when either drops.

.. list-table::
   :header-rows: 1

   * - State
     - Length
     - eclk_stop
     - ddr_rst
     - domain_hold
   * - HOLD
     - while the clock is not good
     - 0
     - 1
     - 1
   * - SETTLE
     - 256 dp cycles (3.66 µs)
     - 0
     - 1
     - 1
   * - STOP
     - 16 dp cycles (229 ns)
     - 1
     - 1
     - 1
   * - RELEASE
     - 16 dp cycles
     - 1
     - 0
     - 1
   * - RESTART
     - 16 dp cycles
     - 0
     - 0
     - 1
   * - RUN
     - until the clock is lost
     - 0
     - 0
     - 0

The outputs are registered and follow the state by one dp cycle. ``eclk_stop`` drives the ECLKSYNCB STOP input, ``ddr_rst`` drives the CLKDIVF RST input and every DDR cell of the converter, and ``domain_hold`` is the asynchronous input of the domain's reset synchronizer. The DDR reset must reach every lane within the 16 cycles of RELEASE, and the crossing check bounds its routed delay by that window.

Clock loss
----------

The activity divider of each converter counts on the pin clock ahead of the PLL, so it stops when the pin clock stops, whatever the PLL does. Bit 3 of the divider changes every 8 pin-clock cycles (71.4 ns at 112 MHz). It is brought into ``dp`` through two flops, and the clock counts as lost when it has not changed for 32 dp cycles (457 ns). The PLL of that converter is then held in reset, so it locks afresh on the returning clock, and the sequencer returns to HOLD, which resets the domain and its DDR cells. When the clock returns, the first change of the divider releases the PLL, and the sequence runs again after lock.

The divider has no reset, because no reset can be released on a clock that may be absent. It starts from its power-up value of zero.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Mechanism
   * - activity divider bit 3
     - pin clock
     - ``dp``
     - two-flop synchronizer, single bit
   * - PLL lock, four PLLs
     - PLL
     - ``dp``
     - two-flop synchronizer
   * - domain_hold
     - ``dp``
     - converter domain
     - asynchronous assertion, three-stage release synchronizer
   * - ddr_rst
     - ``dp``
     - DDR cells and CLKDIVF
     - released while the edge clock is stopped
   * - eclk_stop
     - ``dp``
     - edge clock
     - ECLKSYNCB, which retimes STOP itself

Simulation models
-----------------

The ECP5 cells are modelled for simulation in ``sim/ecp5``. Synthesis never reads these files, and ``flow/ecp5_blackbox.sv`` gives yosys the port lists instead. The models follow the cell ports and the gearing described in the ECP5 and ECP5-5G High-Speed I/O Interface technical note (High-Speed I/O Interface Building Blocks). The parts of that note that were found do not give the STOP retiming of ECLKSYNCB or the latency of the DDR cells, so those are assumptions of the model and are listed below. The MULT18X18D model uses the port and parameter names that yosys and nextpnr-ecp5 give the cell. Its behaviour under a reset or a low clock enable is assumed, and the design ties both off. The PLL settings keep the VCO between 400 MHz and 800 MHz and the phase detector at or above 3.125 MHz (ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing).

.. list-table::
   :header-rows: 1

   * - Cell
     - Modelled
     - Not modelled or assumed
   * - EHXPLLL
     - CLKOP at CLKFB_DIV / CLKI_DIV times the input, phase aligned to CLKI every CLKI_DIV input cycles, LOCK after 64 steady input periods, lock lost two input periods after the last input edge or on RST
     - CLKOS outputs, dynamic phase, standby, lock time of the real cell
   * - ECLKSYNCB
     - ECLKO gated by STOP, retimed on two falling edges of ECLKI so the gate only changes while the clock is low
     - the retiming depth is assumed
   * - CLKDIVF
     - DIV 2.0, output low in reset, first rise on the second edge-clock edge after release
     - ALIGNWD (an error if it rises), other ratios (an error)
   * - ODDRX2F
     - word taken on SCLK, serialized on ECLK with D0 first, reset release taken on an ECLK edge, so a late release starts the lane one edge-clock cycle late
     - latency of the real cell
   * - ODDRX1F
     - D0 while SCLK is high, D1 while it is low
     - latency of the real cell
   * - ECLKBRIDGECS
     - CLK0 or CLK1 by SEL
     - the glitch-free changeover (an error if SEL changes)
   * - MULT18X18D
     - 18 × 18 product with SIGNEDA and SIGNEDB, input A, input B and output registers on CLK0 with CE0 and a synchronous RST0, or none where the register's clock is NONE
     - the C input, pipeline register, shift inputs (an error if SOURCEA or SOURCEB is high), other clocks, enables and resets (an error), cell delays

IDDRX2F is modelled in ``sim/ecp5/iddrx2f.v`` with the receive front end.

Verification
------------

``tb/clock_reset/run.py`` runs ``tb_clock_reset`` in Icarus twice. The testbench drives the three pin clocks and the reference, delays the DAC DDR reset to each of nine ODDRX2F lanes by 0 to 5.2 ns (more than one edge-clock period), and checks each lane word against the frame lane and the other lanes over 200 words. It does so at start-up, after the DAC clock has been stopped and restarted, while the ADC B clock is stopped and restarted, after a host reset and after the reference oscillator has stopped and restarted. The three converter clocks run 100 ppm apart. It also checks that a DAC or ADC B clock loss holds only that domain in reset, that the domain leaves reset again when its clock returns (166 dp cycles after the return of the ADC B clock, with the testbench's shortened settle time of 64 cycles), and that a host reset or the loss of the reference (which unlocks the datapath PLL) holds every domain.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Result (Icarus 13, ``python3 tb/clock_reset/run.py``, 2026-12-20)
   * - sequence with edge-clock stop
     - no displaced word
     - 0 displaced words in 199 words at start-up, after the DAC clock return, over the ADC B clock return, after host reset and after the reference return
   * - sequence without edge-clock stop
     - displaced words seen
     - 640 displaced lane words at start-up and after the DAC clock return, 320 after host reset, 1,379 after the reference return

The ADC lanes are not part of this testbench. The IDDRX2F model of the receive front end moves each word to the parallel register on the edge where its SCLK falls, so it does not show the lane-start fault, and the fault and its fix are shown on the ODDRX2F lanes only. The four-state run of the whole top level is not part of this testbench.
