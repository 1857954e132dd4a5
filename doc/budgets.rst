Budgets
=======

Resources
---------

The resource budget of every unit is the specification's estimate per copy, in LUTs, 18-kbit block RAMs (EBR) and MULT18X18D multipliers. The estimates are targets. They are neither padded nor cut to match an implementation, and a unit that exceeds its figure states the excess and its reason in its own chapter.

===========================  =======  ===========  ===========  ===========  ========  ======  ======
Unit                         Copies   LUTs each    EBR each     MULT each    LUTs      EBR     MULT
===========================  =======  ===========  ===========  ===========  ========  ======  ======
rx_front_end                 2        1,800        2            6            3,600     4       12
symbol_sync                  2        4,200        10           12           8,400     20      24
channel_estimator            1        4,500        16           8            4,500     16      8
decision_pass                3        6,000        12           10           18,000    36      30
soft_demapper, payload_bus   2        1,400        3            2            2,800     6       4
transmit_chain               2        4,000        10           12           8,000     20      24
host_interface               1        1,200        8            0            1,200     8       0
Shipping image                                                               46,500    110     102
spectrum_monitor             1        6,500        19           14           6,500     19      14
Upgrade image                                                                53,000    129     116
===========================  =======  ===========  ===========  ===========  ========  ======  ======

The LFE5U-85F has 83,640 LUTs, 208 EBR and 156 MULT18X18D.

=================================  ===========  ===========  ===========
Image                              LUTs         EBR          MULT18X18D
=================================  ===========  ===========  ===========
Shipping                           55.6 %       52.9 %       65.4 %
Upgrade                            63.4 %       62.0 %       74.4 %
Upgrade, expected multipliers      63.4 %       62.0 %       84.6 %
=================================  ===========  ===========  ===========

Two functions were expected to need more multipliers than their estimates. The four-oscillator correction of passes 2 and 3 was expected to take about 14 multipliers per pass instead of 10, and the fine frequency shift of the transmit chain, a complex rotator after the IFFT, about 16 per chain instead of 12. Together that is 4 + 4 + 4 + 4 = 16 more, for 118 multipliers (75.6 %) in the shipping image and 132 (84.6 %) with the monitor, the row marked expected above. The decision-pass chapter has since settled on 8, 6 and 5 multipliers for passes 1, 2 and 3, because the separation is done once in pass 1 and the interference products have a decision or a sign as one operand and are made in LUTs. With those estimates and the transmit excess still expected, the totals are 102 − 30 + 19 + 8 = 99 (63.5 %) and 113 (72.4 %) with the monitor.

Every unit was placed out of context on 20 to 22 December 2026. Its figures are compared below with the budget of the copies they replace. LUT is nextpnr's TRELLIS_COMB count, carry cells included.

==============================  ===================  =====================  =================================================
Unit                            Budget               Placed                 Run record
==============================  ===================  =====================  =================================================
rx_front_end, one copy          1,800, 2, 6          2,284, 1, 4            runs/ooc-rx_front_end/README.md, run 5
symbol_sync, one copy           4,200, 10, 12        5,460, 10, 12          runs/ooc-symbol_sync/README.md, run 21
channel_estimator               4,500, 16, 8         21,018, 20, 12         runs/ooc-channel_estimator/README.md, run 16
decision_pass 1                 6,000, 12, 10        3,973, 6, 10           runs/ooc-decision_pass/README.md, run 56
decision_pass 2, three-tap      6,000, 12, 10        4,839, 6, 18           runs/ooc-decision_pass/README.md, run 57
decision_pass 3, three-tap      6,000, 12, 10        4,887, 5, 18           runs/ooc-decision_pass/README.md, run 59
soft_demapper and payload_bus   2,800, 6, 4          2,164, 4, 3            runs/ooc-host/README.md
host_interface                  1,200, 8, 0          1,129, 3, 0            runs/ooc-host/README.md, run 4
transmit_chain, both copies     8,000, 20, 24        8,704, 21, 20          runs/ooc-transmit_chain/README.md, pairs sent
tx_service                      with transmit_chain  677, 0, 0              doc/link.rst
spectrum_monitor                6,500, 19, 14        3,509, 13, 7           runs/ooc-spectrum_monitor/README.md, output registers
==============================  ===================  =====================  =================================================

