Registers
=========

The host reaches every register over the SPI port of host_interface. Addresses are 15-bit word addresses and every register is 32 bits wide. The register file runs in the ``dp`` domain, and a register that controls logic in a 112 MHz domain is passed to it by a quasi-static crossing (``qs_reg_cdc``). The SPI frame and its timing are given in the host_interface chapter.

Unless a register says otherwise:

* a read of an unmapped address returns zero and a write to it is ignored,
* a write to a read-only register or to a reserved bit is ignored, and reserved bits read as zero,
* every register takes its reset value when the ``dp`` domain is reset, and keeps it through a reset of any other domain.

Map
---

=================  ======================  ======  ============  ================================================
Address            Name                    Access  Reset         Contents
=================  ======================  ======  ============  ================================================
0x0000             IDENTITY                RO      0x58504943    constant, ASCII "XPIC"
0x0001             IMAGE                   RO      per image     which image booted
0x0002             VERSION                 RO      0x00000100    register map version 1.0
0x0003             SCRATCH                 RW      0x00000000    free for the host
0x0004             INTERRUPT_STATUS        W1C     0x00000000    latched interrupt events
0x0005             INTERRUPT_ENABLE        RW      0x00000000    events that assert host_irq
0x0010             STATUS                  RO      inputs        clocks, locks, mode and crossing state
0x0011             ORDER_REQUEST           RW      0x00000022    QAM order the host wants per polarization
0x0012             ORDER_IN_FORCE          RO      0x00002200    QAM order in force per stream
0x0013             ORDER_SCHEDULE          RO      0x00000022    next transmit orders and their pilot cycle
0x0020             FREQ_OFFSET_A           RO      0x00000000    receive frequency offset of A
0x0021             FREQ_OFFSET_B           RO      0x00000000    receive frequency offset of B
0x0022             TX_FREQ_DIFFERENCE      RO      0x00000000    far-end transmit frequency difference
0x0023             TX_FREQ_SHIFT_A         RO      0x00000000    transmit shift applied to A
0x0024             TX_FREQ_SHIFT_B         RO      0x00000000    transmit shift applied to B
0x0030             RX_CONTROL_A            RW      0x00000000    receive front end A, ``adc_a`` domain
0x0031             RX_CONTROL_B            RW      0x00000000    receive front end B, ``adc_b`` domain
0x0032             TX_CONTROL              RW      0x00000000    transmit chain
0x0033             DAC_CONTROL             RW      0x00000000    DAC lanes, ``dac`` domain
0x0040             SNAPSHOT_CONTROL        RW      0x03FF0000    constellation snapshot request
0x0041             SNAPSHOT_STATUS         RO      0x00000000    constellation snapshot state
0x0100 to 0x011F   COUNTER[0] to [31]      RO      0x00000000    event counters
0x0200 to 0x0202   MONITOR registers       RW, RO  see below     spectrum monitor, upgrade image only
0x2000 to 0x23FF   SNAPSHOT_DATA           RO      0x00000000    captured equalized symbols
0x4000 to 0x4FFF   MONITOR_DATA            RO      see below     spectrum monitor buffers, upgrade image only
=================  ======================  ======  ============  ================================================

Access is RO (read only), RW (read and write) or W1C (read, and a write of 1 clears the bit).

Identity and image
------------------

IDENTITY reads 0x58504943 in every image. A host that reads any other value is not talking to a running register file (a read during a ``dp`` reset returns zero).

IMAGE is a constant of the image, set when the image is built.

=====  ==========  ======  ===========================================
Bits   Field       Reset   Meaning
=====  ==========  ======  ===========================================
7:0    image       image   0x01 shipping image, 0x02 monitor upgrade
=====  ==========  ======  ===========================================

VERSION holds the major version of the register map in bits 15:8 and the minor version in bits 7:0. A change that moves or redefines a field raises the major version.

Interrupts
----------

