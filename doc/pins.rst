Pins and banks
==============

The image is placed in the LFE5U-85F in the CABGA554 package. Each interface has a bank of its own, set by the side of the board it faces: the receive converters on the left at 2.5 V, the DAC and the reference oscillator on the right at 2.5 V, the host on top at 3.3 V, the coded-bit bus on the bottom at 1.8 V, and the soft-symbol bus on top at 1.8 V although the board has the companion device on the bottom. The pin table ``flow/pin_table.csv`` and the bank table ``flow/bank_table.csv`` are the source of the plan, and ``flow/pinplan.py`` checks them against the Trellis database and writes ``constraints/xpic_modem.lpf``. The LPF is never edited by hand.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Use
     - I/O used
     - I/O in bank
   * - 0
     - top, left half
     - 3.3 V
     - host SPI port, interrupt, host reset
     - 6
     - 32
   * - 1
     - top, right half
     - 1.8 V
     - soft-symbol bus
     - 36
     - 40
   * - 2
     - right, upper
     - 2.5 V
     - reference oscillator
     - 1
     - 32
   * - 3
     - right, lower
     - 2.5 V
     - DAC lanes, frame and data clock, DAC clock input
     - 21
     - 48
   * - 4
     - bottom
     - 1.8 V
     - coded-bit bus
     - 12
     - 14
   * - 6
     - left, lower
     - 2.5 V
     - ADC B
     - 12
     - 48
   * - 7
     - left, upper
     - 2.5 V
     - ADC A
     - 12
     - 32
   * - 8
     - bottom
     - set by the flash
     - configuration flash only
     - 0
     - 13

The design uses 100 of the 259 package I/O: 78 ports, of which 22 are LVDS pairs that take two pins each (12 inputs, 10 outputs). The DAC clock input takes W25 alone, and its complement W24 is left unused.

Ports
-----

A pair is given as true pin and complement. Buses are listed from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - I/O standard
     - Bank
     - Pins
   * - ref_clk
     - in
     - LVCMOS25
     - 2
     - C25
   * - adc_a_clk
     - in
     - LVDS
     - 7
     - C2/C1
   * - adc_a_frame
     - in
     - LVDS
     - 7
     - C4/C3
   * - adc_a_lane[3:0]
     - in
     - LVDS
     - 7
     - D4/D3, B1/B3, D2/E1, E3/D1
   * - adc_b_clk
     - in
     - LVDS
     - 6
     - W2/W3
   * - adc_b_frame
     - in
     - LVDS
     - 6
     - V3/W1
   * - adc_b_lane[3:0]
     - in
     - LVDS
     - 6
     - V1/U2, U1/T1, P2/P1, T2/R1
   * - dac_clk
     - in
     - LVCMOS25
     - 3
     - W25
   * - dac_lane[7:0]
     - out
     - LVDS
     - 3
     - V24/W26, V26/U25, P25/P26, T24/U24, R23/T22, P23/P22, N26/N25, L25/M26
   * - dac_frame
     - out
     - LVDS
     - 3
     - W23/V21
   * - dac_dclk
     - out
     - LVDS
     - 3
     - V23/U22
   * - spi_sclk
     - in
     - LVCMOS33
     - 0
     - A12
   * - spi_cs_n
     - in
     - LVCMOS33
     - 0
     - A10
   * - spi_mosi
     - in
     - LVCMOS33
     - 0
     - A11
   * - spi_miso
     - out
     - LVCMOS33
     - 0
     - C10
   * - host_irq
     - out
     - LVCMOS33
     - 0
     - B10
   * - host_reset_n
     - in
     - LVCMOS33
     - 0
     - E10
   * - ss_clk
     - out
     - LVCMOS18
     - 1
     - E13
   * - ss_valid
     - out
     - LVCMOS18
     - 1
     - E14
   * - ss_first
     - out
     - LVCMOS18
     - 1
     - D13
   * - ss_ready
     - in
     - LVCMOS18
     - 1
     - D14
   * - ss_data[31:0]
     - out
     - LVCMOS18
     - 1
     - C13, C14, B13, B14, A14, A15, D16, E16, B16, C16, A16, A17, B17, C17, D17, E17, C18, D18, E19, D19, C19, B19, A18, A19, A21, A22, B21, C21, D21, E21, C22, D22
   * - cb_clk
     - out
     - LVCMOS18
     - 4
     - AA22
   * - cb_ready
     - out
     - LVCMOS18
     - 4
     - AA23
   * - cb_valid
     - in
     - LVCMOS18
     - 4
     - AB24
   * - cb_first
     - in
     - LVCMOS18
     - 4
     - AA24
   * - cb_data[7:0]
     - in
     - LVCMOS18
     - 4
     - AB25, AA25, AE25, AD25, AF25, AE26, AD26, AC26

