=============
Detector plan
=============

nampa-mud is the uplink detector of a massive-MIMO radio unit. It combines 64 antennas for eight users
(layers) across two chained chips. Each chip holds four node partitions, one for each cluster of eight
antennas, and a fusion top. A node equalizes its own cluster for every subcarrier, weights each user's
estimate by its SINR weight and adds it to the partial sum that arrives on the chain from the node to its
west. The last node of a chip hands the sum to the downstream chip over the SerDes. On the tail chip the
top divides the sum by the weight sum and soft-demaps it into LLRs for the LDPC decoder.

We close the design on ASAP7 at the long-life grade, with the core clock at 1382.4 MHz (45 x 30.72 MHz).
The ports, stream formats and the outcome of every collision are specified in the Interface
specification. This plan gives the architecture, the arithmetic, the floorplan and clocking, and derives
the main sizes and margins.

Levels and clocks
=================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - value
   * - partition
     - ``mud_node``, hardened once and placed four times as ``u_node0`` to ``u_node3``, west to east in
       chain order
   * - top
     - ``mud_top``
   * - sizing parameter
     - ``LANES`` (L) in ``mud_pkg``, set to 6, the value of the accepted range (6 to 13) whose size
       comes nearest the specification's 325,000 cells in all (section Throughput and size)
   * - core clock
     - ``core_clk``, 723.38 ps, at both levels
   * - link clocks
     - ``link_rx_clk`` and ``link_tx_clk``, 1280 ps (781.25 MHz), top only, asynchronous to the core and to
       each other
   * - scan shift
     - mode ``shift``, every clock at 10 ns from its own port, ``scan_en`` and ``test_mode`` high
   * - resets
     - ``core_rst_n``, ``link_rx_rst_n``, ``link_tx_rst_n``, active low

The SerDes gives separate receive and transmit parallel clocks, so the top has two link clocks, each local
to its own edge of the die. A node has only ``core_clk``.

Node
====

Data flow
---------

A subcarrier arrives as four beats of the node's FFT stream, two antennas a beat. The node performs 128
complex MACs on it: 64 for the matched filter ``z = H^H y`` and 64 for the Gram inverse ``x = G^-1 z``.
With L lanes a subcarrier takes a window of W = ceil(128/L) cycles, which is 22 at L = 6.

We order the MACs term-major. Op ``o = 16 t + s`` has term ``t`` (0 to 7) and sum ``s`` (0 to 15). Sums 0
to 7 are ``z`` of subcarrier n, and sums 8 to 15 are ``x`` of subcarrier n - 2. Op ``o`` runs in cycle
``o div L`` of the window on lane ``o mod L``. For L up to 16 the L ops of one cycle belong to L different
sums, so each of the 16 accumulators takes at most one product a cycle through an L-to-16 select. At
L = 6 the last cycle of a window holds only ops 126 and 127, and the other four lanes idle in it. The
inverse uses ``z`` of subcarrier n - 2, because ``z`` of n - 1 is still in the multiplier pipeline when
window n starts, and ``z`` is double-buffered for that reason.

Every op carries a conjugate bit. It is set for every H product and for Gram-inverse products whose entry
lies in the lower triangle, which is not stored. A window runs whenever a new ``y`` is ready or inverse
and weighting work is still pending, so the last two subcarriers of a symbol leave without waiting for the
next symbol. The estimate output has no back pressure, so a window that carries a subcarrier's inverse
starts only with a free place for its estimate in the join's local FIFO of four subcarriers. Taking that
credit at the inverse window and not when ``y`` is taken keeps it held for about W + 26 cycles. At W = 22
that is 48 cycles, a little over two windows, which four credits cover.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - function
   * - FFT ingress
     - ``mud_fft_ingress``
     - accepts the FFT stream, builds ``y`` (double-buffered), counts symbol, subcarrier and PRB pair,
       loads the pair's coefficients into a bank and stalls until they are there
   * - coefficient store
     - ``mud_coef_store``
     - 24 ``mud_sram_256x64`` wrappers, write packer, two-cycle pair reader, per-pair FULL state
   * - coefficient bank
     - ``mud_coef_bank``
     - two 2,816-bit banks (ping-pong), each loaded in two halves, read directly by the lanes and the
       weighting
   * - sequencer
     - ``mud_sequencer``
     - window counter, static schedule for L, local FIFO credits
   * - lanes
     - ``mud_lane_array``, ``mud_cmac_lane``
     - L complex MAC lanes, 16-bit coefficient by 18-bit data, conjugate on the coefficient operand
   * - accumulators
     - ``mud_accumulate``
     - 16 complex accumulators, rounding and saturation of ``z`` and ``x``
   * - weighting
     - ``mud_weight``
     - ``wt_u x_u`` for the eight users, passes ``wt_u`` on
   * - chain join
     - ``mud_chain_join``
     - chain input skid buffer, local estimate FIFO of four subcarriers, slot alignment, adder, output
       register, configuration forwarding and slot markers
   * - configuration
     - ``mud_node_config``
     - pending and active configuration, node ID compare

At a PRB-pair boundary the matched filter already uses the new pair while the inverse and the weighting
still use the old one. H, the Gram inverse and the weights therefore carry separate bank selects. A pair
covers 24 subcarriers, but the last pair of a symbol may hold only one, so three pairs can be in use at
once: the one before the last pair, still in its inverse, the last pair, and the next symbol's first
pair. We therefore load each bank in two halves at different times:

* The channel half (H) is read only in the window that takes the subcarrier. A bank is given its next
  pair, and its channel half loaded, once no window reads that half and the bank's own pair is complete
  and released.
* The high half (the Gram inverse and the weights) is read in the window two later. The weighting copies
  the record's eight weights in the cycle after that window, so the half is free once every subcarrier
  taken before the bank's new pair has passed its inverse window. It is loaded then, and a window that
  carries an inverse waits until the high half holds its subcarrier's pair.
* A symbol of one pair that follows one of the same slot keeps its bank, so short one-pair symbols need
  no loads inside a slot.

A load decided in a given cycle lands at least seven cycles later, so each half counts as free from the
last four cycles of the window that reads it. The store starts one read every six cycles, and the ingress
requests the next half as soon as the last is granted. The tightest case is a last pair of one subcarrier
n + 1 after subcarrier n of the pair before: the next symbol's first pair goes into n's bank, its channel
half is ready W - 9 cycles before subcarrier n + 2 is taken, and its high half W - 8 cycles before that
subcarrier's inverse window starts. At W = 13 that leaves 4 and 5 cycles, at W = 22 13 and 14, so the rate
holds across every symbol start for every symbol length that the specification allows. A slot's first
pair is not loaded ahead, but the slot's first beat waits at the ingress while the last two subcarriers
before it are still buffered, so the same margins hold at a slot start once its configuration is pending
and its pair is FULL. Slots of one subcarrier load both halves of a new pair for each subcarrier, two
reads of six cycles in a window, which W = 13 and W = 22 allow. At W = 12 and 10 (L = 11 and 13, not
built) they do not fit, and slots of one subcarrier lose up to 2 and 10 cycles at a slot start.

Throughput and size
-------------------