An event sets its bit in INTERRUPT_STATUS, and the bit stays set until the host writes 1 to it. host_irq is high while any bit is set in both INTERRUPT_STATUS and INTERRUPT_ENABLE. INTERRUPT_ENABLE has the same bit layout and only masks the output, so status bits are latched whether or not they are enabled.

=====  =================  ============================================================
Bit    Field              Set by
=====  =================  ============================================================
0      sync_change_a      sync_lock_a changed (lock gained or lost)
1      sync_change_b      sync_lock_b changed
2      mode_change        mode_2x2 changed
3      pll_unlock         any of the four PLL lock inputs fell
4      adc_loss_a         adc_active_a fell
5      adc_loss_b         adc_active_b fell
6      snapshot_done      a constellation capture completed
7      overflow           a word was dropped by the A or B receive FIFO or the payload FIFO
8      order_change       the receive order in force of either stream changed
9      monitor            the spectrum monitor swapped its buffers (upgrade image only)
=====  =================  ============================================================

Status and QAM order
--------------------

STATUS shows inputs that other units have already synchronized into the ``dp`` domain. It is sampled when the read is taken.

=====  ==================  ===================================================================
Bits   Field               Meaning
=====  ==================  ===================================================================
0      pll_lock_dp         datapath PLL locked
1      pll_lock_adc_a      ADC A PLL locked
2      pll_lock_adc_b      ADC B PLL locked
3      pll_lock_dac        DAC PLL locked
4      adc_active_a        ADC A raw data clock running
5      adc_active_b        ADC B raw data clock running
6      sync_lock_a         symbol_sync A locked
7      sync_lock_b         symbol_sync B locked
8      mode_2x2            1 in 2×2 mode, 0 in single-polarization mode
12     current_adc_a       RX_CONTROL_A has reached the ``adc_a`` domain
13     current_adc_b       RX_CONTROL_B has reached the ``adc_b`` domain
14     current_dac         DAC_CONTROL has reached the ``dac`` domain
16     snapshot_busy       copy of SNAPSHOT_STATUS bit 0
=====  ==================  ===================================================================

A current bit is 1 when the domain holds the value last written, with no send pending and no reload outstanding. It is 0 from a write until the domain has taken the value, and while the domain is in reset.

sync_lock of a polarization stays set while its ADC delivers no sample, because symbol_sync changes its state only when arriving samples complete a symbol, and leaves LOCK after eight symbols without a prefix peak. An ADC clock loss therefore shows in adc_active and mode_2x2, not in sync_lock.

ORDER_REQUEST holds the QAM order that the host wants for each transmit polarization, as bits per symbol. It is passed to ``tx_service``, which announces it to the far end and schedules the switch at a pilot-cycle boundary. A lower order is announced while the polarization's transmit frequency loop has not settled (4-QAM) and while the far end caps it (link chapter). The order in force is never written by the host. A field written with a value other than 2, 4, 6, 8 or 10 keeps its previous value, and the other field of the same write is still taken.

=====  ===============  ======  ===========================================
Bits   Field            Reset   Meaning
=====  ===============  ======  ===========================================
3:0    request_a        2       order wanted for polarization A
7:4    request_b        2       order wanted for polarization B
=====  ===============  ======  ===========================================

ORDER_IN_FORCE gives the receive orders from the equalized stream, taken at the first data bin of each stream's symbol, and the transmit orders and blanking in force from ``tx_service``.

=====  ===============  ===================================================
Bits   Field            Meaning
=====  ===============  ===================================================
3:0    rx_a             eq_order of the last symbol of stream A
7:4    rx_b             eq_order of the last symbol of stream B
11:8   tx_a             transmit order in force for A (order_a of ``tx_service``)
15:12  tx_b             transmit order in force for B (order_b of ``tx_service``)
16     tx_blank_a       A's data bins are sent as zero (blank_a of ``tx_service``)
17     tx_blank_b       B's data bins are sent as zero (blank_b of ``tx_service``)
=====  ===============  ===================================================

