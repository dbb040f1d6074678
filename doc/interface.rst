=======================
Interface specification
=======================

This is what a testbench sees at the ports of ``mud_node`` and ``mud_top``. Every port is synchronous to
the clock named in its row. A stream beat moves on a rising edge at which ``valid`` and ``ready`` are both
high, and a source keeps ``valid`` and its payload steady until the beat moves. The SerDes ports have no
``ready``, and a word moves on every edge at which ``valid`` is high. Arithmetic and sizes are derived in
the Detector plan.

Node ports
==========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 723.38 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset, active low
   * - ``node_id``
     - in
     - 3
     - static
     - ``{chip_index, position}``, compared with the node ID of configuration packets
   * - ``fft_tdata``
     - in
     - 64
     - core
     - FFT beat, two antennas
   * - ``fft_tvalid``
     - in
     - 1
     - core
     -
   * - ``fft_tready``
     - out
     - 1
     - core
     -
   * - ``fft_tlast``
     - in
     - 1
     - core
     - last beat of a symbol
   * - ``fft_tuser``
     - in
     - 2
     - core
     - [0] first symbol of a slot, [1] last data symbol of a slot
   * - ``coef_tdata``
     - in
     - 64
     - core
     - coefficient word or header word
   * - ``coef_tvalid``
     - in
     - 1
     - core
     -
   * - ``coef_tready``
     - out
     - 1
     - core
     -
   * - ``coef_tlast``
     - in
     - 1
     - core
     - last word of the node's slot data
   * - ``chain_in_data``
     - in
     - 64
     - core
     - chain beat from the west
   * - ``chain_in_valid``
     - in
     - 1
     - core
     -
   * - ``chain_in_ready``
     - out
     - 1
     - core
     - a register
   * - ``chain_in_kind``
     - in
     - 2
     - core
     - 0 data, 1 data of a slot-start subcarrier, 2 configuration, 3 void
   * - ``chain_in_last``
     - in
     - 1
     - core
     - last beat of a subcarrier or of a packet
   * - ``chain_out_data``, ``_valid``, ``_kind``, ``_last``
     - out
     - 64, 1, 2, 1
     - core
     - chain beat to the east, from registers
   * - ``chain_out_ready``
     - in
     - 1
     - core
     -
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - core
     - scan chains, whose ``scan_out`` is low in the RTL until the chains are stitched

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - , async
     - core clock and its reset
   * - ``link_rx_clk``, ``link_rx_rst_n``
     - in
     - 1, 1
     - , async
     - SerDes receive clock (1280 ps) and its reset
   * - ``link_tx_clk``, ``link_tx_rst_n``
     - in
     - 1, 1
     - , async
     - SerDes transmit clock (1280 ps) and its reset
   * - ``chain_head``
     - in
     - 1
     - static
     - this chip starts the chain and has no upstream
   * - ``chain_tail``
     - in
     - 1
     - static
     - this chip ends the chain and drives the LLR stream
   * - ``chip_index``
     - in
     - 1
     - static
     - high bit of the four node IDs
   * - ``fft0_*`` to ``fft3_*``
     - as the node
     - 
     - core
     - FFT stream of ``u_node0`` to ``u_node3``, the node's five signals
   * - ``coef_tdata``, ``_tvalid``, ``_tlast``
     - in
     - 64, 1, 1
     - core
     - coefficient stream of the chip, ``tlast`` on each node's last word
   * - ``coef_tready``
     - out
     - 1
     - core
     -
   * - ``coef_tuser``
     - in
     - 3
     - core
     - [1:0] node, [2] configuration word
   * - ``serdes_rx_data``
     - in
     - 128
     - link_rx
     - two chain data beats
   * - ``serdes_rx_valid``, ``_sop``, ``_sos``
     - in
     - 1, 1, 1
     - link_rx
     - word present, first word of a subcarrier, slot header word
   * - ``serdes_tx_data``
     - out
     - 128
     - link_tx
     - as ``serdes_rx_data``
   * - ``serdes_tx_valid``, ``_sop``, ``_sos``
     - out
     - 1, 1, 1
     - link_tx
     - as ``serdes_rx_*``
   * - ``llr_tdata``
     - out
     - 64
     - core
     - eight LLRs of one user
   * - ``llr_tvalid``, ``llr_tlast``
     - out
     - 1, 1
     - core
     - ``tlast`` on the last user of a subcarrier
   * - ``llr_tready``
     - in
     - 1
     - core
     -
   * - ``llr_tuser``
     - out
     - 3
     - core
     - user
   * - ``status_*``
     - out
     - 1 each
     - core
     - see Status outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - core, static
     - as the node
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - see meaning
     - bits 0 to 15 run through the four nodes, 16 and 17 are top ``core_clk`` chains, 18 is
       ``link_rx_clk`` and 19 ``link_tx_clk``