A node finishes one subcarrier every W = ceil(128/L) cycles in steady state. The specification accepts
any L from 6 to 13 and sets the design at about 75,000 cells a node and 325,000 in all, so L is chosen by
size. The table gives the rate at 1382.4 MHz for each L, and the node's cells from synthesis of the node
alone with only ``LANES`` changed, on the RTL of c137918 (run 7). Cells in all count four nodes and the
top's 24,061 cells at that RTL.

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
   * - M subcarriers/s
     - 62.8
     - 72.8
     - 86.4
     - 92.2
     - 106.3
     - 115.2
     - 125.7
     - 138.2
   * - node cells
     - 73,259
     - 82,066
     - 80,077
     - 90,997
     - 92,375
     - 98,914
     - 98,773
     - 107,554
   * - cells in all
     - 317,097
     - 352,325
     - 344,369
     - 388,049
     - 393,561
     - 419,717
     - 419,153
     - 454,277

We set L = 6. Its 317,097 cells lie 2.4% under 325,000, the nearest of the range. L = 8 and L = 7 come to
344,369 and 352,325 (6% and 8% over), and L = 12, the value first planned, to 419,153 (29% over). An
earlier synthesis of the RTL of the first full pass (70caa52) gave a little more at L = 6 (73,312 cells a
node, a top of 24,048 and 317,296 in all), before the reset synchronizers' bypass was built from kit cells.

At L = 6 a node handles 62.8 M subcarriers/s. A 60 MHz carrier at 30 kHz spacing needs 1,944
subcarriers in each of 28,000 symbols a second, which is 54.4 M subcarriers/s, so carriers up to 60 MHz
are served. A 100 MHz carrier needs 3,276 subcarriers a symbol (91.7 M subcarriers/s) and is not served
at this L.

The chain carries eight data beats in every 22 cycles, and the 14 idle beats carry slot markers and
configuration packets. The SerDes moves two beats a word at 781.25 MHz, which is 1,562.5 M beats/s
against at most 1,382.4 M on the chain.

Arithmetic
----------

The formats below are bit-exact, and the model implements exactly them. rnd(a, k) is (a + 2^(k-1)) >> k
with an arithmetic shift, and sat(a, n) clamps to the signed n-bit range. I and Q are treated alike.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - quantity
     - format
     - rule
   * - ``y_t``, antenna t
     - 16-bit signed
     - from the FFT stream
   * - ``H[t][s]``
     - 12-bit signed
     - antenna t, user s
   * - ``G[k]``
     - 16-bit signed
     - upper triangle of the Hermitian inverse, k(i, j) row-major over i = 0..7, j = i..7, so k(0,0) = 0,
       k(0,7) = 7, k(1,1) = 8 and k(7,7) = 35
   * - ``w_s``
     - 16-bit unsigned
     - SINR weight, of which the node uses only ``wt_s = w_s >> 3`` (0 to 8,191)
   * - ``z_s``
     - 18-bit signed
     - sat(rnd(sum over t of conj(H[t][s]) y_t, 11), 18)
   * - ``x_i``
     - 18-bit signed
     - sat(rnd(sum over j of C(i, j) z_j, 13), 18), with C(i, j) = G[k(i, j)] for j >= i and
       conj(G[k(j, i)]) for j < i, diagonal entries used as stored
   * - ``e_i``
     - 21-bit signed in a 24-bit field
     - rnd(wt_i x_i, 10), never saturated
   * - chain I and Q
     - 24-bit two's complement
     - I_out = I_chain + e_I, wrapping
   * - weight sum
     - 16-bit unsigned
     - wsum_out = wsum_chain + wt, wrapping

The lanes take a 16-bit coefficient operand (H sign-extended from 12 bits) and an 18-bit data operand
(``y`` sign-extended from 16 bits). Product sums are exact, and the accumulators are 38 bits wide, which
holds eight products of 16 by 18 bits with a sign to spare.

The ranges close without saturation at the chain. Since ``wt`` is below 2^13 and ``|x|`` at most 2^17,
``|e|`` is at most 1,048,448, inside 21 bits. Eight nodes give at most 8,387,584, inside 24 bits, and
weight sums of at most 8 x 8,191 = 65,528, inside 16 bits. A local estimate that leaves alone is added to
zero.

Coefficient store
-----------------

One PRB pair's entry is 2,816 bits, sent as 44 words of 64 bits. Word w is bits ``[64w +: 64]`` of the
entry.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - field
     - words
     - bits
     - contents
   * - H
     - 0 to 23
     - ``[0 +: 1536]``
     - element e = 8t + s at ``[24e +: 24]``, I in ``[11:0]``, Q in ``[23:12]``
   * - G
     - 24 to 41
     - ``[1536 +: 1152]``
     - entry k at ``[1536 + 32k +: 32]``, I in ``[15:0]``, Q in ``[31:16]``
   * - weights
     - 42 and 43
     - ``[2688 +: 128]``
     - ``w_s`` at ``[2688 + 16s +: 16]``

The store holds one slot of up to 137 pairs, 6,028 words in the 6,144 of 24 macros of 256 x 64 bits.
Word g = 44p + w of pair p lies in macro g mod 24 at row g div 24, so rows reach 251. The 44 words of a
pair fall into 24 consecutive macros and then 20 more, and one pair is read in two cycles with each macro
at its own address. Each macro output is registered beside the macro before it reaches the bank.

The preprocessing engine writes the next slot's entries behind the sweep of the current slot's last data
symbol. Each pair has a FULL bit. A pair becomes FULL when its 44th word is written, and becomes EMPTY once
both halves have been loaded into a bank for the slot's last data symbol. The ingress loads the first pair
of the next symbol ahead of time, and releases it only when that symbol turns out to be the last data
symbol. Words of a pair are accepted only while the pair is EMPTY, and a bank load waits until its pair is
FULL. A write therefore never overtakes the sweep that still needs the old entry, and a pair that the
current slot does not use is written at once. A waiting load holds the store's read port, so the ingress
does not request a channel half while the other bank still owes the release of the same pair. The store
judges a load against the FULL bit with a release of the same pair in that cycle already applied, so a
load requested together with the release waits for the next slot's words. The exact
outcomes are in the Interface specification, section Coefficient store.

The top sends the four nodes' words pair by pair (Interface specification, section Top coefficient
stream), so the write of a pair keeps pace with the sweep. A pair's 176 words take 176 cycles of the
shared stream, well inside the 528 cycles (24 subcarriers at W = 22) in which the last data symbol sweeps
that pair.

Chain link and join
-------------------

A chain beat is one user's partial sum (24-bit I, 24-bit Q, 16-bit weight sum), and eight beats make a
subcarrier. Idle beats carry one-beat configuration packets and slot markers. Void beats come only from
the chain source: on a head chip, on a chip that has lost its upstream, and while an upstream slot start
waits for its configuration packet at node 0. Both ends of every chain port are registered and the
receiver holds a two-entry skid buffer, so ``ready`` is a register too.

The join pairs each subcarrier on the chain with the local estimate of the same subcarrier. The pairing
cannot rely on counting, because an upstream loss, a reset of one chip or a dropped deskew entry shifts
the chain against the local stream. We carry the slot instead. Every node emits a slot marker with its
local slot number just before each subcarrier that starts a slot, and the downstream join keeps the
number of the last marker it consumed. A chain subcarrier is added to a local one only when the slot
numbers and the slot-start flags agree. A chain slot that is ahead waits while the local estimates go out
alone, and a chain subcarrier that is behind, or that starts a slot the local side has already begun, is
discarded together with the rest of its slot. Each discarded chain subcarrier lets one waiting local
estimate out alone, so the local side does not stall behind a chain that it cannot use. A local estimate
that starts a slot is the exception. It waits for the chain's marker of its own slot, so that the two
realign there instead of drifting apart for the following slots. A void beat lets one complete local estimate out alone and
is discarded when none is waiting, so a void can never stand in front of a configuration packet. Because
the join matches slots and not subcarriers, a void must never stand for a subcarrier whose upstream copy
is still coming, or every later sum of that slot would pair neighbours. For the same reason a subcarrier
that the link cuts short sends the chain source into the lost state up to the next slot start (Deskew
recovery). The rules and their outcomes are listed in the Interface specification, section Slot alignment.

