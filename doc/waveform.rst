Waveform
========

Each polarization carries an OFDM signal at 28 Msps complex with a 512-point FFT, a 64-sample prefix and 432 used bins (k = −216 to +216 without DC). Every symbol of a polarization holds 400 data bins, 16 pilots of its own and 16 null bins on which the other polarization sends its pilots. The two polarizations use the same 400 data bins in a given symbol, so every data bin carries both streams and every pilot is received free of the other polarization's data. The layout, pilot sequence, constellations and service channel below are implemented in ``model/xpic/waveform.py``, which other units' models and testbenches import.

Pilot layout
------------

Six pilots of each polarization are continual pilots, on the same bins in every symbol. The other ten are scattered pilots, whose position advances by one data-capable bin each symbol. The continual bins of both polarizations are excluded from the data-capable set, which leaves 432 − 12 = 420 bins. Ten scattered pilots spaced 42 apart over these 420 bins visit every data-capable bin exactly once in 42 symbols, which is the pilot cycle. The two polarizations' scattered combs are offset by half a cycle (21 positions), so they never collide, and 420 − 20 = 400 data bins remain in every symbol.

=============  ===================================================  ===================================
Polarization   Continual pilots, k                                  Continual pilots, u
=============  ===================================================  ===================================
A              −213, −141, −69, +35, +107, +179                     3, 75, 147, 250, 322, 394
B              −179, −107, −35, +69, +141, +213                     37, 109, 181, 284, 356, 428
=============  ===================================================  ===================================

The continual pilots alternate between the polarizations, lie symmetrically about DC and reach the band edges, so the slope of the sampling-offset ramp is measured over the widest span of both polarizations.

Let D be the 420 data-capable bins in increasing u, and p = symbol count mod 42 the position in the pilot cycle. Polarization A has its scattered pilots on D[(p mod 42) + 42 i] and polarization B on D[((p + 21) mod 42) + 42 i], for i = 0 to 9. A bin that is a pilot of one polarization is a null of the other. The receiver finds p from the pattern of the scattered pilots (one symbol suffices), and both ends count pilot cycles from it.

A cycle of 42 symbols (864 µs) is slightly longer than the 36 symbols suggested in the plan. It is the shortest cycle that keeps exactly 400 data bins in every symbol with 16 pilots per polarization, because the number of scattered pilots must divide the number of data-capable bins. Six continual pilots per polarization are enough for the service channel and the per-symbol phase and timing measurements. The microwave channel changes slowly against 864 µs, and the estimator averages each bin over many cycles.

Pilot sequence
--------------

Every pilot is BPSK with amplitude 1.5 and a sign fixed per polarization and bin. The signs come from the PRBS x^11 + x^9 + 1, a Fibonacci register of 11 stages started from all ones. It shifts towards stage 11, whose output is the sequence, and stage 1 is fed by stage 11 XOR stage 9. Its first 432 bits give polarization A's sign for u = 0 to 431 and the next 432 bits give B's, with bit b giving the value 1.5 × (1 − 2b). A scattered pilot on bin u therefore always has the same value. A continual pilot is additionally rotated by the service channel, as described below.

The amplitude of 1.5 (3.5 dB boost) is exact in binary, so the mapper and the receiver's pilot reference need no rounding, and it lies below the 1024-QAM corner magnitude of 1.679, so pilots never set the peak of the IFFT input. Each polarization sends 400 + 16 × 2.25 = 436 units of power per symbol instead of 416 with unboosted pilots (0.20 dB), which buys 3.5 dB of SNR on every channel and phase measurement.

Constellations
--------------

Orders of 2, 4, 6, 8 and 10 bits per symbol are used (4-QAM to 1024-QAM), all square and Gray mapped with unit average energy. The label of a symbol has its bit 0 as the first bit (the most significant bit of the label integer). Even label bits (0, 2, 4 ...) form the I label and odd bits the Q label, each read most significant first, so bit 0 is the sign of I and bit 1 the sign of Q. An axis label g of h = order/2 bits gives the odd level (2^h − 1) − 2·G(g), where G is the Gray-to-binary conversion, so the all-zero label lies at the positive corner. The symbol is the level pair times the scale q below.

=======  =========  ==============  ======================
Order    Levels     Scale q         Corner magnitude
=======  =========  ==============  ======================
2        ±1         1/√2            1.000
4        ±1, ±3     1/√10           1.342
6        ±1 … ±7    1/√42           1.528
8        ±1 … ±15   1/√170          1.627
10       ±1 … ±31   1/√682          1.679
=======  =========  ==============  ======================