Streams
=======

FFT stream
----------

A subcarrier is four beats. Beat b carries antennas 2b and 2b + 1.

.. list-table::
   :header-rows: 1

   * - bits
     - ``[15:0]``
     - ``[31:16]``
     - ``[47:32]``
     - ``[63:48]``
   * - content
     - I of antenna 2b
     - Q of antenna 2b
     - I of antenna 2b + 1
     - Q of antenna 2b + 1

``fft_tuser`` is constant over a symbol, and ``fft_tlast`` marks the last beat of a symbol. Subcarrier k of
a symbol (from 0) uses PRB pair min(first + k div 24, last) of the active configuration. A symbol must
carry at least 24 (last - first) + 1 subcarriers, so that every pair of the range is loaded once in each
symbol. The four FFT streams of a chip carry the same sequence of symbols, with the same lengths and flags.
Their timing is independent.

Node coefficient stream
-----------------------

A node's data for one slot is a header word followed by 44 words for each pair of its range, in pair
order, with ``coef_tlast`` on the last word. The header carries the first pair of the range in bits
[7:0], and its other bits are zero and ignored. The words that follow belong to pairs first, first + 1
and so on. The first word after reset, and the first word after a ``tlast``, is a header. The entry
layout of the 44 words is in the Detector plan, section Coefficient store.

Top coefficient stream
----------------------

``coef_tuser[2]`` marks a configuration word, which goes to the chain source and whose ``[1:0]`` and
``coef_tlast`` are ignored. Other words go to the node named by ``coef_tuser[1:0]`` as that node's
coefficient stream, with ``coef_tlast`` on each node's last word. The four nodes of a chip share one PRB
range. A slot is sent in this order:

#. the configuration words for nodes 3, 2, 1 and 0,
#. the header words of nodes 0 to 3,
#. for each pair p of the range, the 44 words of node 0, then of nodes 1, 2 and 3, before any word of
   pair p + 1.

The stream is held while the addressed node or the chain source is not ready, so one blocked node holds
all four. The chain source is not ready for a packet for node 3 while two earlier ones are outstanding at
the chain sink (Chain sink and SerDes transmit).

The configuration words of slot s + 1 may be sent only once every node of the chip has started slot s,
that is, has taken the first beat of slot s and made its configuration active. At the ports this holds
once every FFT port has taken the first beat of slot s's last data symbol. The engine sends them from
the start of slot s's last data symbol, which meets this rule. The coefficient hold does not enforce it,
because the words of slot s + 1 are accepted as soon as slot s's coefficients are in. A packet that
reaches a node earlier finds that node's pending configuration still full and is dropped with bit [0]
set (Configuration packets). The node then starts slot s, finds no pending configuration at the start of
slot s + 1, and its FFT ingress waits there until a packet for it arrives.

Chain beats
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - kind
     - unit
     - ``data``
   * - 0
     - eight beats, user 0 first, ``last`` on user 7
     - ``[63:40]`` I, ``[39:16]`` Q (24-bit signed), ``[15:0]`` weight sum (unsigned)
   * - 1
     - the same, for a subcarrier that starts a slot
     - as kind 0
   * - 2
     - one beat, ``last`` high
     - configuration packet or slot marker, below
   * - 3
     - one beat, ``last`` high
     - void subcarrier, whose data is ignored

The beats of a unit are never interleaved with another unit. A kind 1 subcarrier is always directly
preceded by a slot marker.