Slot numbers are eight bits and count modulo 256, and a slot is later than another when the difference is
1 to 127. A slot may hold as few as one subcarrier, so the window must cover the distance between the
chips in subcarriers. The rule that the upstream deliver each subcarrier within the loss count keeps it
less than about 94 subcarriers behind the local side. Its lead has no bound of that kind. An upstream that
runs on while the local streams pause or the LLR stream stalls can lead by 128 slots or more, and its slot
starts then read as earlier, are discarded at the join while a local slot start waits, and pair with a
local slot 256 apart once the numbers meet. The Interface specification therefore requires the chips to
stay fewer than 128 slots apart, and nothing in the design enforces it (Design review, C-3).

Configuration packets carry the node ID, the slot number, the user count, the modulation of each user and
the PRB range of one slot. Each node copies the packet addressed to it into its pending configuration and
forwards every packet. A node never stalls the chain for a packet, so one that finds the pending
configuration still full is forwarded with its dropped bit set. The pending configuration becomes active
at the first beat of a symbol that starts a slot, and the FFT ingress waits there until it has one. The
node uses only the PRB range and the slot number. The user count and the modulations serve the tail
chip's demapper.

The chain sink queues node 3's packets two deep and activates the oldest at each slot start (Design
review, A-8). The engine sends slot s + 1's packets once every node has started slot s, so in a slot of one
data symbol they reach the sink before slot s's first subcarrier, which is still in the nodes. With short
slots on a tail chip whose upstream lags, a third can follow. The chain source counts node 3's packets
that the sink has not yet released and holds the next one while two are out, so the coefficient stream
waits instead of a configuration being lost. A release crosses the die through one register under each
node, as the coefficient words do.

A data beat that enters ``chain_in`` appears at ``chain_out`` three cycles later (input register, join,
output register) when its local estimate is already waiting. The nodes face each other across 12 um
channels, and only wire and buffers lie between one node's ``chain_out`` and the next node's
``chain_in``, so a hop is three cycles against the limit of four. The hop does not depend on L.

Top
===

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - module
     - function
   * - stream slices
     - ``mud_axis_slice``
     - two-entry register slice on each FFT stream, the coefficient stream and the LLR stream, beside the
       pins
   * - coefficient distributor
     - ``mud_coef_distributor``
     - routes coefficient words to the node named by ``coef_tuser[1:0]`` and configuration words to the
       chain source. The node words pass a chain of register slices, one under each node, so that every
       handshake stays between neighbours
   * - deskew buffer
     - ``mud_deskew``
     - SerDes receive side in ``link_rx_clk``, 8 ``mud_sram_2c_128x64`` wrappers, Gray pointers, read side
       in ``core_clk``
   * - chain source
     - ``mud_chain_source``
     - feeds ``u_node0`` from the deskew buffer, or with void beats on the head chip and after a loss, and
       inserts configuration packets
   * - chain sink
     - ``mud_chain_sink``
     - takes ``u_node3``'s output, keeps the tail configuration, sends data to the SerDes or to the
       normalizer
   * - SerDes transmit
     - ``mud_serdes_tx``
     - core-to-link FIFO of flops, two beats to a 128-bit word, header words
   * - normalizer
     - ``mud_normalize``
     - divides I and Q by the weight sum
   * - demapper
     - ``mud_demap``
     - LLRs for QPSK to 256-QAM in the simplified linear form of max-log

The deskew macros hold 128 subcarriers, subcarrier k at address k mod 128 and beat b in macro b, with its
slot-start flag, gap flag and eight-bit slot number in a 128 x 10-bit array of flops. At W = 22 it absorbs
2.04 us of skew between the chips (128 subcarriers of 15.9 ns). The read side holds one more subcarrier
that it has taken from the macros, so up to 129 wait before an overflow; the skew figures keep 128 as their
bound. Configuration packets do not cross chips, because each chip takes its own from its coefficient
stream. The straps ``chain_head``, ``chain_tail`` and ``chip_index`` set the chip's role, and node k gets
the ID ``{chip_index, k}``.

The SerDes has no back pressure. A deskew overflow is flagged and discarded up to the next slot header. In
normal operation the chain source waits for upstream data, because the upstream copy of a subcarrier
always arrives after the local one. It declares the upstream lost, and sends void beats, after an
overflow, after a reset of the receive side, or when its buffer has stayed empty for the loss count
(2,048 cycles, 1.48 us, at L = 6) while local data arrives on ``fft0``. It leaves that state at the first
upstream slot start written after the latest loss, because the slot in progress at an overflow has lost its
tail (Deskew recovery). On a tail chip it forwards an upstream slot only after inserting that slot's
configuration packet for node 0, which it inserts last of the chip's four.

Deskew recovery
---------------

After a reset, and after the loss count runs out, the buffer holds nothing from before the loss. After an
overflow it can hold up to 129 subcarriers from before it (128 in the macros and one in the read pipeline),
and a slot start among them must never end the lost state. The read side therefore keeps a loss boundary,
the write pointer as it stood at the overflow, and marks every entry ahead of it as stale as it reaches the
head. The write side does not move its pointer between the last subcarrier completed before the overflow
and the first one written after it, so that pointer value is exactly the boundary.

The boundary is taken from the synchronized write pointer at the third core edge after the overflow pulse
rises, and is exact because of the order of the two crossings:

- The overflow toggle and the published write pointer (Gray code) are both registers in ``link_rx_clk``.
  The pointer takes the boundary value no later than the link edge e at which the toggle flips, which is
  the case when the first word that finds the buffer full directly follows the last word of the previous
  subcarrier.
- Each crosses through a two-flop ``mud_sync``, within the crossing bound of one core period. Let c be the
  first core edge after e. The toggle is seen no earlier than edge c, so the pulse rises at edge c + 2 or
  later. The pointer reaches its first flop by edge c + 1, is held there by edge c + 2 even if that edge
  goes metastable, and is in the binary register by edge c + 4. Sampling at the third edge after the
  pulse (c + 5 at the earliest) therefore always sees it.
- A subcarrier written after the overflow needs a header word and four more words, so the published
  pointer moves again no earlier than six link cycles (7.68 ns) after e. The toggle is held by edge
  c + 2, the pulse rises by c + 4 and the capture samples a value settled by edge c + 6, which is at most
  seven core cycles (5.06 ns) after e.

This leaves more than 2.6 ns of margin at the specified clocks, before the new value's own two flops.
Between the pulse and the capture the head entry is held as stale, so no slot start is taken with the
previous boundary. Overflows in a row each take a boundary, and the last one stands. The read side counts
the stale entries down as they leave the head, so the chain source reads the stale flag from a register.