Bits 16:0 of ORDER_SCHEDULE are a copy of ``order_schedule`` of ``tx_service``, and bits 18:17 hold the blanking that the next pilot-cycle boundary brings (blank_next of ``tx_service``). Both polarizations share one pending switch. The next blanking equals the blanking in force while no change is coming. It follows the blanking request of every good far frame, so it can change again before the boundary. The host passes the register to the companion device.

=====  ===============  ====================================================================
Bits   Field            Meaning
=====  ===============  ====================================================================
3:0    next_a           order of A from the switch, the order in force when none is pending
7:4    next_b           order of B from the switch, the order in force when none is pending
15:8   cycle            pilot cycle of the switch, counted from the ``dp`` reset modulo 256,
                        zero when none is pending
16     pending          a switch is scheduled
17     next_blank_a     A is blanked from the next pilot-cycle boundary
18     next_blank_b     B is blanked from the next pilot-cycle boundary
=====  ===============  ====================================================================

Frequencies
-----------

Every frequency register holds a signed 24-bit value in the ``nco_step`` format of the data formats chapter (28 MHz / 2\ :sup:`24`, 1.669 Hz a step), sign extended to 32 bits.

=====================  ============================================================================
Register               Source
=====================  ============================================================================
FREQ_OFFSET_A, _B      nco_step that symbol_sync drives to rx_front_end for the polarization
TX_FREQ_DIFFERENCE     transmit frequency difference of the far end, measured by channel_estimator
                       and returned on the service channel
TX_FREQ_SHIFT_A, _B    fine shift the transmit chain applies to each polarization
=====================  ============================================================================

Front end and transmit control
------------------------------

RX_CONTROL_A and RX_CONTROL_B are read by rx_front_end in its own ADC domain, and DAC_CONTROL by the transmit chain in the ``dac`` domain. TX_CONTROL stays in the ``dp`` domain.

================  =====  =================  ======  ======================================================
Register          Bit    Field              Reset   Meaning
================  =====  =================  ======  ======================================================
RX_CONTROL_A, _B  0      spectral_invert    0       negate the quadrature rail after the quarter-rate mix
TX_CONTROL        0      tx_enable          0       the transmit chain may start symbols
DAC_CONTROL       0      output_enable      0       1 sends samples, 0 sends the zero word
DAC_CONTROL       1      spectral_invert    0       negate the quadrature rail before the up-mix
================  =====  =================  ======  ======================================================

With DAC_CONTROL output_enable at 0 the transmit chain keeps starting symbols and taking coded bytes, and the samples of those symbols are replaced by the zero word.

spectral_invert is applied by rx_front_end at the quarter-rate mix, so the quadrature rail of every word is negated and the spectrum is mirrored about the IF centre. It is set when the spectrum arrives inverted at the ADC, for example when the far end sets DAC_CONTROL spectral_invert and the radio path does not invert it again. A change disturbs the samples formed while it passes through the half-band filters (under 1 µs), and should be made while the polarization carries no traffic.

A write to a quasi-static register is taken by the ``dp`` side at once and read back at once. The crossing delivers it to the 112 MHz domain within about 10 cycles of that domain's clock and clears the domain's current bit in STATUS until then. When a 112 MHz domain leaves reset, its end of the crossing raises a reload request, and the ``dp`` side sends the current value again. The domain therefore always ends up with the value read back from the register, whatever the order of writes, resets and reloads.

Constellation snapshot
----------------------

The snapshot captures consecutive equalized data bins of one stream into a 1,024-word buffer. A write of SNAPSHOT_CONTROL with start = 1 arms a capture. The capture begins at the next bin with eq_first of the chosen stream and stores that stream's data bins in arrival order, length + 1 of them, at SNAPSHOT_DATA addresses 0x2000 upward. The stream's symbols follow each other, so a capture longer than 400 bins continues into the next symbol. Bins of the other stream are skipped.

=====  ===========  ======  ===================================================================
Bits   Field        Reset   Meaning
=====  ===========  ======  ===================================================================
0      start        0       write 1 to arm a capture, always reads 0
4      stream       0       0 captures stream A, 1 stream B
25:16  length       0x3FF   number of bins to capture, minus one (1 to 1,024)
=====  ===========  ======  ===================================================================

