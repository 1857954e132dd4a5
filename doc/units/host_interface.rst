host_interface
==============

host_interface is the host's SPI slave and the register file of the image. A small shift register runs on the host's SCLK and turns each frame into a request: a read/write flag, a 15-bit word address and, for a write, 32 data bits. The request crosses into the ``dp`` domain by a toggle. The ``dp`` side executes it against the registers, the event counters, the constellation snapshot or the spectrum monitor's port, and for a read leaves the result in a response register that the SPI side shifts out after a fixed turnaround. Registers that control logic in a 112 MHz domain are sent there by ``qs_reg_cdc``. The register map is given in the registers chapter.

SPI frame
---------

The port works in SPI mode 0. MOSI is sampled on the rising SCLK edge, MISO changes after the falling edge, and every field is sent most significant bit first. Rising edges are numbered from 1 after chip select falls.

=================  ====================  ================================================
Rising edges       Write frame           Read frame
=================  ====================  ================================================
1                  0                     1
2 to 16            address[14:0]         address[14:0]
17 to 48           data[31:0] on MOSI    turnaround (edges 17 to 24) and data bits
                                         31 to 8 on MISO (edges 25 to 48)
49 to 56           ignored               data bits 7 to 0 on MISO
=================  ====================  ================================================

A write frame is 48 SCLK cycles and a read frame 56. A write is requested at rising edge 48 and a read at rising edge 16. A frame that ends before that edge makes no request. Edges after 56 are ignored, MOSI is ignored after the request edge, and while chip select is low MISO is low everywhere outside the 32 read data bits. The read data of edge 25 (bit 31) is driven after the falling edge that follows rising edge 24.

While chip select is high the MISO pin is released to high impedance, so other devices can share the line. The unit's own ``spi_miso`` output is driven at all times, and ``xpic_modem_top`` makes the release with a tristate output enabled by ``spi_cs_n``. yosys leaves it as a tristate buffer on the port, and nextpnr places it in the I/O cell, where the packed netlist of ``make pack`` drives the T input of the TRELLIS_IO through two LUTs from the chip-select pin. MISO is therefore driven from the falling edge of chip select, ahead of the first rising SCLK edge, and released when it rises. The line floats while no device drives it. The four-state run of tb/top samples MISO on every reference clock and requires high impedance in each sample with chip select high and 0 or 1 in each sample with it low (``spi_miso_released``).

==========  ======================================================  ===========
Symbol      Parameter                                               Value
==========  ======================================================  ===========
f_SCLK      SCLK frequency                                          20 MHz max
t_CSS       chip select low to the first rising SCLK edge            25 ns min
t_CSH       last rising SCLK edge to chip select high                10 ns min
t_CSW       chip select high between frames                         25 ns min
T           read turnaround, rising edges without data              8 cycles
==========  ======================================================  ===========

f_SCLK, t_CSS, t_CSH and t_CSW are assumed host figures. The image needs the chip-select path from the pin to the release of every frame flop to be shorter than t_CSS less the MOSI setup time, which is an entry in the SPI timing budget.

Read turnaround
---------------

The turnaround must cover the crossing to the ``dp`` domain and back. At rising edge 16 the SPI side flips the request toggle. The toggle passes a two-flop synchronizer, so it is taken (the accept cycle) at most four ``dp`` cycles after the flip, one for the phase of the clocks, one for a metastable first stage and two for the synchronizer and the compare. The slowest read (a counter whose scanner slot is blocked twice) updates the response register eight cycles after the accept cycle. The response is therefore stable at most 12 cycles, or 171 ns at 70 MHz, after the flip.

The SPI side loads the response into its output register at the falling edge after rising edge 16 + T, which is (T + 0.5) SCLK periods after the flip. At 20 MHz that is 425 ns for T = 8. Four cycles would already give 225 ns, so T = 8 leaves more than twice the crossing latency as margin for routing, clock-to-output and a host that runs SCLK slower than it states. The response register changes only when the next read is served, which is at least 16 SCLK cycles later, so the 32 bits are stable while they are loaded.

Request crossing
----------------

The SPI side has two kinds of state.

* The bit counter, the frame's read flag, the input shift register, the address of a write and the output shift register are held in reset by chip select high, directly and with no synchronizer. SCLK runs only during a frame, so a reset released through SCLK flops would lose the first bits. The falling edge of chip select releases them t_CSS ahead of the first rising edge.
* The request toggle and the held read flag, address and write data are reset only by ``spi_rst_n``. They change together, at the request edge, and hold until the next request. At 20 MHz the last SCLK edge of a write flips the toggle and chip select may rise half a cycle later, before the ``dp`` side has sampled address and data, so chip select must not clear them.

The ``dp`` side compares the synchronized toggle with the last value it took. A difference is a new request, and only a change of the toggle is a request, so a toggle that returns to an earlier value after two requests is two requests and never a third. The address, read flag and data are sampled in the accept cycle without a synchronizer. They were written at the same edge as the toggle, so they are stable by the time the toggle has passed the synchronizer, provided that the routed skew between them and the toggle is below one ``dp`` period. That bound is part of the crossings chapter.