The shipping units add up to 62,879 LUTs, 87 EBR and 113 multipliers, against 46,500 LUTs, 110 EBR and 102 multipliers in the budget, and the upgrade image to 66,388 LUTs, 100 EBR and 120 multipliers against 53,000, 129 and 116. The estimator is the largest excess, 16,518 LUTs, most of it in its weight engine, update and llr parts and in the stores and sequencing that the assembly adds (its chapter gives the breakdown, and design review row 30 the review of the plan to share its arithmetic). rx_front_end is 484 LUTs over its estimate per copy, because both decimators are built from adders with one adder per signed digit of the coefficients, and symbol_sync is 1,260 LUTs over, most of it in the single-path delay feedback transform, which is idle for most of each symbol. The decision passes are within their LUT and EBR budgets, but passes 2 and 3 take 18 multipliers each, because every correction term has its own MULT18X18D. One soft_demapper serves both streams, because the equalized bus carries at most one bin per cycle, so the pair is compared with the budget of two copies. The transmit chains are 704 LUTs and one EBR over, with tx_service 677 LUTs more, mostly in the IFFT (about 1,970 LUTs per polarization against 1,400 estimated) and in the prefix control. The monitor is well within its budget. The device has 83,640 LUTs, so the shipping image needs 75 % of them and the upgrade 79 %.

Multipliers sit in three tile rows (10, 34 and 58) and EBR in four (22, 46, 70 and 82). The lower third of the die has no multipliers, so multiplier-heavy units cannot be placed next to bank 6 without long routes.

Rates
-----

All rates follow from the 28 Msps complex sample rate and the 576-sample symbol.

==================================  ==================  ===============================================
Quantity                            Value               Derivation
==================================  ==================  ===============================================
Symbol period                       20.571 µs           576 / 28 MHz
Datapath cycles per symbol          1,440               70 MHz × 20.571 µs
Shortest symbol in datapath cycles  1,439.78            1,440 × (1 − 50 ppm) / (1 + 100 ppm)
Pilot cycle                         42 symbols, 864 µs  420 data-capable bins / 10 scattered pilots
Soft symbols                        38.89 M/s           2 × 400 / 20.571 µs
Soft-symbol bus occupancy           55.6 %              800 words / 1,440 cycles
Coded bits at 1024-QAM              388.9 Mb/s          2 × 400 × 10 bits / 20.571 µs
Coded bytes per polarization        50 × order          400 bins × order bits / 8
Coded-bit bus occupancy             69.4 %              1,000 bytes / 1,440 cycles
ADC lane rate                       448 Mb/s            112 Msps × 16 bits / 4 lanes
==================================  ==================  ===============================================

The received symbol rate is set by the far-end DAC clock and the transmitted one by the local DAC clock. Both are seen from the datapath clock with the sum of the two ppm limits, so a symbol can last as little as 1,439.78 datapath cycles. Every unit that works on whole symbols must therefore finish a symbol in 1,439 cycles and accept the next symbol 1,439 or 1,440 cycles after the previous one. A symbol one cycle short arrives about every fifth symbol at the worst offsets (1 / 0.216).

Clock tolerances
----------------

================================  ===========  ========
Clock                             Tolerance    Status
================================  ===========  ========
ADC A and ADC B data clocks       ±100 ppm     assumed
DAC clock                         ±100 ppm     assumed
Reference oscillator, 25 MHz      ±50 ppm      assumed
Far-end DAC clock                 ±100 ppm     assumed
Converter references, both ends   ±5 ppm       assumed
================================  ===========  ========

The datapath clock inherits the reference tolerance through its PLL. These limits set the FIFO depths and cycle budgets below, and a tighter clock only adds margin to them. They do not hold the receive MER, though. The per-bin rotation removes the phase ramp of a sampling offset but not the interference it causes, which reaches −28 dB at the band edge for 100 ppm between an ADC and the far-end DAC. The model loses 0.5 dB of MER at 20 ppm and 5.9 dB at 100 ppm (runs/model-mer/README.md). The converter clocks of both ends are therefore taken from references of ±5 ppm, a figure that a temperature-compensated oscillator meets, so an ADC and the far-end DAC differ by 10 ppm at most. At ±10 ppm the model and the RTL lose no more MER than the spread of the phase-noise draws (runs/model-mer/README.md, runs/rtl-mer/README.md).

FIFO depths
-----------

ADC to datapath
~~~~~~~~~~~~~~~

Each receive chain writes one complex sample every fourth ADC cycle (35.7 ns) and the datapath side reads up to one sample per 14.3 ns cycle. The reader is 2.5 times faster than the writer, so the ppm limits never accumulate in this FIFO. Its level is set by the pointer round trip alone. A write becomes visible to the reader after the Gray register (8.9 ns), at most one period of routing (8.9 ns) and three datapath cycles of synchronizer and read (42.9 ns). The freed entry reaches the writer after one datapath cycle, 8.9 ns of routing and three ADC cycles (26.8 ns). The round trip of 117 ns holds 3.3 sample periods, so the writer never sees more than four entries in use. The minimum depth is 4 and the depth used is given in the rx_front_end chapter.

Datapath to DAC
~~~~~~~~~~~~~~~