Service channel
---------------

The continual pilots of each polarization carry a DQPSK service channel. At every symbol the pilot phase state s (0 to 3) advances by a step that encodes two bits, and all six continual pilots of the polarization are multiplied by j^s. The receiver detects the step by comparing each continual pilot with the same bin of the previous symbol, summed over the six bins and both receivers. The state is never reset, and the receiver's state may differ from the transmitter's by a constant quarter turn, which the channel estimate absorbs.

===================  ======================  ==========
Message bit          Filler bit              Step
===================  ======================  ==========
0                    0                       0
0                    1                       +1 (+90°)
1                    1                       +2 (180°)
1                    0                       +3 (−90°)
===================  ======================  ==========

The filler bit is set on a filler symbol, a symbol sent because a full symbol of coded bytes was not waiting. The far end processes it as usual but discards its soft symbols. The message bits form one 42-bit frame per pilot cycle, with bit i of the frame in the symbol at cycle position i. Every field is sent with its most significant bit in its lowest frame bit, so frame bit 0 is the leading 1 of 0xE4.

==========  ========  ==================================================================
Bits        Field     Meaning
==========  ========  ==================================================================
0 to 7      sync      0xE4
8 to 10     order     code of this polarization's order in this pilot cycle
11 to 13    next      code of the order that takes effect after the countdown, equal
                      to order while count is 0
14 to 16    count     pilot cycles until next takes effect, 0 when no change is pending
17 to 30    freq      s14, frequency to add to the far end's fine transmit shift
31 to 33    request   request to the far end about the polarization received on this side
34 to 41    crc       CRC-8 over bits 8 to 33
==========  ========  ==================================================================

An order code is the order in bits per symbol divided by two, so codes 1 to 5 stand for 4-QAM to 1024-QAM. The request codes are given below.

=======  ======================================================================
Code     Request
=======  ======================================================================
0        none
1 to 5   cap the far end's order on this polarization at twice the code
6        reserved, taken as none
7        blank the far end's data bins on this polarization
=======  ======================================================================

The CRC uses the polynomial x^8 + x^2 + x + 1 (0x07) with a zero initial value and no final inversion, shifted in message order. A frame whose sync word or CRC does not match, or whose order or next code lies outside 1 to 5, is ignored, and the receiver keeps what the last good frame announced.

The fields order, next and count describe the transmitting end's own data on this polarization. A count of n in the frame sent during cycle c means that next is in force from the first symbol of cycle c + n. A change is announced with n of at least 2 and repeated with n decremented in every following frame, so one lost frame never loses a change. The fields freq and request concern the polarization received on this side. The unit of freq is 16 NCO steps of 28 MHz / 2^24 (26.70 Hz), which covers ±218.7 kHz with −8,192 excluded. The value −8,192 means that the frame carries no measurement, and the far end then adds nothing. The field sent for polarization t carries the correction that the far-end transmitter t must add, and the receiver splits the measured difference between the far-end transmitters evenly, so the two fields are the negatives of each other.

The CRC covers bits 8 to 33 only, so a transmitter can choose the freq field until bit 17 is sent and the request field until bit 31 is sent, and compute the CRC after that. The request is the field that carries a loss of one polarization, and it is placed as late in the frame as the CRC allows.

Loss of one polarization
------------------------

When one receive polarization is lost, the receiver sends request 7 in the frame of that polarization. The far end then sends zero on that polarization's data bins from its next pilot-cycle boundary while its pilots and service channel continue, so the surviving receiver sees only the lost polarization's pilots on its null bins, and its SINR recovers. The receiver clears the request when the lost polarization has rejoined, and the far end restores the data bins at its next boundary.

In the frame of the surviving polarization the receiver may send a cap (request 1 to 5). The far end then announces and makes a change to the lower of its own requested order and the cap, with the minimum count, and lifts it in the same way when the cap is cleared. The cap is meant for a survivor whose single-polarization SINR stays below its order's threshold after the blanking. It is the highest order whose threshold below is cleared by the SINR measured over a pilot cycle, and the order may rise only when the SINR clears the next threshold by 1 dB, to avoid toggling. The thresholds are assumed, for the companion device's code at its highest rate, and must be confirmed against it.

=======  ====================
Order    SINR threshold
=======  ====================
2        8 dB
4        14 dB
6        20 dB
8        26 dB
10       32 dB
=======  ====================

The time from the loss to the first blanked symbol at the survivor and the orders that the survivor keeps through it are derived in the link chapter.
