=============
Design review
=============

The plan was reviewed before design work against the requirements and the plan alone. Each fault below
was shown with a concrete failing case and then fixed in the plan. A second review of the
revised plan found six more. The architecture changes made during implementation were reviewed the same
way, by working a failing case through the changed plan, and a change that a review forced is listed with
the case that forced it. The resize from ``LANES`` = 12 to 6 was reviewed last. A row is marked covered
only once its test exists and passes. Node bench runs are named by their case (``case=node_dr4``) and top
bench runs by their test (``test=overflow``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The inverse of subcarrier n - 2 ran only in window n, so the last two subcarriers of a symbol waited
       for the next symbol. At a slot start node 0 waited for its last local estimate, which waited for the
       slot's configuration, which sat in the chain source behind that subcarrier's chain beats.
     - high
     - A window also runs when inverse or weighting work is pending. Configuration words precede the
       slot's coefficients, and the tail chip forwards an upstream slot only after its packet.
     - covered: node bench ``case=node_config``, top bench ``test=normal`` on ``top_pair_tail``
   * - DR-2
     - A write to pair p waited for the last symbol to sweep p. With slot s on pairs 50 to 136 and slot
       s + 1 on 0 to 136, pair 0 was never swept, and the shared stream stopped every node. The first
       slot after reset stopped the same way.
     - high
     - A write waits only for a pair that the running slot still has to sweep, now kept as a FULL bit
       (R2-2).
     - covered: node bench ``case=node_range_grow``, ``case=node_range_move``
   * - DR-3
     - Neither the chain nor the SerDes carried a slot boundary. One deskew overflow shifted every later
       upstream subcarrier by one, and a receive-side reset left the read side with stale entries.
     - high
     - Slot-start kind on the chain and ``sos`` on the SerDes, realignment at slot starts, discard to the
       next slot start after a loss, and both FIFO pointers cleared by either side's reset.
     - covered: top bench ``test=resets_tail``. Planned: top bench ``test=overflow``,
       ``test=late_after_loss``, ``test=resets_head``
   * - DR-4
     - Only 36 of the 64 inverse entries are stored, but every coefficient was conjugated, so 28 of the 64
       inverse products were wrong whenever an entry had an imaginary part.
     - high
     - A conjugate bit for each op, set for H and for inverse entries of the lower triangle.
     - covered: node bench ``case=node_dr4``, model check of the conjugate rule
   * - DR-5
     - A 16-bit weight sum over eight nodes saturated at 65,535 for weights of 16,384, and the normalized
       value came out twice too large.
     - high
     - Each node adds ``w >> 3``, and the estimate is kept to 21 bits (A-3).
     - covered: top bench ``test=normal`` on ``top_dr5_head`` and ``top_dr5_tail``, model check of the
       weight sum
   * - DR-6
     - A registered ``ready`` accepted a beat in the cycle that reset arrived, and a flop behind a clock
       gate held its power-up value through reset.
     - medium
     - ``ready`` and ``valid`` are gated by the asserted reset, clock-gate enables are forced on in reset,
       and the minimum reset length counts the edges needed.
     - covered: node bench ``test=reset_edge``, ``test=reset_mid``, top bench ``test=sweep_tail``,
       ``test=sweep_head``, four-state reset check of both levels
   * - DR-7
     - The stage budget of 630 ps left out the clock network's aging and the SRAMs' typical-only derate,
       and a derate set twice would not stack.
     - high
     - One grade script sets each derate once per corner role. The budget is 605 ps in a node and 585 ps
       across a boundary.
     - covered at placement: runs record 002 quotes the derates in force at SS and FF; sign-off timing in
       both modes is planned
   * - DR-8
     - Sized from cells and macros alone, the node came out above 62% once taps and end caps were counted.
     - medium
     - Utilization counts taps and end caps at the final layout, and the outline is sized with them.
     - covered at placement: floorplan check on the placed node (58.31%, runs record 002); final layout
       planned
   * - DR-9
     - A 3:1 top left an empty 56 um band above the nodes, wider than the 12 um channel limit.
     - medium
     - Nodes sit 12 um below the north edge and the spare height goes to the south strip.
     - covered at placement: floorplan check on the placed top (every gap 12.00 um, runs record 002);
       final layout planned

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Head chip after reset. The chain source sends a void, and the first slot's configuration packet
       follows it. Node 0's join holds the void until a local estimate exists, but no estimate can exist
       before the packet behind the void activates a configuration, so the chip never starts.
     - high
     - A void with no complete local estimate is discarded.
     - covered: node bench ``case=node_config``, ``case=node_join``
   * - R2-2
     - Slots s and s + 1 both use pairs 0 to 136. Slot s + 1 starts while its last pairs are still being
       written, so those pairs lie in the new active range and are held until the new slot's last symbol
       sweeps them, while that symbol waits for them.
     - high
     - A FULL bit for each pair. Words are held only while the pair is FULL, and loads wait until it is.
       Every last data symbol must then load every pair of its range, which is now a rule of the FFT
       stream.
     - covered: node bench ``case=node_range_move``, ``case=node_workload``
   * - R2-3
     - After a deskew overflow the upstream resumes at slot s while the local side is 300 subcarriers into
       slot s. The slot-start subcarrier is held until the local start of slot s + 1 and added to it, so a
       whole slot is summed with the wrong slot, and the deskew overflows again while it waits.
     - high
     - Slot numbers in markers and SerDes header words. The join adds only equal slots and discards a late
       start with the rest of its slot.
     - covered: top bench ``test=overflow``, ``test=late_after_loss``
   * - R2-4
     - The estimate was weighted by w and the weight sum by ``w >> 3``. For w = 15 the ratio is 15/8
       instead of 1, and with every weight below 8 the weight sum is zero while the estimates are not.
     - medium
     - The product uses the truncated weight (A-3).
     - covered: top bench ``test=normal`` on ``top_alone`` (a user with weight sum zero)
   * - R2-5
     - On a tail chip the upstream copy of a subcarrier always arrives after the local copy. A chain source
       that sends a void whenever its buffer is empty lets a local estimate leave alone, and the join then
       pairs upstream subcarrier n with local n + 1 for the rest of the slot.
     - high
     - The chain source waits in the normal state and declares the upstream lost only when its buffer has
       stayed empty for 2,048 cycles while local data arrives (A-4). It sends voids in the normal state only in front of an upstream slot
       start that waits for its configuration, where no local subcarrier has an upstream partner left.
     - covered: top bench ``test=upstream``
   * - R2-6
     - The order of the four nodes on the shared coefficient stream was free. Node by node, node 0's words
       follow its own sweep (42,768 cycles for the 1,944 subcarriers of a 60 MHz carrier at W = 22), and
       the 10,695 words of nodes 1 to 3 come after, so the next slot starts about 4,100 cycles late and
       every FFT stream stalls.
     - medium
     - Configuration words first (nodes 3 to 0), then headers, then pair-major order across the nodes. A
       pair's 176 words then take 176 cycles against its 528-cycle sweep.
     - covered: top bench ``test=workload`` (22.00 cycles a subcarrier)

Architecture changes in the implementation
==========================================

.. list-table::
   :header-rows: 1
   :widths: 6 18 40 8 14 14

   * - id
     - change
     - worked case and what it shows
     - severity
     - fix
     - covered by
   * - A-1
     - slot number in configuration packets, slot markers on the chain, header words on the SerDes
     - Overflow on the tail chip in slot 5. The deskew discards to the header of slot 6, the chain source
       sends voids, and local slot 5 leaves alone. Marker 6 arrives while the local side is still in slot
       5, so the chain waits at the head, and the two meet at the local start of slot 6. The rule holds
       when the upstream is early. It also needs both chips to number slots alike, because with an offset
       of eight or more every chain slot reads as earlier and a local slot start waits for good (A-5).
     - none
     - equal numbering on both chips' coefficient streams
     - covered: top bench ``test=overflow``, ``test=late_after_loss``
   * - A-2
     - header word on the node coefficient stream
     - A chip reset in the middle of a slot's coefficient words, with the source not reset. Each node
       takes the next H word as a header, writes the rest of the slot into the wrong pairs and marks them
       FULL. Pairs that no later slot loads stay FULL, their next words are held, and the shared stream
       stops. Framing rests on the source restarting with a header after every reset.
     - medium
     - restart rule stated for every stream source
     - covered: top bench ``test=resets_tail``, whose core reset restarts the coefficient source
   * - A-3
     - truncated weight ``wt = w >> 3`` in the product
     - Eight nodes at ``wt`` = 8,191 and ``x`` = -131,072 give e = -1,048,448 each, a sum of -8,387,584
       inside 24 bits and a weight sum of 65,528. The normalizer gives 131,072, clamped to 131,071. At
       ``w`` = 16,384 and ``x`` = 100,000 it returns 100,000 exactly. Nothing overflows, negative full
       scale loses one LSB to the clamp, and three bits of weight resolution are lost, so a weight below 8
       adds nothing.
     - none
     - the engine scales weights into the upper range
     - covered: top bench ``test=normal`` on ``top_dr5_tail``
   * - A-4
     - loss rule: the upstream is lost after 2,048 cycles of an empty deskew buffer while ``fft0``
       delivers
     - The upstream stops in the middle of slot s. With the timeout first measured from the local slot
       start, it never fired. The join waited, the local FIFO and the FFT slices filled, and ``fft0``
       could not deliver the next slot start, so the chip stalled for good. Counting while the buffer is
       empty from a beat on ``fft0``, the chain source goes lost 2,048 cycles after the upstream stops,
       the local estimates leave alone, and the chain rejoins at the next upstream slot start. An idle gap
       between slots starts no count.
     - high
     - the count as described, in place of the timeout at the slot start
     - covered: top bench ``test=upstream``
   * - A-5
     - a discarded chain subcarrier lets a waiting local estimate out alone, unless that estimate starts a
       slot
     - The upstream start of slot s arrives 2,600 cycles after the local start. The chain source has gone
       lost and rejoins at that start. The join finds the same slot with only the chain starting it,
       discards it and sets ``drop``. Under the first rules no local estimate could leave while ``drop``
       was set, so the FFT streams stalled until the upstream's marker of slot s + 1, nearly a slot later.
       Letting every discard take a local estimate out removes the stall, but the local start of slot
       s + 1 then also left against a discarded subcarrier of slot s, and the chips stayed apart in every
       later slot. With the exception the local slot start waits for the marker of its own slot, and the
       chips combine again from slot s + 1. It also shows that the chips must number slots alike (A-1),
       because with numbers eight or more apart every chain slot reads as earlier and the local slot
       start waits for good.
     - high, without the change
     - the change
     - covered: node bench ``case=node_join``. Planned: top bench ``test=late_after_loss``
   * - A-6
     - end flag on each local estimate, and the join's ``finished`` slot
     - Found by the protocol model with free timing. Node 0 sends every local estimate of slot s alone,
       against voids of a lost source. The source then rejoins at the upstream start of slot s and sends
       marker s and that start, and only then node 0's packet for slot s + 1. The join finds chain data
       with no local estimate and waits, while the FFT ingress waits at the start of slot s + 1 for the
       packet behind that data, so the chip stops until a core reset. Slots shorter than the 2,048-cycle
       loss count reach this case, and so does a lost period that ends near the end of a slot with voids
       in flight. Dropping such starts at the chain source alone fails on the voids already in the link.
     - high
     - the join discards chain data of its finished slot or an earlier one when no local estimate is
       complete, and sets ``drop``
     - covered: protocol model ``make model`` (fails with the rule off), node bench
       ``case=node_finished`` (hangs without the rule). Planned: a sign-off run of that case
   * - A-7
     - time window for a slot's configuration words on the top coefficient stream
     - Found by the protocol model. After reset every pair is EMPTY, so the words of slot 1 can follow
       slot 0's coefficients at once. If ``fft1`` has not yet taken the first beat of slot 0, node 1's
       pending configuration still holds slot 0, and its slot 1 packet is dropped and flagged. Node 1 then
       starts slot 0 and waits at the start of slot 1 for a packet that never comes, and the chain stops
       behind it.
     - medium
     - the words of slot s + 1 are sent only after every node has started slot s, which the engine's
       timing (from the start of slot s's last data symbol) meets
     - covered: protocol model, which assumes the rule (its variant with the words as early as the hold
       allows fails on the dropped packet). Planned: top bench run with slot 1's words sent while
       ``fft1`` is held before slot 0
   * - A-8
     - slot configuration at the chain sink for a slot of one data symbol
     - Found while building the top bench's short-symbol cases. With slot s one data symbol long, the
       engine's timing sends slot s + 1's configuration words while slot s's first subcarriers are still
       in the nodes. The words reach the chain sink before slot s's first kind 1 subcarrier does, so the
       sink's pending configuration for slot s is overwritten by slot s + 1's before it becomes active, and
       slot s is demapped with slot s + 1's user count and modulations. Slots of two or more data symbols
       are not affected. A second entry alone is not enough. On a tail chip whose upstream lags by a few
       hundred cycles, slots of a few subcarriers let node 3 start slot s + 1 while slot s waits at node 0
       for its upstream part, and slot s + 2's packet then reaches the sink as a third.
     - medium
     - the chain sink queues node 3's packets two deep, oldest first, and skips one that node 3 dropped.
       The chain source holds a third packet for node 3 until the sink frees a place, and chain units pass
       it meanwhile. The held packet waits for a slot start that never depends on it, because slot s's
       packets and coefficients were sent before it
     - covered: top bench ``test=normal`` on ``top_one_symbol_tail``, which fails on the earlier RTL (LLR
       line 40, the first beat of the second slot) and with the hold removed (LLR line 49); the case
       generator's check that the expected output is the same in every order that the model allows;
       protocol model ``make model``, with the sink's queue and the hold, whose variant with
       ``SINK_NO_HOLD`` fails on a third packet reaching a full queue

Resize to LANES = 6
===================

Synthesis of the RTL of the first full pass with only ``LANES`` changed gave 73,312 node cells at L = 6
against 99,083 at L = 12, and 317,296 cells in all against the specification's 325,000 (Detector plan,
section Throughput and size). The resize was reviewed with only the requirements and the current plan, for
what breaks between the parts when the window grows from 11 to 22 cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-10
     - The locked throughput goal was 11 cycles, written for L = 12. At L = 6 every window is 22 cycles
       apart, the workload runs print 22.00, and no level could ever pass sign-off. The plan and the
       README also argued for L against a 100 MHz carrier, which L = 6 no longer serves.
     - high
     - The locked goal is ceil(128/L) = 22.0 cycles at both levels. The plan and the README state
       62.8 M subcarriers/s at 1382.4 MHz, carriers up to 60 MHz and the cell counts, and the
       throughput rows of this table are restated for W = 22.
     - covered: node bench ``case=node_workload`` and top bench ``test=workload`` print 22.00 (sign-off
       bench runs on the RTL of 39847e2)

Worked through at L = 6 and found sound:

- the schedule puts the six ops of a cycle on six different sums, and ops 128 to 131 fall idle,
- ``z`` is rewritten in its double buffer only after its last read,
- the weighting and drain windows do not depend on W,
- the chain carries 8 data beats in 22 cycles with 14 idle, and the hop stays 3 cycles,
- the deskew buffer absorbs 2.04 us, and the 2,048-cycle loss rule keeps its outcomes for a late
  upstream start, a pause and an outage (top bench ``test=upstream``),
- a pair's 176 coefficient words arrive well inside its 528-cycle sweep.

Review of release 1.1
=====================

Findings on the release's pictures and the top's supply grid.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - R-12
     - The README opened with the full picture of the final top (7,200 x 2,547 pixels, 5.9 MB), and each
       renewal of the four pictures added some 17 MB to the history.
     - low
     - The picture rules reduce the drawing tool's output to 256 colours at the same size (detail
       pictures of 0.65 to 1.5 MB that still show the floorplan, macros and strips), and write the
       README's picture of the final top at 1,600 pixels wide; ``make doc-pictures`` copies them.
     - the pictures of run 12
   * - R-13
     - The top places an M7 strap of each net 0.272 um either side of each node's centre line, where
       sign-off's analysis puts the node's current into its M6 pins. A grid is designed for the current
       that the node draws through its pins, not for where one analysis injects it.
     - medium
     - The plan's section Power states what was read of the analysis (each node's current enters on its
       centre line, 96 of node 3's 219 mA into one strap), why the grid serves the node's real current
       (all 23 straps across a node take it, some 10 mA each), and that the top's 1.444% on VSS is set at
       the deskew SRAMs while the nodes' points (up to 1.25%) depend on the alignment. That dependence is
       listed as a weakness. Its fix inside the same outline, M7 at half the pitch (4.966 um), needs a new
       top layout. The derivative's top takes it over the nodes (node grids of M7 at 4.986 um, a pair on
       each centre line), and the die's pair straddles the deskew column's centre line, which depends on
       its straps in the same way (2.60% on VDD with its nearest pair 4 um off, 1.420% with the pair on it).
     - derivative, run 14: nodes at 1.163 to 1.211% on VDD and 0.822 to 0.896% on VSS; with every strap
       moved 2.5 um (``make r13-shift``) 1.148 to 1.158% and 1.134 to 1.168%, about 1.5 mV per um on VSS;
       the top's 1.454% is the deskew column's in both (Detector plan, section Power). Open: the release's
       layouts, which take the grid at their next release