Configuration and marker beats
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - meaning
   * - ``[63:62]``
     - type: 0 node configuration, 1 slot marker, 2 and 3 reserved (forwarded, otherwise ignored)
   * - ``[61:59]``
     - node ID ``{chip_index, position}`` (type 0)
   * - ``[58:55]``
     - slot number bits 3:0 (types 0 and 1)
   * - ``[54:51]``
     - user count, 0 to 8 (type 0)
   * - ``[50:27]``
     - modulation of user u at ``[27 + 3u +: 3]``: 1 QPSK, 2 16-QAM, 3 64-QAM, 4 256-QAM, any other code
       gives zero LLRs (type 0)
   * - ``[26:19]``, ``[18:11]``
     - first and last PRB pair, 0 to 136, first <= last (type 0)
   * - ``[10:7]``
     - slot number bits 7:4 (types 0 and 1)
   * - ``[6:1]``
     - zero
   * - ``[0]``
     - dropped: set by the addressed node when its pending configuration was full (type 0)

A slot marker has zero in every bit but its type and slot number. Slot numbers are eight bits, counted
modulo 256, and consecutive slots carry consecutive numbers. Slot a is later than slot b when (a - b) mod
256 is 1 to 127, and earlier when it is 128 to 255. The two chips must therefore stay fewer than 128 slots
apart. The upstream's lag is bounded by the rule that it deliver each subcarrier within the loss count
(section Deskew buffer and chain source), some 94 subcarriers. Its lead has no such bound. An upstream that
runs on while the local FFT streams pause, or while ``llr_tready`` stalls the chain (section LLR stream),
can lead by 128 slots or more, and slots 256 apart can then be summed. Configuration words on the top
coefficient stream have this layout with bit [0] clear.

SerDes words
------------

A subcarrier is four words. Word j (0 to 3) carries data beat 2j in ``[63:0]`` and beat 2j + 1 in
``[127:64]``, with ``sop`` on word 0. A subcarrier that starts a slot is directly preceded by a header word
with ``sos`` high and ``sop`` low, whose ``[7:0]`` hold the slot number and whose other bits are zero. A
word with ``valid`` low carries nothing, and gaps may fall anywhere. Only whole subcarriers are sent, except
at a reset of the transmit side, and after a reset or an overflow the transmit side resumes with a header
word. The link must deliver every word that it sends. The deskew buffer recognizes a subcarrier cut short
and a subcarrier whose first word is missing (section Deskew buffer and chain source), but not a subcarrier
lost whole or words lost across a subcarrier boundary.

LLR stream
----------

On the tail chip each subcarrier gives one beat for each user u below the user count, in user order, with
``llr_tuser`` = u and ``llr_tlast`` on the last. A user count above 8 counts as 8. For m bits a dimension (modulation code m), LLR i lies in
``llr_tdata[8i +: 8]`` for i below 2m, and the other bytes are zero. A positive LLR means bit 0.

.. list-table::
   :header-rows: 1

   * - LLR i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - value
     - L0(I)
     - L0(Q)
     - L1(I)
     - L1(Q)
     - L2(I)
     - L2(Q)
     - L3(I)
     - L3(Q)

A beat whose weight sum is zero carries zero LLRs. A chip with ``chain_tail`` low keeps ``llr_tvalid`` low.
While ``llr_tready`` is low the tail pipeline, the chain and the FFT streams stall in turn. The SerDes
does not stall, so on a tail chip with an upstream the deskew buffer overflows once 129 subcarriers wait
in it (section Deskew buffer and chain source). The chain joins again only at a slot start that arrives
while the upstream leads by fewer subcarriers than the buffer holds.

Status outputs
==============

All are registered in ``core_clk`` and stay set until a core reset, except ``status_rx_lost``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - set when
   * - ``status_rx_overflow``
     - the first word of a subcarrier found the deskew buffer full
   * - ``status_rx_lost``
     - (level) the chain source of a non-head chip is in the lost state (Deskew buffer and chain source)
       and sends void beats, which includes the time that ``core_rst_n`` is held
   * - ``status_cfg_dropped``
     - a configuration packet with its dropped bit set reached the chain sink
   * - ``status_tx_overflow``
     - the transmit FIFO had no room for a whole subcarrier outside a discard
   * - ``status_wsum_zero``
     - a beat of a user below the user count reached the normalizer with a weight sum of zero