The LVDS inputs use the on-die 100 ohm termination (``DIFFRESISTOR=100``). Every input clock has a ``FREQUENCY`` entry in the LPF: ref_clk at 25 MHz, adc_a_clk, adc_b_clk and dac_clk at 112 MHz and spi_sclk at 20 MHz. spi_sclk is on the primary clock pin PCLKT0_0 of bank 0.

Rules
-----

``flow/pinplan.py`` fails on any of these violations and then writes no LPF. ``make pins`` runs it with ``--check``, which also fails when the committed LPF differs from what the tables give.

* Every site is a bonded I/O of CABGA554 and lies in the bank that the pin table states, and that bank lies on the edge that the bank table states.
* No port uses bank 8, which is kept for the configuration flash.
* Every I/O standard matches the VCCIO of its bank (LVCMOS33 at 3.3 V, LVCMOS25 and LVDS at 2.5 V, LVCMOS18 at 1.8 V).
* A pair is given by its true pin (PIO A or C) on a left or right bank, and its complement (PIO B or D) is bonded and used by no other port.
* An LVDS output is on an A/B pair, because the true LVDS driver is connected only to that pair (ECP5 and ECP5-5G sysI/O Usage Guide, sysI/O Buffer Overview).
* A port that feeds a PLL is on that PLL's dedicated input ``<PLL>_GPLL0T_IN`` as the Trellis database names it, and no PLL is fed twice.
* Every bit of every port of ``xpic_modem_top`` has exactly one row, with the direction of the RTL, and every row is a port.

The rules were seen to fail on a copy of the pin table with three planted errors: adc_a_clk moved to C4, dac_lane[4] moved to the C pin R21 and spi_miso moved to C13 in bank 1. The script reported all three, together with the clashes they caused, and stopped with ``pinplan: FAIL, 7 violations``.

PLL inputs and edge clocks
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Database function
     - PLL site
     - Edge clock
     - Divider
   * - ADC A data clock
     - C2 (bank 7)
     - ULC_GPLL0T_IN
     - EHXPLL_UL
     - bank 7 ECLK0
     - CLKDIV0 left
   * - ADC B data clock
     - W2 (bank 6)
     - LLC_GPLL0T_IN
     - EHXPLL_LL
     - bank 6 ECLK1, through the left bridge
     - CLKDIV1 left
   * - DAC clock
     - W25 (bank 3)
     - LRC_GPLL0T_IN
     - EHXPLL_LR
     - bank 3 ECLK0
     - CLKDIV0 right
   * - Reference oscillator
     - C25 (bank 2)
     - URC_GPLL0T_IN
     - EHXPLL_UR
     - none
     - none

``flow/clock_sites.py`` reads the routed design of ``make full`` and ``make pincheck`` and fails unless each PLL, ECLKSYNCB and CLKDIVF is at the site in the table and each PLL input runs from its pad through the dedicated path (``JREFCLK``, ``PLLREFCS``, ``CLKI_PLL``) with no general routing. It passed on runs 2 to 5 of ``runs/full/README.md``.

Note that the left CLKDIVF cells are tied to an edge-clock index: CLKDIV0 takes edge clock 0 of bank 6 or bank 7, and CLKDIV1 takes edge clock 1 (Trellis database, tile ECLK_L). The two ADCs therefore need different indices. nextpnr 0.11 gives the first edge clock of every bank index 0, so its first placement put both ADCs on index 0 and stopped with ``failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI``. ADC B is routed through the left ECLKBRIDGECS, which nextpnr puts on index 1, and the bridge adds delay between the PLL and the ADC B lanes that no phase setting compensates (budgets chapter, ADC lanes).

Companion buses and the bottom edge
-----------------------------------

The requirements put both 1.8 V buses of the companion device on the bottom edge, and the image does not meet this. The soft-symbol bus is placed in bank 1 on the top edge, and only the coded-bit bus is on the bottom.

The bottom edge of CABGA554 has bank 4 with 14 I/O and bank 8 with 13 I/O, and bank 8 carries the configuration flash that holds the shipping image and the upgrade. The two buses need 48 pins (36 for the soft-symbol bus and 12 for the coded-bit bus), so at most 14 of them fit on the bottom. The coded-bit bus takes bank 4 (12 of 14 I/O) and the soft-symbol bus takes bank 1 (36 of 40 I/O). Bank 1 is the only free bank with room for 36 pins once both ADCs keep the left side at 2.5 V and the host keeps bank 0 at 3.3 V. The bus widths, rates and levels are those of the companion device, so they are kept. The board must route the soft-symbol bus from the top edge, or the companion device must take its soft symbols on fewer pins. The upgrade image keeps the pins of the shipping image, so this has to be settled before the shipping image is frozen.
