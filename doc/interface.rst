Interface
=========

The image is seen from outside through the ports of xpic_modem_top and through the registers that the host reaches over SPI. Every port is placed by constraints/xpic_modem.lpf, which flow/pinplan.py generates from the pin table flow/pin_table.csv and checks against the bank rules. The pin table is the only source of pin, bank and I/O standard, and is reproduced under Pin assignment below.

Ports
-----

========================  =====  ==========  ===============================================================
Port                      Dir    Domain      Function
========================  =====  ==========  ===============================================================
ref_clk                   in     dp          reference oscillator, 25 MHz (assumed), upper-right PLL input
host_reset_n              in     async       resets every domain while low
adc_a_clk                 in     adc_a       ADC A data clock, 112 MHz, upper-left PLL input
adc_a_frame               in     adc_a       ADC A frame lane, 448 Mb/s
adc_a_lane[3:0]           in     adc_a       ADC A data lanes, 448 Mb/s
adc_b_clk                 in     adc_b       ADC B data clock, 112 MHz, lower-left PLL input
adc_b_frame               in     adc_b       ADC B frame lane, 448 Mb/s
adc_b_lane[3:0]           in     adc_b       ADC B data lanes, 448 Mb/s
dac_clk                   in     dac         DAC clock output, 112 MHz, lower-right PLL input
dac_lane[7:0]             out    dac         DAC data lanes, 448 Mb/s
dac_frame                 out    dac         DAC frame lane, 448 Mb/s
dac_dclk                  out    dac         DAC data clock, 224 MHz, edges aligned with the lane bits
spi_sclk                  in     spi         SPI clock, mode 0, up to 20 MHz (assumed)
spi_cs_n                  in     spi         SPI chip select, active low
spi_mosi                  in     spi         SPI data from the host, sampled on the rising SCLK edge
spi_miso                  out    spi         SPI data to the host, changed on the falling SCLK edge, high
                                               impedance while spi_cs_n is high
host_irq                  out    dp          interrupt, active high
ss_clk                    out    dp          forwarded 70 MHz clock of the soft-symbol bus, inverted
ss_data[31:0]             out    dp          soft-symbol word
ss_valid                  out    dp          a word is offered this cycle
ss_first                  out    dp          first word of a stream's symbol
ss_ready                  in     dp          the companion device can take words
cb_clk                    out    dp          forwarded 70 MHz clock of the coded-bit bus, inverted
cb_data[7:0]              in     dp          coded byte, first coded bit in bit 7
cb_valid                  in     dp          a byte is offered this cycle
cb_first                  in     dp          first byte of a symbol's block
cb_ready                  out    dp          the transmit chains can take bytes
========================  =====  ==========  ===============================================================

The ADC lane and word formats are given in the data formats chapter. The DAC lanes use the same format, with dac_lane[3:0] carrying polarization A and dac_lane[7:4] polarization B, lane 4p + l carrying word bits 15 − 4l down to 12 − 4l of polarization p, and dac_frame carrying 1, 1, 0, 0. The lanes carry the zero word, with the frame pattern, from the release of the dac reset until the transmit chain has filled its DAC FIFO, and while DAC_CONTROL output_enable is 0.

Pin assignment
--------------

.. csv-table::
   :file: ../flow/pin_table.csv
   :header-rows: 1

The table gives the true pin of each LVDS pair, and the pins chapter gives its complement. The 22 LVDS pairs (10 of them outputs) and the 56 single-ended ports use 100 of the 259 I/O. LVDS inputs are terminated on the die (DIFFRESISTOR=100). Clock inputs enter on the dedicated input of their PLL, which the clock column names. The bottom-edge capacity and the move of the soft-symbol bus to bank 1 are recorded in the pins chapter.

Interface timing
----------------

=====================  ===============================================================  =======================
Interface              Clocking                                                         Budget
=====================  ===============================================================  =======================
ADC lanes              IDDRX2F on the 224 MHz edge clock of the ADC, one fixed PLL      ADC lanes
                       phase for every converter, sampling point not set
DAC lanes              ODDRX2F on the DAC's 224 MHz edge clock, dac_dclk aligned,       DAC lanes
                       sampling point placed by the DAC
Soft-symbol bus        outputs on the rising dp edge, ss_clk inverted, ss_ready         Companion buses
                       captured on the falling dp edge
Coded-bit bus          cb_ready on the rising dp edge, cb_clk inverted, inputs          Companion buses
                       captured on the falling dp edge
Host SPI               mode 0, chip select resets the bit counter directly              Host SPI
=====================  ===============================================================  =======================

The budgets chapter gives the arithmetic and the assumed figures of each interface under the section named in the last column.

Host SPI frame
--------------

A frame is a read/write bit, a 15-bit word address, a turnaround and 32 data bits, most significant bit first, in SPI mode 0. The bit positions, the eight-cycle read turnaround, the host's chip-select figures and the request latency are given in the host_interface chapter, and the timing budget in the budgets chapter.