The DAC side reads one complex sample per polarization every fourth DAC cycle, and this pull sets the transmit symbol rate. The transmit chain keeps the finished symbol in its output buffer and writes it into the FIFO while the FIFO holds fewer than its threshold. The FIFO then only has to cover the round trip of its pointers, about 117 ns or four samples, as for the receive FIFO. A depth of 16 with a threshold of 12 keeps at least eight samples (286 ns) between the DAC and an empty FIFO. Both polarizations are written in the same datapath cycle and read in the same DAC cycle, so the two FIFOs always hold the same number of samples and the lanes keep the symbol alignment of the shared transmit counter.

The transmit chain must have symbol n + 1 in its output buffer before the last sample of symbol n leaves it. With the shortest symbol of 1,439.78 cycles this gives the same 1,439-cycle rule as for the receive units.

Coded-bit FIFO
~~~~~~~~~~~~~~

Each transmit chain keeps a byte FIFO of 1,024 entries. A symbol is sent with data only when both chains hold the full symbol of bytes at the start of the symbol (50 × order bytes each, 500 at 1024-QAM). Two symbols per chain (1,000 bytes) let the companion device deliver symbol n + 1 while symbol n is mapped, so the bus can keep its average occupancy of 69.4 % without filler symbols. The remaining 24 entries cover the ready latency of the bus. The ready rule is given in the interface chapter.

Soft-symbol FIFO
~~~~~~~~~~~~~~~~

The payload bus FIFO absorbs the 800-word burst pattern of each symbol against ss_ready held low. Its depth and the longest ready-low time that the companion device may hold are derived in the payload_bus chapter.

Timing budgets of the external interfaces
-----------------------------------------

Each budget compares the time the interface offers with the delays that consume it. Every figure not derived here is marked assumed. Delays inside the FPGA are checked on the routed design by the full-device run, and the assumed figures of the converters and the companion device must be replaced by their data sheets before the board is released.

ADC lanes
~~~~~~~~~

Each ADC sends four lanes and a frame lane at 448 Mb/s with a 112 MHz data clock. The data clock drives the ADC's own PLL on its dedicated input, and the PLL makes the 224 MHz edge clock for the IDDRX2F cells. The PLL feeds back from CLKOP, so the insertion delay of ECLKSYNCB and the edge-clock tree is not compensated, and ADC B's edge clock also passes the left ECLKBRIDGECS. Every converter PLL has the same fixed output phase (CLKOP_CPHASE 1, CLKOP_FPHASE 0 in ``converter_clock``), and the lanes have no input delay and no training. The sampling point within the bit is therefore neither derived nor set per converter, and at most one of the two ADCs could sit at the bit centre with a common phase. Where either ADC samples within its bit is not known.

The table gives the offset from the bit centre that the sampling point may have before the budget fails. The bit time is 2.232 ns, and half a bit (1.116 ns) lies on each side of the centre.

==============================================  ===========  ===========  ========
Item                                            Setup side   Hold side    Status
==============================================  ===========  ===========  ========
Half bit time                                   1.116 ns     1.116 ns
IDDRX2F setup and hold (GDDRX2 centred)         0.320 ns     0.320 ns     assumed
ADC output skew, lane to data clock             0.150 ns     0.150 ns     assumed
Board skew within one converter                 0.050 ns     0.050 ns     assumed
PLL phase error and jitter                      0.100 ns     0.100 ns     assumed
Edge-clock skew across the bank                 0.050 ns     0.050 ns     assumed
Edge-clock duty-cycle error                     0.050 ns     0.050 ns     assumed
Offset of the sampling point allowed            0.396 ns     0.396 ns
==============================================  ===========  ===========  ========

The budget holds only while the sampling point lies within 0.396 ns of the bit centre (1.116 − 0.720 ns), which is 18 % of the bit on each side. With the point unknown no margin is established for either ADC. Setting the phase of each converter from its routed insertion delay, in steps of an eighth of the 672 MHz VCO period (0.186 ns), would reach the centre within 0.093 ns and leave 0.303 ns on each side. The upgrade image must keep the clocks of the shipping image, so this phase has to be settled before the shipping image is frozen.

The IDDRX2F figures are the centred receive example of the ECP5 and ECP5-5G High-Speed I/O Interface technical note (section Timing Analysis for High-Speed GDDR Interfaces), given there for 400 MHz and assumed to hold at 224 MHz on grade 7. Lanes of one converter must also start on the same edge-clock cycle, which is the job of the DDR start sequence in the clocks chapter.

DAC lanes
~~~~~~~~~

The DAC lanes, frame and data clock leave through ODDRX2F cells on one edge clock, so the data clock leaves aligned with the lanes. The DAC is assumed to place its sampling point with a programmable delay of the received data clock.

