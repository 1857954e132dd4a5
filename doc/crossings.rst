Clocks and crossings
====================

Clocks
------

The image has five clock domains. The three converter domains each run on the output of their own CLKDIVF, so that the DDR cells on the divided clock see that clock and its phase. The upgrade adds no clock.

========  ==========================================  ==================================  =======================
Domain    Source                                      Frequency                           Tolerance
========  ==========================================  ==================================  =======================
adc_a     ADC A data clock, upper-left PLL            112 MHz, 224 MHz edge clock         ±100 ppm (assumed)
adc_b     ADC B data clock, lower-left PLL            112 MHz, 224 MHz edge clock         ±100 ppm (assumed)
dac       DAC clock output, lower-right PLL           112 MHz, 224 MHz edge clock         ±100 ppm (assumed)
dp        reference oscillator, upper-right PLL       70 MHz from 25 MHz (assumed)        ±50 ppm (assumed)
spi       host SCLK                                   up to 20 MHz (assumed)              none, gated by the host
========  ==========================================  ==================================  =======================

The PLLs, edge clocks, dividers and reset synchronizers are described in the clocks chapter. The 70 MHz clock is forwarded to the companion device on each of its buses, which is a clock output and not a crossing. The spi domain runs only while the host clocks a frame.

Crossings
---------

Every signal that leaves one domain for another uses one of the mechanisms below. No other path between domains exists, and a path found on the routed design that is not in this table is an error.

.. list-table::
   :header-rows: 1
   :widths: 22 18 42 18

   * - Crossing
     - Direction
     - Mechanism
     - Bound
   * - Receive samples, per polarization
     - adc_a, adc_b to dp
     - asynchronous FIFO of 16 entries with Gray pointers, each sample carrying its valid flag
     - 8.929 ns
   * - Transmit samples, both polarizations
     - dp to dac
     - one asynchronous FIFO of 16 entries of 64 bits in distributed RAM, its Gray pointers each through a two-flop synchronizer, written and read for both polarizations together
     - 8.929 ns
   * - Transmit events
     - dac to dp
     - underflow and the saturation of each polarization as toggles through a two-flop synchronizer, an edge of a toggle giving one pulse in dp
     - 8.929 ns
   * - Clock activity
     - raw converter clock to dp
     - divider on the input pin ahead of the PLL, two-flop synchronizer
     - 8.929 ns
   * - PLL lock
     - PLL to dp
     - two-flop synchronizer
     - none, asynchronous level
   * - Quasi-static registers
     - dp to adc_a, adc_b, dac
     - send value and send toggle held in dp, toggle through a two-flop synchronizer
     - 8.929 ns
   * - Quasi-static acknowledge and reload
     - adc_a, adc_b, dac to dp
     - acknowledge toggle and reload request level, each through a two-flop synchronizer
     - 8.929 ns
   * - SPI request
     - spi to dp
     - request toggle through a two-flop synchronizer, address and write data held until the next request
     - 14.286 ns
   * - SPI read data
     - dp to spi
     - response register held in dp until the next read, loaded on an SCLK edge after the turnaround
     - 14.286 ns
   * - Monitor capture
     - adc_a, adc_b to dp
     - dual-clock EBR written in the ADC domain and read in dp, request toggle into the ADC domain, done toggle back (upgrade image)
     - 8.929 ns for the toggles
   * - PLL reset and DDR start sequence
     - dp to the converter cells
     - PLL RST, ECLKSYNCB STOP, CLKDIVF RST and DDR cell RST driven from registers in steps of 16 dp cycles
     - 228.6 ns for the DDR resets
   * - Domain resets
     - between dp and each converter domain
     - synchronizer on the destination clock, asserted asynchronously, released synchronously
     - 8.929 ns

A bound is the longest routed delay allowed from the launching register to the first register of the receiving domain. It is the period of the faster of the two clocks, so a word that crosses beside a toggle or a pointer has settled before the toggle has passed its synchronizer, and the bits of a Gray pointer never arrive far enough apart for the reader to see two of them change from one write. The bits of one bus must also arrive within one destination period of each other. The DDR resets are bounded instead by the 16 dp cycles for which the edge clock stays stopped after their release.

flow/crossing_report.py applies these bounds to every crossing connection of the routed design found by flow/crossing_nets.py, and to the worst timed path of each clock pair, and fails when one is exceeded. It does not check that a connection has a synchronizer or belongs to a row of this table, so this table is the list that the crossings are reviewed against. In run 5 of runs/full/README.md, with both receive front ends and symbol_sync placed, the longest of the 150 crossing connections of seed 1 was 3.03 ns and the bits of each Gray pointer arrived within 0.51 ns of each other, against bounds of 8.929 ns.