=====  ===========  ===================================================================
Bits   Field        Meaning
=====  ===========  ===================================================================
0      busy         a capture is armed or running
1      done         the last capture completed, cleared by the next start
15:8   sequence     number of captures armed since reset, modulo 256
=====  ===========  ===================================================================

Each SNAPSHOT_DATA word holds eq_i in bits 31:16 and eq_q in bits 15:0, both s16.12. A read returns zero from every address that no capture has written since the last ``dp`` reset, so every address reads zero until the first capture. An address that the latest capture did not reach keeps what an earlier capture since the reset wrote there. Captures write upward from address 0, so host_interface keeps only the count of addresses written since the reset, and the buffer itself is not cleared.

Counters
--------

Counter n is at address 0x0100 + n. Every counter is 32 bits, counts the ``dp`` cycles in which its event input is high, wraps from 0xFFFFFFFF to zero and is cleared only by a ``dp`` reset. The host takes the difference of two reads. Counters 26 to 29 are made inside host_interface from the falling edges of status inputs, and the others count the ``count_event`` input bit of the same number.

====  ====================  ===============  ===============================================================
n     Name                  Source           Counts
====  ====================  ===============  ===============================================================
0     symbols_a             payload_bus      stream A symbols started on the soft-symbol bus
1     symbols_b             payload_bus      stream B symbols started on the soft-symbol bus
2     erased_a              payload_bus      stream A symbols sent erased
3     erased_b              payload_bus      stream B symbols sent erased
4     single_pol            channel_est.     symbols processed in single-polarization mode
5     rx_overflow_a         rx_front_end     samples dropped by the A receive FIFO
6     rx_overflow_b         rx_front_end     samples dropped by the B receive FIFO
7     payload_overflow      payload_bus      soft-symbol words dropped by a full payload FIFO
8     payload_stall         payload_bus      cycles with a word waiting and ss_ready low
9     tx_underflow          transmit_chain   transmit FIFO underflows, both polarizations together
10    coded_framing         transmit_chain   cycles with framing_error, one for each byte with a cb_first
                                             out of place or without one where a pair must start
11    coded_stall           transmit_chain   cycles with cb_ready low
12    sat_front_end_a       rx_front_end     saturating cycles
13    sat_front_end_b       rx_front_end     saturating cycles
14    sat_symbol_sync_a     symbol_sync      saturating cycles
15    sat_symbol_sync_b     symbol_sync      saturating cycles
16    sat_estimator         channel_est.     saturating cycles
17    sat_pass_1            decision_pass    saturating cycles
18    sat_pass_2            decision_pass    saturating cycles
19    sat_pass_3            decision_pass    saturating cycles
20    clip_demapper_a       soft_demapper    stream A bins with at least one LLR clipped to ±3
21    clip_demapper_b       soft_demapper    stream B bins with at least one LLR clipped to ±3
22    sat_transmit_a        transmit_chain   saturating cycles
23    sat_transmit_b        transmit_chain   saturating cycles
24    slip_a                symbol_sync      window slips of A (fd_slip not zero)
25    slip_b                symbol_sync      window slips of B
26    sync_loss_a           host_interface   falling edges of sync_lock_a
27    sync_loss_b           host_interface   falling edges of sync_lock_b
28    adc_loss_a            host_interface   falling edges of adc_active_a
29    adc_loss_b            host_interface   falling edges of adc_active_b
30    sync_overrun_a        symbol_sync      overrun pulses of A, including late integer results
31    sync_overrun_b        symbol_sync      overrun pulses of B, including late integer results
====  ====================  ===============  ===============================================================

A unit that makes two events of one kind in a cycle (for example saturation on both rails) raises its input once, so a saturation counter counts cycles, not samples.