Derivative at LANES = 10
========================

Findings on the 100 MHz derivative (Detector plan, section Derivative at LANES = 10).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - At W = 13 the chain source's upstream-loss count of 2,048 cycles is longer than the deskew
       buffer's 128 subcarriers (1,664 cycles). A tail chip at full rate whose upstream falls silent for
       over 2,048 cycles is about 150 subcarriers behind the upstream's timeline when the loss is
       declared; the buffer overflows at the next slot, and with both chips at 13 cycles the lag never
       shrinks.
     - high
     - The count is 93 windows rounded up to 16 cycles: 2,048 at L = 6 (the release unchanged) and
       1,216 at L = 10, a lag of about 85 subcarriers at both.
     - covered: the loss bench (``tests/bench/loss_count_tb.sv``, ``tests/test_loss_count.py``, in
       ``make test``): a 3,500-cycle outage with the upstream on its timeline leaves a lag of 91
       subcarriers at L = 6 and 92 at L = 10, and the chip rejoins at the next slot; at L = 10 with the
       count left at 2,048 the lag is 156, the buffer overflows and the chip never rejoins
   * - D-2
     - The SRAM views charge a fixed energy on every clock edge, so only the logic's power scales with W;
       a grid sized by scaling the release's power would be judged at the wrong current.
     - medium
     - The node's sign-off power and drop at L = 10 are measured before any change to its grid, and the
       top's grid is judged at the node's measured power; expected 237 to 255 mW a node and 1.03 to
       1.16 W at the top.
     - measured at L = 10: the node at 239.92 mW (run 13) and 238.32 mW with 0.43% on VDD and 0.27% on
       VSS (run 14, SIGNOFF PASS), so its grid stays; the top at 1,041 mW with 1.420% on VDD and 1.454% on
       VSS at the nodes' own power (run 14, sign-off's power and drop groups); on the repaired RTL the
       node at 241.73 mW with 0.456% and 0.340% (SIGNOFF PASS) and the top at 1,054.4 mW with 1.402% and
       1.448% (run 20)