Where requests meet
===================

Coefficient store
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a bank load and a coefficient write meet on one macro
     - the load reads and the write waits. In the load's first cycle every macro reads, and in its second
       only writes to the four macros that are not read go ahead. A waiting word stays in the store's
       two-word input buffer, and ``coef_tready`` falls only when that buffer is full
   * - words of pair p arrive while p is FULL
     - at most two of them wait in the input buffer, and ``coef_tready`` is low for the rest until p
       becomes EMPTY
   * - a bank load of pair p while p is EMPTY
     - the load waits, and the FFT ingress stalls, until p is FULL
   * - pair p becomes FULL
     - when its 44th word is written
   * - pair p becomes EMPTY
     - once both halves of its entry have been loaded into a bank for a symbol with ``fft_tuser[1]``
       high. The second half is in at the latest when the inverse of that symbol's first subcarrier of
       pair p starts, two windows after the subcarrier is taken, and the pair is EMPTY within three
       cycles of that
   * - after reset
     - every pair is EMPTY, and the stored words are not used again

A word of a pair that the running slot does not use is accepted at once, so a wider or moved range and the
first slot after reset never wait. A pair that is written but never loaded by a last data symbol stays
FULL, and the next words for it are held until such a load.

Configuration packets
---------------------

The addressed node copies a type 0 packet into its pending configuration when the pending configuration is
empty. When it is full, the packet is dropped and forwarded with bit [0] set. A packet that arrives in the
cycle in which the pending configuration becomes active still finds it full and is dropped. Either way
the packet leaves on ``chain_out`` otherwise unchanged, between subcarriers. The pending configuration
becomes active, and empty, at the first beat of a symbol with ``fft_tuser[0]`` high. The FFT ingress holds
that beat until the pending configuration is valid.

Slot alignment
--------------

The join looks at one chain unit and at most one complete local estimate (eight beats, with its slot-start
flag, end flag and slot number). The end flag marks the estimate of the last subcarrier of a symbol with
``fft_tuser[1]`` high. The join keeps the slot number of the last marker (``chain_slot``), whether one has
been seen since reset (``known``), whether the chain is being discarded (``drop``), and the slot of the
last local estimate that left with its end flag (``finished``, valid once one has left since reset).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - chain unit at the head
     - outcome
   * - slot marker
     - consumed and not forwarded. ``chain_slot`` takes its number, ``known`` is set and ``drop`` cleared
   * - configuration packet or reserved type
     - forwarded between subcarriers
   * - void beat, local estimate complete
     - the local estimate goes out alone, and the void is consumed
   * - void beat, no local estimate
     - the void is discarded
   * - data, with ``known`` clear or ``drop`` set
     - the chain subcarrier is discarded, and a complete local estimate that does not start a slot goes
       out alone with it
   * - data, no local estimate, chain slot equal to or earlier than ``finished``
     - the chain subcarrier is discarded and ``drop`` is set
   * - data, no local estimate, otherwise
     - the join waits
   * - data, chain slot later than local slot
     - the local estimate goes out alone, and the chain subcarrier stays at the head
   * - data, chain slot earlier than local slot
     - the chain subcarrier is discarded and ``drop`` is set. A local estimate that does not start a slot
       goes out alone with it
   * - data, same slot, both start a slot or neither does
     - the sum goes out, and both are consumed
   * - data, same slot, only one of them starts the slot
     - the chain subcarrier is discarded and ``drop`` is set. A local estimate that does not start a slot
       goes out alone with it

A discarded chain subcarrier thus counts as a void for a local estimate that does not start a slot. A
local estimate that starts a slot goes out only as a sum after the marker of its own slot, alone against
a later chain slot, or alone against a void. Every output subcarrier whose local estimate starts a slot
is preceded by a marker with the local slot number, and its beats have kind 1, whether it goes out alone
or as a sum. Reset clears ``known``, ``drop`` and ``finished``.