A first word that arrives before the fourth word of the subcarrier being filled puts its own subcarrier in
the same entry, and that entry is flagged as following a gap. The join pairs by slot, so no entry of that
slot may be forwarded after the gap. When a flagged entry reaches the head in the normal state, the chain
source enters the lost state, drops it and sends voids, and the local subcarriers of the rest of the slot
leave alone. The chain joins again at the next slot start, or at the one after it when the local side
has begun that slot first. A header word that cuts a subcarrier short needs no flag,
because the entry after it starts a slot. A subcarrier whose first word is missing leaves its other words
outside a subcarrier, where they are ignored, and the next entry is flagged in the same way and never
counts as a slot start. A subcarrier lost whole on the link leaves no trace in the buffer.

Normalizer and demapper
-----------------------

For a weight sum of zero the beat's LLRs are all zero. Otherwise the normalizer forms
``q = floor(|v| * 1024 / wsum)`` for I and Q, clamps it to 131,071 and restores the sign. The product
``wt x`` in every node and ``wt`` in the weight sum carry the same factor, so no rescaling is needed.

The demapper takes 8192 as the amplitude of a unit-energy symbol, so the preprocessing engine scales H and
the Gram inverse such that ``x`` comes out in that unit. The demapper uses the simplified linear form of
max-log below, with the Gray mapping of 3GPP TS 38.211 clause 5.1. For m bits a dimension (1 for QPSK up to
4 for 256-QAM) it uses D = 5793, 2591, 1264 and 628 (8192 / sqrt(E), E = 2, 10, 42, 170). For each dimension
with value v it forms ``L0 = v``, ``L1 = 2^(m-1) D - |L0|`` (m >= 2), ``L2 = 2^(m-2) D - |L1|`` (m >= 3) and
``L3 = 2^(m-3) D - |L2|`` (m = 4). Each LLR is ``clamp(rnd(L_k, 9 - m), -127, 127)``. The bit order and the
beat layout are in the Interface specification, section LLR stream.

Timing
======

Stage budget
------------

The grade is applied by one script that every SDC and the flow source, keyed on the corner's role. Each
derate is set once with its whole factor, because a second derate on the same objects replaces the first.

.. list-table::
   :header-rows: 1

   * - corner
     - cells late
     - cells early
     - SRAMs late
     - SRAMs early
     - nets late
     - nets early
   * - SS, 0.63 V, 100 C (setup)
     - 1.113
     - 0.95
     - 1.603
     - 0.90
     - 1.05
     - 0.95
   * - FF (hold)
     - 1.05
     - 0.95
     - 1.10
     - 0.710
     - 1.05
     - 0.95

At SS the cell factor is the 5% OCV times the 6% aging derate (1.05 x 1.06), and it applies to clock cells
as well as data cells. The SRAM macros' timing views are characterized at the typical corner only (0.7 V,
25 C, operating conditions tt_1.0_25.0). Their factors therefore also carry the kit cells' own step from
that corner: at SS the slowest, 1.44 (1.44 x 1.05 x 1.06 = 1.603), and at FF the fastest, 0.747 (0.747 x
0.95 = 0.710), from the first table entry of ``BUFx4_ASAP7_75t_L`` and of ``DFFHQNx1_ASAP7_75t_L``'s clock
to output, rise and fall (1.34 to 1.44 at SS, 0.75 to 0.79 at FF). The macros' own setup and hold checks
come from the same view and are not derated. An SRAM's real step may differ from the logic cells', so
every slack at SS or FF of a path that starts or ends at an SRAM, and with it each level's worst slack at
both corners, is an estimate.

A stage has the period T less the setup uncertainty U. The clock network takes its share where the
launch and capture branches part, because the launch branch is derated late and the capture branch early.
For a non-common clock latency ``Lnc`` the library delay left for data is

::

    B = (T - U - (1.113 - 0.95) Lnc) / 1.113

Inside a node the worst pairs of registers share the tree down to its last levels, and we take
``Lnc`` = 175 ps. Across a node boundary the two nodes share only the top's trunk, so ``Lnc`` is a node's
insertion delay and the top's branch, about 310 ps. The link clocks drive small trees in the strips.

.. list-table::
   :header-rows: 1

   * - clock and path
     - T (ps)
     - U (ps)
     - Lnc (ps)
     - B (ps)
   * - ``core_clk`` inside a node or inside the top
     - 723.38
     - 21.7
     - 175
     - 605
   * - ``core_clk`` across a node boundary
     - 723.38
     - 21.7
     - 310
     - 585
   * - ``link_rx_clk``, ``link_tx_clk``
     - 1280
     - 38.4
     - 100
     - 1,101
   * - every clock in ``shift``
     - 10,000
     - 300
     - 310
     - 8,670

At about 20 to 25 ps a gate at SS, a core stage holds 20 to 25 gate levels. An SRAM read stage spends
218 x 1.166 = 254 ps in the macro, and the output register beside the macro leaves the rest for a short
wire.

Transitions are limited to 60 ps on data nets and 35 ps on clock nets. The coefficient banks feed every
lane, so their outputs and the lanes' operand selects are buffered as trees from the start.

Node port budgets
-----------------

``chain_out`` is driven from a register and ``chain_in`` lands in a register, so a hop is one stage from
node to node. We give each side 60% of the period (434 ps) as its outside delay on every chain and scan
port, in both directions, with a minimum of 0.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - share of the hop stage
     - derated ps
     - contents
   * - sending node, register to ``chain_out`` pin
     - 267.7
     - 0.4 T less the setup uncertainty
   * - receiving node, ``chain_in`` pin to register
     - 267.7
     - the same
   * - clock derate across the boundary
     - 50.5
     - (1.113 - 0.95) x 310 ps
   * - channel, wire and buffers
     - 115.8
     - the rest of T - U = 701.7 ps

A 12 um wire on M4 or M5 costs a few picoseconds and a buffer about 25 ps, so the channel budget holds
three or four buffers and the skew between the two nodes' port registers. Each node's own run checks its
side, and flat timing of the whole chip checks the hop.

The FFT and coefficient ports of the node come from register slices in the top's south strip. We give
them 50% of the period outside the node, and the same to the ``ready`` outputs. ``node_id`` gets 50% too.
``scan_en`` and ``test_mode`` are static in mission mode and change only between shift cycles, so their
trees get the whole cycle. At the top the ports carry the specification's shares: 45% on the FFT
streams, 40% on the coefficient stream, 50% on the LLR stream and 40% each way on the SerDes ports. The
SerDes ports count from the clock at the pin, since the SerDes launches and captures on its own clock, and
every other port counts from the mean register arrival.

Floorplan
=========

Utilization counts standard cells, taps, end caps and macros over the core area, at the final layout.

Node outline
------------

The node is 1:1.15 (width to height) at 62% utilization. Repair and the clock tree add cells after the
floorplan is made, so the scan netlist's cell area is scaled by a growth factor g. For a total area A of
cells, macros, taps and end caps the outline is

::

    A = g A_scan + A_macros + A_taps
    W = sqrt(A / (0.62 x 1.15)),  H = 1.15 W

with W rounded up to 8 sites (0.432 um) and H rounded up to 8 rows (2.16 um), so that snapping never
takes the final utilization over 62%. The core fills the outline. The taps are counted after a first
placement of the rows and the outline is sized again with them.