After a ``dp`` reset the ``dp`` side is not armed. It copies the synchronized toggle every cycle while the first round of the counter scanner clears the counter RAM, and is armed from the 33rd rising edge after the release. A request whose toggle flips before the 31st edge after the release is dropped, one that flips after the 33rd is taken, and one in between may be either. A dropped write has no effect and a dropped read returns zero, the reset value of the response register. A request is never taken late.

Request latency
---------------

Cycles are ``dp`` cycles counted from the accept cycle (cycle 0).

==========================  ===========================================================
Request                     Effect
==========================  ===========================================================
write to a register         register updated at the end of cycle 1
write to a quasi-static     ``dp`` copy updated at the end of cycle 1, sent to the
register                    112 MHz domain from cycle 2, taken there about 5 cycles of
                            that domain's clock later
read of a register          response register updated at the end of cycle 2
read of a counter           response register updated at the end of cycle 6, 7 or 8
read of SNAPSHOT_DATA       response register updated at the end of cycle 2, or 3 when
                            the capture writes the same address in cycle 1
monitor register or data    mon_request high in cycle 1, mon_rdata sampled in cycle 5,
                            response register updated at the end of cycle 5
==========================  ===========================================================

A read register returns its value at the end of cycle 1, except where the registers chapter gives another rule (counters and snapshot).

Counters
--------

Each of the 32 counters keeps a 6-bit pre-count in flops and its 32-bit total in one EBR. A scanner visits the counters in turn, one a cycle, and adds the pre-count and the event of the visit cycle to the total in a three-stage read, add and write pipeline. A counter is visited at least every 35 cycles, so the pre-count cannot overflow. The first round after a reset writes the pre-counts into the RAM instead of adding them, which clears the totals.

A host read of counter n requests an extra visit of n ahead of the round robin. The visit is issued in cycle 2 unless n was issued in one of the two previous cycles, in which case it waits, at most until cycle 4, for the earlier sum to be written back. The value returned contains every event up to the cycle after the issue. An event in cycles 0 to 3 is therefore always in the read, an event in cycles 4 and 5 may or may not be, and every event is counted exactly once over successive reads.

Constellation snapshot
----------------------

The snapshot buffer is a 1,024 × 32 RAM in two EBR. The capture writes one word per data bin of the chosen stream, with a one-cycle register stage before the RAM. A host read that would read the address written in the same cycle is held one cycle so that it returns the new word. Start, abandon, done and sequence follow the registers chapter.

A capture writes upward from address 0, so the addresses written since the ``dp`` reset are those below an 11-bit count, which rises by one when a write reaches the address equal to it. A read at or above the count returns zero through the synchronous reset of the EBR's output register, which costs no logic in the read path. The buffer is not cleared. The unit testbench reads ten words of an earlier capture after a ``dp`` reset and expects zero, then makes a three-word capture and expects its words and zero beyond them (``snapshot_zero_until_written``).

Quasi-static crossing
---------------------

``qs_reg_cdc`` (rtl/common) carries one register from the ``dp`` domain to a 112 MHz domain. The ``dp`` side holds the value being sent and a send toggle. The destination synchronizes the toggle in two flops, copies the value when the toggle differs from its acknowledge toggle, and sets its acknowledge toggle equal to it, which the ``dp`` side synchronizes back. A new value is sent only when the previous one has been acknowledged, so the sent value is stable for as long as the destination may sample it, and a write made meanwhile is sent when the acknowledge returns.

A reset of the destination domain sets its reload request, which stays up until the destination has taken a value after the reset. While the ``dp`` side sees the request and no send is in flight, it sends the current register value again. This covers a reset at any point of the handshake and after any number of earlier writes. A ``dp`` reset restarts the ``dp`` side with the reset value and sends it once, so both ends return to the reset value. The destination may see the same value more than once (``dst_update`` pulses) after a reset.

=============  =====  ======  ==========================================================
Port           Dir    Domain  Function
=============  =====  ======  ==========================================================
src_clk        in     source  source clock
src_rst_n      in     source  source reset, asserted asynchronously
src_load       in     source  src_data holds a new value this cycle
src_data       in     source  value to send, WIDTH bits
src_current    out    source  the destination holds the last value, nothing in flight
dst_clk        in     dest.   destination clock
dst_rst_n      in     dest.   destination reset, asserted asynchronously
dst_data       out    dest.   value in force, RESET_VALUE in reset
dst_update     out    dest.   one-cycle pulse when dst_data is taken
=============  =====  ======  ==========================================================

The send value and toggle cross together, and their routed skew must stay below one destination period.

Reset behaviour
---------------

==============================  ================================================================
Reset                           Effect
==============================  ================================================================
chip select high                bit counter, frame flags and shift registers of the SPI side
                                held in reset, the held request is kept
