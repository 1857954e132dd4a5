payload_bus
===========

payload_bus sends the soft-symbol words of soft_demapper to the companion FEC device on the 32-bit soft-symbol bus at 70 MHz. Each symbol goes out as stream A's 400 words followed by stream B's 400 words, whatever order the two streams' bins arrive in. Each stream has its own FIFO of 1,024 words, and a sequencer takes a stream's symbol from its FIFO, starting at the word that carries the first flag, then turns to the other stream. The forwarded clock is made in the top level and is not part of this unit.

Bus protocol
------------

Every rising edge at which ss_valid is high transfers one word, and ss_first is high with the first word of each stream's symbol. ss_ready is registered on entry, so the unit offers a word at rising edge n only if its ss_ready input was high at rising edge n − 2. The top level captures the pin on the falling edge of dp_clk first, because the companion device launches it on the forwarded clock (budgets chapter). At the pins a word is therefore offered at rising edge n only if ss_ready was high at the falling edge two and a half cycles earlier. Counted in ss_clk edges, the companion device must still take the words of the two edges that follow the edge at which it drives ss_ready low, and after it drives ss_ready high the first word comes at the third edge at the earliest. ss_data keeps the last word sent while ss_valid is low.

A stream's symbol ends after 400 words, or earlier at a word with the first flag, which then starts the stream's next symbol after the other stream's turn. When the sequencer expects a stream's first word and the FIFO head does not carry the first flag, the head is discarded. Both cases occur only after an overflow, and they restore the A, B order at the next symbol with a first flag.

A lost stream still delivers its 400 bins with eq_erase set (data formats chapter), so its 400 erased words are sent in their turn and the bus keeps its rhythm. A symbol that the decision pass does not deliver (for example a filler symbol) sends no words.

FIFO depth and ready hold
-------------------------

A symbol brings 800 words in 1,440 cycles, at most one word a cycle and 400 per stream. The bus can send one word a cycle, so with ss_ready high it has 640 spare cycles a symbol. The only buffering needed with ss_ready high comes from the order. The words of stream B wait until A's last word of the same symbol has been sent, and A's next symbol waits for B. While the bus works through one stream, the other stream gains at most one word a cycle and at most its 400 words of a symbol. The three pipeline cycles ahead of A's last word add to this, so with ss_ready high a FIFO never holds more than 402 words.

While ss_ready is low, a FIFO gains at most one word a cycle. With 1,024 words per FIFO, a hold of up to 1,024 − 402 = 622 cycles can never overflow. The limit for the companion device is set at 600 cycles (8.6 µs). A hold of up to 600 cycles is absorbed at any point of the symbol, provided that ss_ready was high long enough before it for the FIFOs to empty to their normal level. One symbol period (1,440 cycles) of ss_ready high between holds is enough in every arrival pattern tested (model/tests/test_payload_bus.py).

A word that arrives at a full FIFO is dropped and counted (overflow_event, counter 7).

Events
------

All events are registered one-cycle pulses for host_interface's counters.

================  ================================================================
Event             Meaning
================  ================================================================
overflow_event    a word was dropped because its FIFO was full
stall_event       a word was waiting to be sent and the registered ss_ready was low
symbol_event[s]   the first word of a symbol of stream s was sent (bit 0 is A)
erased_event[s]   that first word carried the erased header bit
================  ================================================================

Timing and reset
----------------

With both FIFOs empty and ss_ready high, a word taken from sd_* at rising edge n is offered at rising edge n + 3 at the earliest (FIFO write, RAM read and output register). While rst_n is low, ss_valid, ss_first and every event are low, both FIFOs are empty, and the sequencer waits for the first word of stream A. Words arriving during the reset are lost.

Ports
-----

==============  =====  ======  ==============================================
Port            Dir    Width   Function
==============  =====  ======  ==============================================
clk             in     1       ``dp`` clock
rst_n           in     1       ``dp`` reset, asserted asynchronously
sd_valid        in     1       word from soft_demapper
sd_first        in     1       first word of the stream's symbol
sd_stream       in     1       0 for stream A, 1 for B
sd_word         in     32      soft-symbol word
ss_data         out    32      soft-symbol bus data
ss_valid        out    1       a word is transferred at this edge
ss_first        out    1       first word of a stream's symbol
ss_ready        in     1       the companion device can take words
overflow_event  out    1       see Events
stall_event     out    1       see Events
symbol_event    out    2       see Events
erased_event    out    2       see Events
==============  =====  ======  ==============================================

==========  =======  =========================================
Parameter   Default  Meaning
==========  =======  =========================================
DEPTH_LOG2  10       log2 of the words per stream FIFO
WORDS       400      words of a stream's symbol
==========  =======  =========================================

Resources
---------

The two FIFOs take four EBR (1,024 × 33 bits each, two DP16KD in 1,024 × 18 mode). With soft_demapper the unit is compared with the budget of two copies, 2,800 LUTs, 6 EBR and 4 multipliers. Out of context it places in 333 LUTs, 210 flip-flops and 4 EBR and reaches 101.9 MHz (runs/ooc-host/README.md).