Soft-symbol bus
---------------

A word is transferred at every rising edge of ss_clk at which ss_valid is high. ss_ready low tells the payload bus to stop, and the number of words it may still send after ss_ready falls is given in the payload_bus chapter. Each symbol sends 400 words of stream A and then 400 words of stream B, and ss_first marks the first word of each stream's symbol. Bits 31 and 30 of the first four words of each stream's symbol carry the header (stream, erased, order and the two low bits of the symbol count) defined in the data formats chapter. A lost stream still sends its 400 words with zero LLRs and the erased bit set. A filler symbol, marked as such by the far end, sends no words.

Coded-bit bus
-------------

A byte is transferred at every rising edge of cb_clk at which cb_valid is high. The design takes a byte that the companion device launches at rising edge n of cb_clk, and that is captured at edge n + 1, when cb_ready was high at rising edge n − 1. The companion device may offer a byte only under that rule, and every byte it offers is taken. Each transmit chain keeps its own byte FIFO (budgets chapter), and cb_ready is high while the FIFO that the next byte goes to has at least 24 free entries.

Each symbol takes a pair of blocks, one of bytes for polarization A followed by one for polarization B. A block holds 50 × order bytes at the transmit order in force for that polarization and symbol, and no bytes while the far end has asked for the polarization's data bins to be blanked. cb_first is high with the first byte of every pair, which is a B byte while A is blanked. A cb_first on any other byte is counted, the partial pair is dropped and the transmit chains take that byte as the start of a new pair. A byte without cb_first where a pair must start is dropped and counted, and the next byte with cb_first starts the pair. The chain tags each pair with the orders of the symbol it expects to fill, taking a switch of ORDER_SCHEDULE into account, and discards a pair that reaches a symbol of other orders (transmit_chain chapter, Byte input). The orders in force and the next scheduled orders with their pilot cycle can be read by the host (ORDER_IN_FORCE and ORDER_SCHEDULE), which passes them to the companion device.

The companion device sizes its blocks by the blanking in force, tx_blank_a and tx_blank_b of ORDER_IN_FORCE. While next_blank_a or next_blank_b of ORDER_SCHEDULE differs from the same polarization's bit in ORDER_IN_FORCE, a change of blanking comes at the next pilot-cycle boundary, and the companion device offers no pair until ORDER_IN_FORCE shows the new blanking. The pairs still waiting at that boundary were steered at the old blanking and are sent in the next symbols. When B's blanking starts, their A blocks are sent and their B blocks are not, because B's data bins are zero from that boundary, and when it ends, their A blocks are sent with B's data bins at zero. The A blocks that the chain has taken therefore all reach the far end across both changes (the same holds for B across a blanking of A). A B block offered while B is blanked is dropped and counted byte by byte, and the A blocks around it still go to A.

A companion device that offers no pair from the time ORDER_SCHEDULE shows a pending switch until ORDER_IN_FORCE shows the new orders never has a pair discarded at the switch. The pairs already waiting are taken long before the switch lands, because a switch is scheduled two pilot cycles (84 symbols) ahead and the FIFOs hold at most 10 pairs. The chain sends filler symbols for the rest of those 84 symbols (1.73 ms).

Requests that meet
------------------

The registers chapter gives the outcome wherever a host request meets the activity of the hardware on a register or buffer. That covers a counter read against its increment, an interrupt clear against a new event, a snapshot capture against a host read of the snapshot buffer, a monitor buffer swap against a host read, a host write against the reload that follows a domain reset, a host order request against a scheduled order switch and an SPI request during a datapath reset. The cases below concern the ports and the link.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Host order request against the single-polarization cap
     - The order in force on the surviving stream is the lower of the far-end host request and the cap. The cap arrives in the request field of the service frame and takes effect through an announced change with the minimum count. When it is cleared the host request applies again in the same way.
   * - Far-end blanking request against a scheduled order switch of the same transmit polarization
     - Blanking takes effect at the next pilot-cycle boundary. A switch scheduled earlier still changes the order in force at its announced boundary, and that order applies when the blanking ends. The blanked polarization takes no coded bytes meanwhile.
   * - cb_first on a byte that is not the expected start of a pair
     - The byte starts a new pair, the partial pair is discarded and a framing error is counted.
   * - A byte without cb_first where a pair must start
     - The byte is written to no FIFO and starts no pair, and a framing error is counted for every such byte. The next byte with cb_first starts the pair.
   * - ss_ready low against a word already committed to the output register
     - The committed words are sent. The number of words the companion device must still take after ss_ready falls is given in the payload_bus chapter.
   * - Reset of one converter domain against traffic on the ports of the other domains
     - The other ports continue without a lost or repeated transfer. The crossings chapter gives the outcome of each reset alone and of an access in the first cycle after it ends.

.. include:: registers.rst