Chain data of a finished slot never waits, because every local estimate of that slot has left and the next
one, a slot start, can be waiting at the FFT ingress for a configuration packet that sits behind that data
on the chain. Once a local estimate arrives the same subcarrier would be discarded anyway, so the rule
changes when the discard happens and not what leaves the node. It relies on the symbol with
``fft_tuser[1]`` high being the last symbol of its slot, so that the next symbol starts a slot.

Deskew buffer and chain source
------------------------------

The deskew macros hold 128 subcarriers, and the read side holds one more that it has taken from them, so
up to 129 subcarriers wait before an overflow. The write side judges the macros full by its copy of the
read pointer, so an overflow can also come with a few subcarriers fewer waiting.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a subcarrier's first word finds the macros full, by the write side's copy of the read pointer,
       which trails the read side by its crossing
     - overflow: ``status_rx_overflow`` is set, and words are discarded up to the next header word
   * - a header word, or a first word, arrives before the current subcarrier's fourth word
     - the incomplete subcarrier is abandoned and the new one takes its place. After a first word the new
       entry is flagged as following a gap and does not start a slot, even where the abandoned one did
   * - an entry flagged as following a gap reaches the head of the buffer in the normal state
     - the chain source enters the lost state and discards the entry, so the local subcarriers of the rest
       of that slot leave alone, and those of the next slot too when its first one is complete before that
       slot's start reaches the head of the buffer. No status is latched. Such an entry never ends the lost
       state, because it never starts a slot. Only faulty link input leads to a gap
   * - a loss while a subcarrier is being forwarded
     - the subcarrier is completed from the buffer, except at a receive-side reset (below)
   * - a word that is neither a header nor a first word arrives outside a subcarrier, and outside a
       discard
     - it is ignored, and the next entry is flagged as following a gap unless a header word comes first.
       That entry does not start a slot
   * - the buffer is empty and the chain source is in normal state
     - the chain source waits, and the nodes' joins wait with it
   * - the buffer is empty on the head chip or in the lost state
     - the chain source sends a void beat
   * - a configuration word and a chain unit are both ready
     - the configuration packet goes first, between units. A packet for node 3 that must wait for a place
       at the chain sink lets the chain unit pass
   * - an upstream slot start of slot s on a non-head chip
     - forwarded only once a node 0 packet has been inserted since reset and the last one is for slot s
       or later. Until then the chain
       source sends void beats, because the local subcarriers still ahead of that start have no upstream
       partner left
   * - the head chip
     - the deskew buffer is drained and its data discarded
   * - the receive side is reset while a subcarrier is being forwarded
     - the rest of that subcarrier is sent as zero beats, so node 0 sees only whole subcarriers. On the tail
       chip the first users of that subcarrier carry the upstream sum and the rest the local estimate
       alone, each with its own weight sum

The chain source of a non-head chip leaves reset in the lost state. In that state it sends void beats and
discards every deskew entry that was written before the latest loss, and every entry that does not start
a slot. It returns to the normal state at the first slot-start entry written after the latest loss.

A loss is a core reset, a receive-side reset, a deskew overflow, or the loss count running out. A reset
clears both pointers of the deskew buffer, so no entry from before it remains. After an overflow an entry
counts as written after it when its header word arrived after the first word that found the buffer full,
since the write side discards words up to that header. The loss count runs out when the deskew buffer has
stayed empty for that many core cycles, counted from the first ``fft0`` beat that found it empty, and
every entry after that is written after the loss. Any entry in the buffer ends the count, and a gap in
which ``fft0`` carries no beat does not start one. The upstream chip and the link must therefore deliver
each subcarrier less than the loss count after the local FFT streams.

The loss count follows the lane count L and its window W = ceil(128/L): it is 93 windows rounded up to
16 cycles, (93 W + 15) div 16 x 16, so that a tail chip whose upstream keeps its timeline through an
outage is some 85 subcarriers behind it when the loss is declared, within the deskew buffer's 128
(Detector plan, section Upstream loss count).

.. list-table::
   :header-rows: 1

   * - L
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - W (cycles)
     - 22
     - 19
     - 16
     - 15
     - 13
     - 12
     - 11
     - 10
   * - loss count (cycles)
     - 2,048
     - 1,776
     - 1,488
     - 1,408
     - 1,216
     - 1,120
     - 1,024
     - 944