At L = 12 the first placement grew the cell area by 1.55, and the outline was sized with g = 1.60 up to
run 7. At L = 6 the node of run 8 was sized with g = 1.51 and snapped to the nearest grid line, which gave
225.936 x 259.200 um. Its cells grew from 12,768 um2 in the scan netlist to 19,395 um2 in the final
layout, mostly in buffers for the 60 ps transition limit, the clock tree and the hold buffers, and it
ended at 62.24% utilization. We now size with the growth measured at that smaller outline, g = 1.52, and
round the outline up.

.. list-table::
   :header-rows: 1
   :widths: 52 20 28

   * - term
     - um2
     - source
   * - standard cells of the scan netlist at L = 6
     - 12,768
     - synthesis, run 7
   * - the same after repair, clock tree and hold buffers (x 1.52)
     - 19,407
     - growth measured in the final layout of run 8
   * - 24 ``fakeram_256x64`` of 16.72 x 42.0 um
     - 16,854
     - macro view
   * - 6,952 taps and end caps of 0.029 um2
     - 203
     - one tap per 25 um of row, end caps at row ends and macro halos
   * - A
     - 36,463
     -
   * - outline
     - 226.368 x 261.360 um (59,163.5 um2)
     - 61.6% once the growth is reached

The root of A / (0.62 x 1.15) is 226.14 um, which rounds up to 524 sites (226.368 um), and 1.15 times
that is 260.32 um, which rounds up to 121 rows (261.360 um). The floorplan built with g = 1.52 at 9bb9dc2
reports the same outline, and the final layout of run 9 reached 61.95%. Before the first synthesis the
estimate of 75,000 cells (11,000 um2 at the final layout) gave 198.72 x 228.96 um. The outline follows the
measured area through the same formula whenever synthesis changes.

The 24 macros stand in R0 or MY only, so their pins on the left edge (M4) always face the logic. A column
of five stands on the west edge (MY) and another on the east edge (R0), each stacked down from the north
edge over 210.4 um, which leaves 51.0 um at the south end of each column (run 9). Between them two rows of
seven stand along the north edge. The first macro of each row faces the west column across a pin channel,
the others stand back to back in pairs with a channel between facing pin edges, and the last channel
serves the east column. The channels carry a partial placement blockage of 40%, which keeps room for the
pins' wires and hold buffers. The lanes, banks and accumulators fill the centre, and the FFT ingress and
coefficient writer sit at the south edge beside their pins.

The chain runs from the west edge along the south of the node to the join at the east edge. Its pins and
the scan pins share one band under the macro columns, from 1.0 um up at a pitch of 0.192 um on M4, so the
85 pairs reach 17.3 um. Each ``chain_out`` or ``scan_out`` pin lies on the same track as its
``chain_in`` or ``scan_in`` partner, and in the top the pins of neighbouring nodes face each other straight
across the channel.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``chain_in_*``, ``scan_in[15:0]``
   * - east
     - ``chain_out_*``, ``scan_out[15:0]``
   * - south
     - ``core_clk`` (at the middle, M5), ``fft_*``, ``coef_*``, ``core_rst_n``, ``node_id``, ``scan_en``,
       ``test_mode``

Top outline
-----------

The top is 3:1, and its width is set by the row of nodes:

::

    W_top = 48 + 4 (12 + W_node) + 64
    H_top = W_top / 3
    south strip = H_top - 12 - H_node - 12

The width is rounded up to 8 sites and the height to the nearest 8 rows, and the node origins lie on the
0.048 um grid of M4 and M5 so that every node pin sits on a track. The node pitch is rounded down to that
grid, which keeps each channel at 12 um or less.

The 48 um west strip holds the deskew column and its logic. Its eight macros of 8.36 x 33.6 um stand in
MY, stacked down from the north edge over 269 um with their pins towards the strip's logic. The nodes
follow in R0, each after a 12 um channel. The 64 um east strip holds the chain sink, the SerDes transmit
FIFO, the normalizer and the demapper below the keep-out. The nodes sit 12 um below the north edge, or a
little less where that would put a node's north or south edge across a pair of the top's M6 straps
(section Power), and the south strip takes the rest of the height below a 12 um channel. It holds the
stream slices and the coefficient distributor. A soft placement blockage over the row of nodes keeps top
logic out of the channels and leaves them to the buffers that repair puts on the wires across them.

At the L = 6 node of 226.368 x 261.360 um the formulas give W_top = 48 + 4 x 238.368 + 64 = 1065.472 um,
rounded up to 1065.744 um, and H_top = 355.248 um, rounded to 354.240 um (3.009:1). The node pitch is
238.368 um, the nodes sit at y = 354.240 - 12 - 261.360 = 80.880 um, and the south strip is 68.88 um
high. The top's floorplan, built on that node, reports the same outline and positions (run 9).

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - size (um)
   * - die
     - 0
     - 0
     - 1065.744 x 354.240
   * - west strip
     - 0
     - 0
     - 48 x 354.240
   * - deskew column
     - 0
     - 85.440
     - 8.36 x 268.8
   * - ``u_node0`` to ``u_node3``
     - 60.000, 298.368, 536.736, 775.104
     - 80.880
     - 226.368 x 261.360 each
   * - south strip
     - 48
     - 0
     - 953.744 x 68.88
   * - east strip
     - 1001.744
     - 0
     - 64 x 294.240
   * - keep-out
     - 1005.744
     - 294.240
     - 60 x 60

Every gap between two nodes, or between a node and the die's north edge, the west strip or the south
strip, is 12 um, and only the strips hold top logic. ``u_node3`` ends at 1001.472 um, 0.27 um from the
east strip and 4.27 um short of the keep-out, which blocks placement and carries obstructions on M1 to M7.
No pin lies along the keep-out. The chain pins lie between 81.9 and 98.0 um above the die's south edge, so
the last hop from ``u_node3`` to the chain sink runs 196 um below the keep-out and needs no jog.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, below the deskew column
     - ``serdes_rx_*``, ``link_rx_clk``, ``link_rx_rst_n``
   * - east, below the keep-out less 12 um
     - ``serdes_tx_*``, ``link_tx_clk``, ``link_tx_rst_n``, ``llr_*``
   * - south
     - ``fft0_*`` to ``fft3_*`` (each under its node), ``core_clk`` (at the middle), ``coef_*``,
       ``core_rst_n``, straps, test ports, ``status_*``

Routing layers
--------------

The node routes M1 to M6 with its supply pins on M6. The top routes M1 to M7. Its supply mesh is on M8
(east to west, 1.5 um straps, each net's straps 5 um apart) and M9 (north to south, 1.6 um straps 10 um
apart), and it reaches each node's M6 pins through 0.544 um M7 straps. The M7 pitch is the node pitch
divided by 24 (9.932 um), so every node sees the same straps, with one strap of each net 0.272 um either
side of its centre line. Clock trunks, every clock net above the last buffer level, use only M5 and M6 in
the node and M6 and M7 at the top.

The node's SRAM pin edges keep 0.3 um from its M5 straps. A strap over a pin edge drops its cut on the
macro's supply bar 0.048 um inside the edge, within the M4 spacing of the router's wire on the pin beside
it. The top places no cut below M6 inside a node, so it reaches each node pin on the pin's own layer from
outside and its vias keep their spacing from those of the node's pin wires.

Outlines at RTL freeze
----------------------

The RTL is frozen at 39847e2, which sets ``LANES`` to 6 and changes nothing else. The first freeze, at
70caa52, held ``LANES`` = 12, and its 99,083-cell node put the design at 420,380 cells against the
specification's 325,000. The review of the first full pass (finding R-1) showed that the specification
sets the design at about 75,000 cells a node and 325,000 in all and lets L set the size. L = 6 comes
nearest (section Throughput and size).