``spi_rst_n`` low               request toggle, held address and data cleared; must be released
                                while chip select is high
``dp_rst_n`` low                every register to its reset value, response register to zero,
                                host_irq low, pre-counts cleared, snapshot idle; requests are
                                dropped until the 33rd edge after the release
ADC or DAC domain reset         the domain's copy of its control register returns to the reset
                                value; the ``dp`` copy is kept and sent again when the domain
                                leaves reset; STATUS shows the domain's current bit low until then
==============================  ================================================================

Status edges (interrupts and counters 26 to 29) are taken from the cycle the ``dp`` side is armed, so the inputs' first values after a reset are not events.

Ports
-----

======================  =====  ======  ==================================================================
Port                    Dir    Domain  Function
======================  =====  ======  ==================================================================
spi_sclk                in     spi     host SCLK
spi_cs_n                in     spi     chip select, active low, resets the frame state while high
spi_mosi                in     spi     data from the host
spi_miso                out    spi     data to the host, driven at all times, released at the pin
spi_rst_n               in     async   resets the held request, connect to the image reset
dp_clk                  in     dp      datapath clock
dp_rst_n                in     dp      datapath reset, asserted asynchronously, released synchronously
pll_lock[3:0]           in     dp      PLL locks, bit 0 datapath, 1 ADC A, 2 ADC B, 3 DAC, synchronized
adc_active[1:0]         in     dp      raw ADC clock running, bit 0 A, synchronized
sync_lock[1:0]          in     dp      symbol_sync locked, bit 0 A
mode_2x2                in     dp      channel_estimator in 2×2 mode
freq_offset_a, _b       in     dp      nco_step of each polarization, s24
tx_freq_difference      in     dp      measured transmit frequency difference, s24
tx_freq_shift_a, _b     in     dp      transmit shift in force, s24, zero until built
tx_order_a, _b          in     dp      transmit order in force, u4, zero until built
tx_blank_a, _b          in     dp      transmit blanking in force
order_schedule[16:0]    in     dp      service channel schedule, layout of ORDER_SCHEDULE
blank_next[1:0]         in     dp      blanking from the next pilot-cycle boundary, bit 0 A
count_event[31:0]       in     dp      counter events, one cycle per event, bits 26 to 31 unused
monitor_irq             in     dp      spectrum monitor interrupt, upgrade image only
eq_valid, eq_first      in     dp      equalized stream of the data formats chapter
eq_stream               in     dp      as above
eq_i, eq_q              in     dp      as above, s16.12
eq_order                in     dp      as above
order_request_a, _b     out    dp      ORDER_REQUEST fields
tx_enable               out    dp      TX_CONTROL bit 0
host_irq                out    dp      interrupt, active high, registered
mon_request             out    dp      one-cycle request to the spectrum monitor
mon_write               out    dp      the request is a write
mon_address[14:0]       out    dp      word address, valid with mon_request
mon_wdata[31:0]         out    dp      write data, valid with mon_request
mon_rdata[31:0]         in     dp      read data, sampled MONITOR_LATENCY cycles after mon_request
adc_a_clk, adc_a_rst_n  in     adc_a   ADC A domain clock and reset
rx_spectral_invert_a    out    adc_a   RX_CONTROL_A bit 0
adc_b_clk, adc_b_rst_n  in     adc_b   ADC B domain clock and reset
rx_spectral_invert_b    out    adc_b   RX_CONTROL_B bit 0
dac_clk, dac_rst_n      in     dac     DAC domain clock and reset
dac_output_enable       out    dac     DAC_CONTROL bit 0
dac_spectral_invert     out    dac     DAC_CONTROL bit 1
======================  =====  ======  ==================================================================

================  ============  ===========================================================
Parameter         Default       Meaning
================  ============  ===========================================================
IMAGE             0x01          value of the IMAGE register, 0x02 enables the monitor port
VERSION           0x00000100    value of the VERSION register
TURNAROUND        8             read turnaround T in SCLK cycles
MONITOR_LATENCY   4             cycles from mon_request to the mon_rdata sample, at least 2
================  ============  ===========================================================

In the shipping image (IMAGE = 0x01) mon_request is never asserted and the monitor addresses read zero.

Resources
---------

The budget is 1,200 LUTs, 8 EBR and no multipliers. Out of context the unit places in 1,126 LUTs (TRELLIS_COMB, carry cells included), 856 flip-flops, 3 EBR and no multiplier, and the datapath side reaches 114.9 MHz on seed 1 and 116.9 MHz on seed 2 (runs/ooc-host/README.md). Most of the LUTs are in the counters, in the 32 pre-count incrementers and the multiplexer that selects the visited pre-count. The pre-counts increment through gates written out in the RTL, because yosys would otherwise build each as a 6-bit carry chain, and 32 short chains placed in 126 more LUTs.

The counter and snapshot read registers are zero outside the cycle in which their data is valid, and the register word of a counter, snapshot or monitor address is zero, so the response register takes the OR of its sources.