The two DAC FIFOs share one pointer pair, so one counter holds the underflows of both. Pairs that ``transmit_chain`` discards at an order switch and blocks that it does not send because their polarization's blanking has started (order_discard) are not counted. A transmit saturation counter counts the symbols in which a datapath word saturated and, in the ``dac`` domain, the samples whose four DAC words include a saturated one. The events of the ``dac`` domain reach dp as toggles, and one that falls in the last few dac cycles before a reset of either domain may be lost.

Spectrum monitor
----------------

The spectrum monitor is in the upgrade image only. In the shipping image its addresses read zero and ignore writes. The registers are held by spectrum_monitor itself, which host_interface reaches through its monitor port.

===========  ==================  ======  =====  ===========  ====================================================
Address      Register            Access  Bits   Reset        Meaning
===========  ==================  ======  =====  ===========  ====================================================
0x0200       MONITOR_CONTROL     RW      0      0            enable spectra
0x0200       MONITOR_CONTROL     RW      1      0            hold, defers every buffer swap while 1
0x0200       MONITOR_CONTROL     RW      11:8   0            log2 of the spectra per average, 11 to 15 act as 10
0x0201       MONITOR_RANGE       RW      9:0    0            first bin kept
0x0201       MONITOR_RANGE       RW      25:16  512          last bin kept
0x0202       MONITOR_STATUS      RO      0      0            buffer the host reads (front buffer)
0x0202       MONITOR_STATUS      RO      1      0            a block is complete and its swap waits for hold
0x0202       MONITOR_STATUS      RO      3:2    0            the front buffer is full for A (bit 2) or B (bit 3)
0x0202       MONITOR_STATUS      RO      15:8   0            swaps since reset, modulo 256
0x0202       MONITOR_STATUS      RO      19:16  0            m of the block in the front buffer
===========  ==================  ======  =====  ===========  ====================================================

MONITOR_DATA holds the front buffers. Bin k (0 to 512) of polarization p (0 for A) is at 0x4000 + 0x800·p + k for the average and at 0x4400 + 0x800·p + k for the peak hold. Bins outside MONITOR_RANGE read zero.

Requests that meet
------------------

The SPI port serves one request at a time, so two host requests never meet. The cases below are those in which a host request meets the hardware's own activity on one register or buffer.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Counter read against an event in the same cycle
     - An event in the cycle in which the read is taken (the accept cycle of the host_interface chapter) or in the three cycles after it is always in the value returned. An event four or five cycles after it may or may not be, a later one is not, and every event is counted exactly once over successive reads.
   * - Interrupt clear against a new event on the same bit
     - The event wins, the bit stays set and host_irq stays asserted.
   * - Capture start against a host read of the snapshot buffer
     - A read of SNAPSHOT_DATA returns the word the latest capture has written at that address if the capture has reached it when the read is sampled, and otherwise the word of an earlier capture since the ``dp`` reset, or zero if there is none. A read that falls in the cycle in which the capture writes the same address is delayed one cycle and returns the new word. The host checks that SNAPSHOT_STATUS shows done, with the sequence it expects, before and after reading the buffer.
   * - Capture start against a running capture
     - The running capture is abandoned, done stays clear, the sequence is incremented and the new capture begins at the next eq_first of its stream.
   * - Monitor buffer swap against a host read of MONITOR_DATA
     - While hold is 1 the monitor does not swap, and a swap that falls due waits until hold is cleared. With hold at 0 the order of a swap and a read is free. The host sets hold, reads the range and clears hold, or compares the swap count before and after the range.
   * - Write to a quasi-static register while its domain is in reset
     - The write is taken at once. The value reaches the domain after it leaves reset, when the reload is served.
   * - Write to a quasi-static register against the reload after a reset
     - The value read back is the value in force after the reload. A write taken while a send is in flight is sent when that send is acknowledged, so the last value written always arrives.
   * - ORDER_REQUEST write against a scheduled order switch
     - The scheduled switch completes as announced. The new request is announced in a later service frame. ORDER_IN_FORCE changes only at a symbol boundary.
   * - SPI request during a ``dp`` reset or the counter clear that follows it
     - The request is dropped, a write has no effect and a read returns zero. The ``dp`` side loads the current request toggle before it takes the next request.