From the freeze on, an RTL change needs a reason from a report, a review or a failing test, recorded with
the change. Nine changes have been made since, two of them for the derivative and five for a report of
four faults found on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - commit
     - change
     - reason
   * - 0cd47cc
     - the test-mode bypass of ``mud_reset_sync`` built from an AO22 and an inverter of the kit
     - review finding R-2. Synthesis mapped the bypass mux with a consensus term that ``test_mode`` = 0
       does not block, so in mission mode ``core_rst_n`` reached clock-gate enables and slice registers
       of the top past its synchronizers. Built from kit cells, the bypass has no such term.
   * - c137918
     - the chain sink queues node 3's packets two deep, and the chain source holds a third
     - Design review, A-8. In a slot of one data symbol the next slot's packet reached the sink first, and
       the slot was demapped with the next slot's user count and modulations.
   * - d4f2eca
     - ``LANES`` set by the define ``MUD_LANES`` (default 6)
     - the 100 MHz derivative at L = 10 (section Derivative at LANES = 10). Without the define the RTL is
       the release's, and synthesis of both levels gives netlists byte-identical to those of run 12.
   * - d4f2eca
     - the upstream loss count follows the lane count, 93 windows rounded up to 16 cycles
     - review finding D-1 (section Upstream loss count). It is 2,048 cycles at L = 6, as before, and the
       same byte-identical netlists show the release unchanged.
   * - 750ffb7
     - slot numbers of eight bits, later when the difference is 1 to 127
     - numbers compared modulo 16 summed slots 16 apart when slots of a few subcarriers put more than
       seven slots between the chips (section Chain link and join)
   * - 214b438
     - the deskew read side keeps a loss boundary, and the chain source rejoins only at a slot start
       written after the latest loss
     - the chain source rejoined at a slot start written before an overflow, so the upstream data after it
       were lost and the chip waited for a copy that the overflow had discarded (section Deskew recovery)
   * - c2785c7, 6063226
     - the entry after a subcarrier cut short on the link, or after the words of one whose first word is
       missing, is flagged, and the chain source goes lost at it
     - the rest of the slot was summed with neighbours' upstream copies, with no status (section Deskew
       recovery)
   * - c36a40b
     - each coefficient bank is loaded in two halves, and the weighting copies its weights
     - a symbol whose last pair held one to three subcarriers cost up to 48 cycles at the next symbol
       start (section Data flow)

The outlines below are those of the final flow, built from the frozen RTL with g = 1.52 and rounded up to
the grid (9bb9dc2), and the release run (run 9) reports them. An outline changes only with the flow and
leaves the RTL as it is. The outlines join the locked limits as goals. The locked die-area goals were set
with g = 1.60 at L = 6 (node 229.392 x 263.520 um, or 60,450 um2, and top 1077.840 x 358.560 um, or
386,471 um2), and they bound the outlines at g = 1.52.

.. list-table::
   :header-rows: 1

   * - level
     - die width (um)
     - die height (um)
     - area (um2)
     - derived from
   * - ``mud_node``
     - 226.368
     - 261.360
     - 59,163.5
     - the node formula above at 62% with g = 1.52, the 12,768 um2 scan netlist at L = 6, the 24 macros
       and the taps, rounded up to 8 sites and 8 rows (1:1.155)
   * - ``mud_top``
     - 1065.744
     - 354.240
     - 377,529.2
     - the top formula above at the L = 6 node: the row of four nodes with 12 um channels, the 48 um west
       strip and the 64 um east strip, at 3.009:1

The repairs grew the node's scan netlist from 12,768 to 12,889 um2, and its final cells 1.535 times, which
took the outline of g = 1.52 to 62.13% utilization. With g = 1.54, as at L = 10, the formula gives the node
228.528 x 263.520 um (60,221.7 um2, 1:1.153) and the top 1074.384 x 358.560 um (385,231.1 um2, 2.996:1),
both inside the locked goals (run 18).

Power
=====

The static IR drop limit of 2.5% of the supply on each rail is shared between the levels, because their
drops add. The node takes 0.7% (4.9 mV at 0.7 V), measured from its M6 pins. The top takes 1.8%
(12.6 mV), measured from its M9 supply pins, the straps that the chip's bumps land on. At the top each node
draws its own sign-off run's power through its pins. SRAM power is 2.5 mW for each 256x64 and 2.0 mW for
each 128x64. The sign-off power adds these figures to what each SRAM's Liberty view gives for the workload,
so an SRAM counts at the sum, and both levels' IR analyses carry it.

The bumps form a checkerboard. VDD bumps lie on a 40 um grid at x = 20 + 40i and y = 20 + 40j, and VSS
bumps on the same grid shifted by 20 um in x and y, so each rail's bumps are 40 um apart and neighbouring
bumps 28 um. Each bump has a 16 um pad, which covers two M9 straps of its net. The sign-off analysis does
not model the bumps: it feeds each net over the whole length of its M9 straps. A feed at the points under
the pads would add the drop along M9 to the nearest bump, which no run has measured.