Chain path and symbol-start repairs
===================================

Four faults were found on the RTL: a rejoin at a slot start written before the latest overflow, a subcarrier
cut short on the link that made the rest of its slot sum neighbours, slot numbers compared modulo 16 across
distances the documents allow, and a gap of up to 48 cycles at a symbol start after a short last pair. The
repairs (eight-bit slot numbers, a loss boundary at the deskew read side, gap flags, and banks loaded in
halves) were reviewed by working cases through the changed plan and specification before layout. The tests
of the four faults are in the Verification notes, section Upstream loss, cut subcarriers, slot distance and
symbol rate.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - A first word that cuts short the first subcarrier of a slot takes its entry. Unless that entry
       loses its slot-start flag, a lost chain source rejoins at it and the slot's later subcarriers pair
       with their neighbours.
     - high
     - The rewritten entry carries the gap flag and never the slot-start flag, so it never ends the lost
       state. The specification says so.
     - covered: top bench ``test=normal`` on ``top_cut_slot_start`` and ``top_cut_first_slot`` (runs 4
       and 5)
   * - C-2
     - Words lost on the link that the buffer cannot see: the last word of one subcarrier with the first
       of the next (the entry completes with the next subcarrier's beats), or a whole subcarrier in the
       middle of a slot (later sums pair neighbours).
     - high
     - None in this change. The SerDes words carry only ``sop`` and ``sos``, so a word index or sequence
       number would change the link format. The specification requires the link to deliver every word
       and names the losses that the buffer recognizes.
     - open
   * - C-3
     - An upstream that runs on while the local streams pause or ``llr_tready`` stalls can lead by 128
       slots or more. Its slot starts read as earlier and are discarded while a local slot start waits,
       until the numbers meet and slots 256 apart are summed.
     - high
     - The specification requires the chips to stay fewer than 128 slots apart. Nothing in the design
       enforces it; a count of discards while a local slot start waits, leading to the lost state, would.
     - open
   * - C-4
     - The loss count's bound of some 85 subcarriers of lag holds from zero lag. A stall that leaves the
       tail 100 subcarriers behind, followed by an upstream outage, has the loss declared some 185
       subcarriers behind, and the chip does not rejoin while that lag stays.
     - medium
     - None in this change. The plan's Upstream loss count states the bound from zero lag.
     - open
   * - C-5
     - Documents: "only whole slots are sent", the overflow condition, the node reset table without
       ``finished``, the sources of void beats, and the node 0 packet rule after reset.
     - low
     - Corrected in the Interface specification and the Detector plan.
     - documents