Quasi-static registers
~~~~~~~~~~~~~~~~~~~~~~

A register of a 112 MHz domain (for example RX_CONTROL_A) is written by the host into its datapath copy, which reads back at once. qs_reg_cdc holds the value being sent and flips its send toggle. The destination takes the value when it sees the toggle change and returns an acknowledge toggle. The value being sent never changes before the acknowledge has returned, and a write made meanwhile is sent after it, so the last value written always arrives. The STATUS register shows for each domain whether it holds the value last written.

A toggle keeps its meaning only while both ends keep their state. When a 112 MHz domain leaves reset it raises its reload request, which stays up until the domain has taken a value. The datapath then resends every quasi-static register of that domain, re-arms its end of each handshake with that domain and restarts any pending monitor capture. The domain may take the same value more than once after a reset, and a host write during the reload is sent after it.

Monitor capture
~~~~~~~~~~~~~~~

The datapath flips the request toggle of a polarization. The ADC domain writes the next 1,024 samples into its half of the dual-clock EBR and flips the done toggle. The datapath reads the EBR only after it has seen the done toggle, and the ADC domain writes only between a request and its done, so the two ports never meet on one address. A capture in flight when the ADC domain is reset is restarted by the reload.

Resets
------

Every domain has its own reset synchronizer. The host reset pin and an unlock of the datapath PLL put every domain in reset, because the datapath holds the state that the other domains are reloaded from. The other sources reset one domain alone.

No port accepts a transfer while the logic behind it is in reset.

==========================  =================================================================
Port                        While the logic behind it is in reset
==========================  =================================================================
ADC A lanes                 ignored, no valid sample leaves the adc_a domain
ADC B lanes                 ignored, no valid sample leaves the adc_b domain
DAC lanes                   idle, the ODDRX2F cells held in reset drive zero
Soft-symbol bus             ss_valid low while dp is in reset
Coded-bit bus               cb_ready low while dp or dac is in reset
SPI port                    while dp is in reset, a frame is shifted but no request is taken,
                            a write is lost and a read returns zero
==========================  =================================================================

Single-domain resets
~~~~~~~~~~~~~~~~~~~~

==================  ===================================  ===============================================  ====================================================
Domain              Reset by                             While in reset                                   After release
==================  ===================================  ===============================================  ====================================================
adc_a or adc_b      loss of raw clock activity, unlock   the domain's FIFO is emptied on both sides and   DDR start sequence, reload request, word alignment,
                    of its PLL                           the dp side delivers no valid sample. Symbols    then the rejoin of the link chapter. Counters in dp
                                                         whose window holds an invalid sample are         keep their values.
                                                         processed in single-polarization mode and the
                                                         other polarization continues without a lost or
                                                         repeated symbol. A monitor capture of that
                                                         polarization stops.
dac                 loss of DAC clock activity, unlock   DAC lanes idle, both transmit FIFOs emptied on   DDR start sequence, reload request, the transmit
                    of its PLL                           both sides, the shared transmit counter holds,   chains restart at the next symbol of the shared
                                                         cb_ready low. The receive side continues.        counter once both FIFOs have refilled.
dp                  host reset pin, datapath PLL unlock  every other domain is held in reset too, and     full start-up: every domain released, DDR start
                                                         every port is idle.                              sequences, registers at their reset values,
                                                                                                          acquisition of both polarizations.
spi                 cs_n high                            the bit counter and shift state are held in      the first SCLK edge after cs_n falls takes the
                                                         reset directly, with no synchronizer. The        first bit of the frame.
                                                         request toggle, address and write data keep
                                                         their values and are reset only by the host
                                                         reset pin.
==================  ===================================  ===============================================  ====================================================

The SPI reset must not clear the request toggle, address or write data. At 20 MHz the last SCLK edge of a write flips the toggle and the host can raise chip select half a period later, before the datapath has sampled address and data through its synchronizer. Clearing them would lose that write, and a toggle returned to its old value by a reset would be taken as a second request. After a dp reset the datapath loads the current toggle value before it accepts requests, for the same reason.

Reset release in traffic
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench applies each single-domain reset alone, in traffic, and makes an access on the port behind it in the first cycle after the release. The outcome of such an access is fixed:

* An ADC sample in the first adc cycle after release is not valid, because word alignment has not yet been found.
* A DAC lane carries the idle word until the transmit FIFO has refilled and a symbol boundary of the shared counter is reached.
* A soft-symbol word or coded-bit byte offered in the first dp cycle after release is not transferred, because ss_valid and cb_ready are still low.
* An SPI frame whose request reaches the datapath before the toggle has been loaded is lost, and a frame whose request comes later is taken. The exact number of cycles is given in the host_interface chapter.