How sign-off's analysis feeds a node's current into the top was read from the files of its run on run 11's
top (its script for each net, and the voltage and current of every node and segment that the solver
wrote). The analysis is OpenROAD's static solver. Each instance is given its power, a node its own run's
213.26 mW, and the solver joins an instance to the grid at one point of each of its supply pins. For a
node that point lies on the node's north-south centre line: the voltage file gives each node one terminal
at its centre (node 3's at x = 888.288 um), and the largest currents of the whole VSS grid, 3.74 mA each,
run on the M6 pieces between that line and the edge of the nearest M7 strap, on every one of the node's
M6 pins. Of node 3's 219 mA that passes from its M6 pins up into the top's M7 straps of VSS, 96 mA enter
the one strap beside the centre line, 31 mA its two neighbours, 75 mA the two straps at the node's east
and west edges and 17 mA all the others.

A real node draws its current along the whole length of its M6 pins, which run east to west across the
node, since its cells sit under every part of them. Each M6 pin meets an M7 strap of its net every
9.932 um, 23 times across the node, with cuts at each crossing, so the real current enters the top's grid
spread over all 23 straps, some 10 mA each at node 3's power, and no strap carries the ten times larger
share that the analysis puts beside the centre line. The M7, M8 and M9 pitches were chosen for that
current: from the power density (below), not from where the analysis gathers it.

The top's worst drops of run 11, 1.384% on VDD and 1.444% on VSS (10.1 mV), are both at the deskew SRAMs
on the die's west edge (``u_deskew.g_memory[4]``), not at a node. The nodes' own points stand at 8.1 to
8.7 mV on VDD and 7.9 to 8.7 mV on VSS (1.13% to 1.25%). Those points do depend on the alignment of the
M7 straps with each node's centre line: in run 9's VDD analysis (M7 at 10.8 um, M8 at 10 um) the worst
drop of each node grew by about 1.2 mV for each micron between its centre line and the nearest strap of
the net, and node 3's VSS reached 1.857% with its nearest strap 1.69 um away. The M7 pitch is therefore
the node pitch divided by 24, so every node sees the same straps, with one strap of each net 0.272 um
either side of every centre line, and the M8 pitch is halved, which halves the run of each M7 strap to a
feed. The 1.444% itself is set by the SRAM column, whose straps follow from the same offset, so a node
moved along the row changes the nodes' points and not that figure, until a node's point passes it.

This is listed as a weakness of the top's grid (review finding R-13): the top's margin under sign-off's
analysis at the nodes rests on the alignment, not on the grid's strength. With a centre line midway
between two straps of a net, 4.7 um from each, run 9's slope gives some 5.6 mV more, above the top's
1.8%; that slope was measured before the M8 pitch was halved, and no run has measured it on the present
grid. The fix inside the same outline is M7 at half that pitch (the node pitch divided by 48, 4.966 um),
which keeps every centre line within 2.2 um of a strap of each net wherever a node stands; it takes a new
layout of the top and is not in the release's layouts.

The derivative's top takes that fix over the nodes (run 14). Each node's macro grid carries M7 straps at
the node width divided by 48 (4.986 um), a pair centred on its centre line, and the strips keep M7 at
about 10 um. The die's pair then straddles the deskew column's centre line instead (x = 4.18 um), where the
analysis puts each SRAM's current. The column depends on it as the nodes did: in a first layout whose die
straps followed the node pitch, the nearest pair stood 4 um east of that line and the column dropped 2.60%
on VDD and 2.29% on VSS. Sign-off's analysis of run 14's top, and of a variant of the same layout with
every strap moved 2.5 um against the nodes (``make r13-shift``), at 1,041 mW:

.. list-table::
   :header-rows: 1

   * - point
     - pair on the centre line
     - pair moved 2.5 um
   * - nodes, VDD
     - 8.14 to 8.48 mV (1.163% to 1.211%)
     - 8.04 to 8.10 mV (1.148% to 1.158%)
   * - nodes, VSS
     - 5.75 to 6.27 mV (0.822% to 0.896%)
     - 7.94 to 8.18 mV (1.134% to 1.168%)
   * - deskew column, VDD and VSS
     - 9.94 mV (1.420%), 10.18 mV (1.454%)
     - 9.93 mV (1.419%), 10.18 mV (1.454%)

Moving the pair 2.5 um takes each net's nearest strap from 0.54 to some 1.95 um off a node's centre line.
VSS at the nodes rises by 1.7 to 2.4 mV, about 1.5 mV per um, and VDD falls by up to 0.4 mV; the worst
node point of either layout is 1.168%, against the top's 1.8%. With straps 4.986 um apart no centre line
stands more than 2.5 um from a strap of each net, so at that slope the nodes stay under 1.3% wherever they
stand, and the top's figure is set by the deskew column in both layouts.

The pitch comes from the power density. We estimate 2.0 W/mm2 over the 0.42 mm2 die (four nodes at
200 mW and 60 mW of top logic, to be replaced by the first power run). The sign-off command's help for
this kit give 1.3% of drop at 1.6 W/mm2 for one rail's bumps 50 um apart, fed on the straps under 16 um
pads, which scales to 1.65% at our density, too close to the top's 1.8%. The drop falls roughly with the
square of the pitch, so 40 um gives about 1.1%.

Clocks
======

The node's ``core_clk`` pin is at the middle of its south edge, and its tree is built with trunks on M5
and M6 to meet 35 ps at every clock pin at SS. The SRAMs' clock pins hang on the register tree and not on
a tree of their own, so the macros are clocked with the registers that talk to them. At the top,
``core_clk`` enters at the south edge and its tree is balanced to the insertion delay that the nodes'
timing views give. ``link_rx_clk`` enters on the west edge and stays in the west strip, and
``link_tx_clk`` enters on the east edge and stays in the east strip.

The only paths between clocks are the Gray pointers of the deskew buffer and of the transmit FIFO, and the
overflow toggle of the deskew buffer. Each crosses through a two-flop ``mud_sync``. The data words are read
only once a pointer shows them written, so every crossing is bounded by one core period (723.38 ps) in
place of a setup check, and has no hold check. The deskew buffer's loss boundary relies on the same bound
between its overflow toggle and its write pointer (Deskew recovery). Reset assertion is bounded by one core
period in the same way, and its release is timed from each synchronizer's last stage.

Resets
======

Each reset is asserted asynchronously at its port and released through a two-flop ``mud_reset_sync`` in its
domain, which ``test_mode`` bypasses. ASAP7 has no scan flop with an asynchronous reset, so every other
flop takes a synchronous reset from its domain's synchronized reset. Every port's ``ready`` and ``valid``
is gated by the asserted reset, so no port accepts or offers a transfer in reset. Every clock-gate enable
is forced on in reset, so every flop sees clock edges while reset is held.

The two sides of an asynchronous FIFO are reset together. Each side's synchronizer takes the AND of its own
port and the other side's port, so a reset of either side clears both pointers.

At the top one reset net across the 1.1 mm die cannot be timed in a core cycle, so ``core_rst_n`` has a
synchronizer for each group of top logic:

- the chain source with the configuration slice and the receive status flag, on the west edge,
- the strip under each node, which holds its FFT slice and its coefficient relay,
- the coefficient slice,
- the east strip with the chain sink, the normalizer, the demapper and the LLR slice.

A group's synchronizer gates only the group's chip ports, which must close as soon as the reset port
falls. The group's logic takes a registered copy of it, which is placed beside that logic. The groups can
leave reset a cycle apart. No word is lost between two groups at the release, because every slice holds
its registered ``ready`` low in its own reset and for one cycle after, and the chain source and sink gate
their handshakes with their own reset. The nodes gate their own ports.

A reset must last 24 ns. In mission mode the port falls asynchronously, and the slowest way to a cleared
flop takes three edges of its clock. In the first, a unit's registered copy of the synchronized reset may
still settle. The second clears the flops, and the third clears a flop behind a clock gate, whose latch
takes the forced enable only in the low phase. The AND across the two sides of an asynchronous FIFO
asserts both synchronizers at once, so no edge is spent on the crossing. Three edges take 3.84 ns at the
link clocks. In test mode ``test_mode`` passes the port straight to the registered copies, and the two
edges then needed take 20 ns at the 10 ns shift clock. 24 ns covers both, and is 33 core cycles and 18
link cycles in mission mode. What each reset does alone is given in the Interface specification, section
Resets.

Test
====

We use full scan with clock gating. A chain stays in one clock domain and one level. A node has 16 chains
on ``core_clk``. At the top, ``scan_in[15:0]`` run through the four nodes in chain order, and
``scan_in[16]`` and ``scan_in[17]`` are the top's own ``core_clk`` chains, ``scan_in[18]`` its
``link_rx_clk`` chain and ``scan_in[19]`` its ``link_tx_clk`` chain. The ports stand in the RTL with
``scan_out`` tied low, and the chains are stitched by location after the first global placement. The first
stages of synchronizers stay out of the chains, since they may feed nothing but their second stage. Clock gates are ICG cells behind ``mud_clock_gate`` with
``scan_en`` on their test enable.

Derivative at LANES = 10
========================

The release serves carriers up to 60 MHz. A 100 MHz carrier at 30 kHz spacing needs 91.7 M
subcarriers/s, and the specification's planned product served it. The derivative is the same design at
``LANES`` = 10, set at elaboration by the define ``MUD_LANES`` (default 6, so the release builds as it
is): W = ceil(128/10) = 13 cycles, 106.3 M subcarriers/s at 1382.4 MHz, 16% over the carrier's need.
L = 9 (W = 15, 92.2 M) would leave 0.5%; L = 10 costs 1,378 cells a node more than L = 9 (run 7). Its
levels are ``mud_node_l10`` and ``mud_top_l10``, with the release's modules, instances, ports, clocks,
modes and resets, and the specification's targets with the throughput goal at 13 cycles.

Rates at W = 13, against the release's W = 22:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - part
     - W = 13
     - W = 22
   * - FFT streams
     - four beats a subcarrier in 13 cycles (31% busy)
     - four beats in 22 cycles
   * - chain
     - eight data beats a subcarrier, 5 free beats for slot markers and configuration packets
     - 14 free beats
   * - LLR stream
     - eight beats a subcarrier, one a user, in 13 cycles
     - eight beats in 22 cycles
   * - SerDes
     - 851 M chain beats/s, 425 M words/s of the link's 781.25 M (54%)
     - 503 M beats/s (32%)
   * - local FIFO credit
     - held about W + 26 = 39 cycles, three windows, against four credits
     - 48 cycles, a little over two windows
   * - coefficient pair
     - a pair's 176 words against its 312-cycle sweep (24 subcarriers)
     - against 528 cycles
   * - deskew buffer
     - 128 subcarriers, 1,664 cycles (1.20 us) of skew
     - 2,816 cycles (2.04 us)

The chain's eight data beats still fit with five to spare, the hop stays three cycles (the bench's limit is
four), and four credits still cover the credit's hold with a window to spare. The SerDes and the pair
sweep keep wide margins.