The release (L = 6) has 2,048 cycles (1.48 us at 1382.4 MHz) and the 100 MHz derivative (L = 10) 1,216
(0.88 us).

Chain sink and SerDes transmit
------------------------------

The sink consumes every configuration and marker beat. It queues the type 0 packets for node
``{chip_index, 3}`` that node 3 took, that is, those with bit [0] clear, in arrival order. The oldest
becomes active on the first beat of a kind 1 subcarrier and leaves the queue. On the tail chip the beats
of users at or above the active user count are consumed without an LLR beat.

The queue holds two packets. In a slot of one data symbol the packets of slot s + 1 follow the first beat
of slot s so closely that they reach the sink while slot s's first subcarrier is still being computed in
the nodes. A third can arrive when the first subcarriers of two slots are still on their way, as in slots
of a few subcarriers on a tail chip whose upstream lags. The chain source therefore counts the packets for
node 3 that are outstanding, from the cycle it inserts one until the sink takes the slot start that
activates it or takes it with bit [0] set. It holds a packet for node 3 while two are outstanding, and
the place that the sink frees reaches it five cycles later.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - the packet of slot s + 1 arrives before the first kind 1 subcarrier of slot s
     - it waits in the queue behind slot s's packet, and slot s is demapped with its own user count and
       modulations
   * - a packet for node 3 while two are outstanding
     - it waits in the chain source, and chain units pass it. The configuration words behind it wait too,
       so ``coef_tready`` falls once the coefficient slices are full. Nothing is dropped
   * - a packet for node 3 with bit [0] set
     - it is not queued, sets ``status_cfg_dropped`` and frees its place
   * - a slot start
     - it finds its own packet at the head of the queue, because node 3 starts a slot only with a packet
       that it took, and that packet leaves node 3 ahead of the slot's first subcarrier

On a non-tail chip data goes to the transmit FIFO of 16 words. A subcarrier is taken only when all its
words fit, four or, with its header, five. A subcarrier that does not fit is dropped whole and sets
``status_tx_overflow``, and the FIFO then takes nothing until a kind 1 subcarrier finds room. The link
side sends a word on every edge at which the FIFO holds one.

Resets
======

Each reset is active low and asserted asynchronously. It must be held for at least 24 ns. Both link clocks
must run through the power-up reset on every chip, also where the chip does not use one of them; such a
clock may stop afterwards. No port accepts or offers a transfer while the logic behind it is in reset. Every
``ready`` and ``valid`` output is gated by the synchronized reset, so it falls as soon as the reset port
falls and stays low at least until the second rising edge of its clock after the port rises. A source may
offer a beat in any cycle after that, and the port's ``ready`` tells when it is taken.

At the top the ``ready`` of the FFT and coefficient ports rises no earlier than the fourth rising edge of
``core_clk`` after ``core_rst_n`` rises, because the slice behind each port leaves reset a cycle after
its synchronizer and raises its registered ``ready`` a cycle after that. The groups of top logic have
synchronizers of their own, so two ports may open a cycle apart.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - effect
   * - ``core_rst_n`` at the node
     - clears every FULL bit, both banks' validity, the ``y`` buffers, the local FIFO, the pending and
       active configuration and the join's ``known``, ``drop`` and ``finished``. The next coefficient word
       is a header, and FFT symbols are taken and discarded up to the first that starts a slot
   * - ``core_rst_n`` at the top
     - resets all four nodes as above, the slices, the distributor, the chain source (lost state), the
       chain sink, the normalizer and the demapper, and with them both pointers of the deskew buffer and
       of the transmit FIFO
   * - ``link_rx_rst_n``
     - clears both pointers of the deskew buffer and puts the chain source into the lost state, which
       completes a subcarrier in flight with zero beats. The write side then discards words up to the next
       header word
   * - ``link_tx_rst_n``
     - clears both pointers of the transmit FIFO. The core side discards beats up to the next slot start,
       and the link resumes with a header word

After a reset of its receiver every stream source must start again at a unit boundary. An FFT source
starts at a slot start, and the coefficient source with a header word.