==============================================  ===========  ===========  ========
Item                                            Setup side   Hold side    Status
==============================================  ===========  ===========  ========
Half bit time                                   1.116 ns     1.116 ns
ODDRX2F output skew to the data clock           0.160 ns     0.160 ns     assumed
Board skew within the converter                 0.050 ns     0.050 ns     assumed
DAC setup and hold                              0.250 ns     0.250 ns     assumed
Margin                                          0.656 ns     0.656 ns
==============================================  ===========  ===========  ========

The output skew is the aligned transmit example (tDIA and tDIB) of the same technical note, assumed for grade 7.

Companion buses
~~~~~~~~~~~~~~~

Both companion buses run at 70 MHz with LVCMOS18 levels. Each forwards the datapath clock inverted through an ODDRX1F (D0 = 0, D1 = 1), so the rising edge that the companion device uses leaves half a period after the FPGA's own rising edge. Outputs are launched on the rising edge of the datapath clock and reach the companion device centred on its edge. The companion device launches its outputs on its edge, and the FPGA captures them on the next falling edge of the datapath clock, one period after the falling edge that sent the forwarded edge. The duty cycle therefore does not enter the input budget. The figures below use these delays, all assumed:

================================================  ===============
Delay                                             Range
================================================  ===============
FPGA clock to LVCMOS18 pad, data or clock         2.0 to 4.5 ns
Skew between outputs of one bus                   ±0.5 ns
FPGA input register setup, hold                   1.0 ns, 0.5 ns
Board trace, one way                              0.3 to 1.0 ns
Board skew within one bus                         ±0.1 ns
Companion clock to output                         1.0 to 5.0 ns
Companion setup, hold                             1.5 ns, 0.5 ns
Datapath clock duty cycle                         45 to 55 %
================================================  ===============

Outputs to the companion device (ss_data, ss_valid, ss_first, cb_ready) see half a period of 7.143 ns on each side of the forwarded edge, less the duty-cycle error (0.714 ns), the output skew and the board skew.

=======================  =========================================  ========
Path                     Arithmetic                                 Margin
=======================  =========================================  ========
Output setup             7.143 − 0.714 − 0.5 − 0.1 − 1.5            4.33 ns
Output hold              7.143 − 0.714 − 0.5 − 0.1 − 0.5            5.33 ns
=======================  =========================================  ========

Inputs from the companion device (ss_ready, cb_data, cb_valid, cb_first) travel the whole loop of forwarded clock, companion device and board. Measured from the falling edge that sends the forwarded edge, the inputs arrive between 2.0 + 0.3 + 1.0 + 0.3 = 3.6 ns and 4.5 + 1.0 + 5.0 + 1.0 = 11.5 ns. They are captured at the next falling edge, 14.286 ns later, and the following change arrives 3.6 ns after that edge at the earliest. A rising-edge capture would sit 7.143 ns earlier or later in this window, and misses setup or hold at the worst case.

=======================  =========================================  ========
Path                     Arithmetic                                 Margin
=======================  =========================================  ========
Input setup              14.286 − 11.5 − 1.0                        1.79 ns
Input hold               3.6 − 0.5                                  3.10 ns
=======================  =========================================  ========

The input setup margin is the smallest of the design. A companion device with a clock-to-output above 6.79 ns needs a capture clock from a later phase of the datapath PLL.

Host SPI
~~~~~~~~

The SPI port runs in mode 0 with SCLK up to 20 MHz (assumed), so each half period is 25 ns. MOSI is sampled on the rising SCLK edge and MISO changes on the falling edge. Chip select high holds the bit counter and shift state in reset directly, and its falling edge must release that reset ahead of the first rising SCLK edge. The host is assumed to give at least half a period (25 ns) of chip-select setup.

================================  ==============================================  ========
Path                              Arithmetic                                      Margin
================================  ==============================================  ========
MOSI setup at the FPGA            25 − 10 (host tCO) − 0.5 (board) − 3 (skew)     11.5 ns
MISO setup at the host            25 − 12 (FPGA SCLK pad to MISO pad) − 0.5 − 5   7.5 ns
Chip-select setup                 25 − 15 (cs_n pad to reset release)             10 ns
MISO driven before its first bit  25 + 24 × 50 − 10 (cs_n pad to MISO enable)     1,215 ns
================================  ==============================================  ========

The host clock-to-output of 10 ns, its setup of 5 ns and the board delay of 0.5 ns are assumed. The FPGA figures (3 ns skew between the SCLK and MOSI paths, 12 ns from the SCLK pad to the MISO pad and 15 ns from the cs_n pad through the reset release including recovery) are bounds that the routed design must meet. MISO is released to high impedance within 10 ns of the cs_n pad rising (a bound of the same kind), and the host must allow that before it selects another device on the line. The read turnaround and its derivation from the crossing latency are given in the host_interface chapter.