Upstream loss count
-------------------

Review finding D-1. The chain source declares its upstream lost when the deskew buffer has stayed empty
for the loss count from a beat on ``fft0``. While it waits, the tail chip's pipeline stalls after some
8 subcarriers (the join's local FIFO of four and the subcarriers in flight), and an upstream that keeps its
full-rate timeline through an outage runs on. When the loss is declared the tail chip is therefore about
count / W - 8 subcarriers behind the upstream's timeline. In the lost state both chips run at one
subcarrier a window, so that lag stays. At the next upstream slot start the deskew buffer must hold the
upstream's data for the lag, and it holds 128 subcarriers. At W = 22 the release's 2,048 cycles give
2,048 / 22 - 8 = 85 subcarriers. At W = 13 the same 2,048 cycles would give 150: the buffer overflows at
the next slot, the overflow is a new loss with the same lag, and the chip never rejoins.

The count is therefore set from the lane count, to keep the lag near the release's 85: 93 windows,
rounded up to 16 cycles, that is (93 W + 15) div 16 x 16. It gives 2,048 cycles at L = 6 (the release's
count, and the release's netlist, unchanged) and 1,216 at L = 10 (lag 85.5). For the other lane counts
that the specification allows it gives 1,776 (L = 7), 1,488 (8), 1,408 (9), 1,120 (11), 1,024 (12) and
944 (13). The interface's rule for the upstream follows: it must deliver each subcarrier less than the
count after the local FFT streams, that is 1.48 us at L = 6 and 0.88 us at L = 10 (Interface
specification, section Deskew buffer and chain source).

The lag of 85 subcarriers counts from a tail chip in step with its upstream. A lag that is already there
when the outage starts, such as one left by a stall of ``llr_tready``, adds to it, and with more than
some 43 subcarriers of earlier lag the total passes the buffer and the chip does not rejoin while it stays
(Design review, C-4).

Size, outlines and power
------------------------

Synthesis at L = 10 of the RTL of d4f2eca (``make l10-synth``) gives 92,375 node cells, 1.26 times the
73,259 at L = 6, and 23,993 top cells (24,061 at L = 6), 393,493 in all. The node's scan netlist holds
15,308 um2 of cells (12,768 at L = 6), and run 13's routed node 23,509 um2, a growth of 1.536 against the
release's 1.52. The node is sized with 1.54 at 62% and 1:1.15, as at L = 6, and the floorplan widens it by
eight sites at a time until the east column's pin edge falls between M5 straps. The top's outline follows
from the row of four nodes with the release's strips and 12 um channels.

.. list-table:: Outlines at the derivative's RTL freeze (d4f2eca, run 14)
   :header-rows: 1

   * - level
     - outline
     - area
     - measured in run 14
   * - node
     - 239.328 x 276.480 um, 1:1.155
     - 66,169.4 um2
     - 23,316 um2 of cells (growth 1.523), utilization 61.04%
   * - top
     - 1117.584 x 371.520 um, 3.008:1
     - 415,204.8 um2
     - every channel 12 um, node 3 clear of the keep-out by 4.3 um

On the repaired RTL of c4c66ba synthesis at L = 10 gives 93,491 node cells and 25,968 top cells, and the
floorplan widens the node by eight sites more. The outlines that stand (run 19's layouts, signed off in run
20) are the node 239.760 x 276.480 um (66,288.8 um2, utilization 61.21%) and the top 1119.312 x 373.680 um
(418,264.5 um2), with node 3 clear of the keep-out by 4.3 um.

The chain's head registers, which drive ``chain_out`` and take ``chain_out_ready`` on their load enables,
stand beside their pins on the node's east edge. Left to the placer at L = 10 they stood with the join's
logic, 180 um from their pins, and the flow missed the hop's outside budget by 15.7 ps (run 13).

Review finding D-2. The SRAM views charge a fixed energy on every clock edge, so only the logic's power
scales with W. The node is expected at 237 to 255 mW, against 213 mW at L = 6, and the top at 1.03 to
1.16 W, with drops near 0.55% in the node and 1.6 to 1.8% at the top. The node's sign-off power and drop
at L = 10 are measured before any change to its grid, a grid changes only where its own drop misses, and
the top's grid is judged at the node's measured power. Run 14 measured the node at 238.32 mW with 0.43% on
VDD and 0.27% on VSS, so its grid is the release's, and the top at 1,041 mW with 1.420% on VDD and 1.454%
on VSS, each node at its own run's power. On the repaired RTL run 20 measured the node at 241.73 mW with
0.456% on VDD and 0.340% on VSS, and the top at 1,054.4 mW with 1.402% on VDD and 1.448% on VSS.

Verification
============

The bit-exact Python model comes first and writes the test cases. Each level has a self-checking
testbench, written from the Interface specification by an engineer other than the RTL's author. Its
workload run prints ``FIGURE subcarrier_cycles`` (mean cycles between subcarriers at the output, in
steady state) and, at the node, ``FIGURE chain_hop_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - target
     - judged by
     - result so far
   * - 723.38 ps at SS with aging, hold at FF, both modes
     - sign-off timing at each level, flat timing of the whole chip
     - not yet run to sign-off
   * - W = ceil(128/L) cycles a subcarrier (22 at L = 6)
     - ``bench_subcarrier_cycles`` at both levels
     - 22.00 at the node and at the top (sign-off bench runs on the RTL of 39847e2)
   * - chain hop at most 4 cycles
     - ``bench_chain_hop_cycles`` at the node
     - 3 cycles (sign-off bench run on the RTL of 39847e2)
   * - 60 ps data transition
     - sign-off ``max_slew_ns``
     - not yet run
   * - 35 ps clock transition, trunk layers, SLVT at most 32%, utilization 62%, channels at most 12 um
     - the project's own checks in ``make signoff``
     - SLVT 21.9% of the node's first synthesis (L = 12), the rest not yet run
   * - IR drop 0.7% node, 1.8% top
     - sign-off ``ir_drop_pct``
     - not yet run
