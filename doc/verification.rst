============
Verification
============

Each level has one self-checking testbench, ``tb/mud_node_tb.sv`` for ``mud_node`` and ``tb/mud_top_tb.sv``
for ``mud_top``. A bench plays test cases that the bit-exact model writes (``model/gen_cases.py`` into
``tests/cases``), drives every input stream from the case's gated lines, and compares every output beat in
order with the model's expected lines. Nothing may leave after the last expected line, and a run stops on a
watchdog when nothing moves. Sign-off builds both benches in Verilator and runs the plusargs entries of
``designs/mud_node.json`` and ``designs/mud_top.json``, twelve each, which is as many as sign-off takes, so a
new case joins the case list of a run whose settings suit it. The same runs pass in the project's
simulator.

Checks in every run
===================

Besides the output order, both benches check these rules of the Interface specification at every edge:

- every ``ready`` and ``valid`` output is low in reset, and at the node up to the second edge after the
  release, so no beat moves in reset,
- an output beat and its payload stay until the beat moves,
- no ``ready`` or ``valid`` output is unknown out of reset,
- ``scan_en`` and ``test_mode`` stay low at every edge of every clock.

The last rule is what the mission-mode false paths from the scan inputs rest on. At the node it has one
exception, the test-mode phase at the start of the reset-edge run, in which no beat is offered. There a
reset pulse that falls and rises between two clock edges must drop and restore every ``ready`` within
5 ps, because ``test_mode`` bypasses the reset synchronizer. Both checks were seen to fail. Copies of each
bench that raise ``scan_en`` or ``test_mode`` for one cycle in the workload run stop with the mission-mode
error, and the node's test-mode phase fails on an RTL copy whose synchronizer ignores ``test_mode``.

Node runs
=========

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - plusargs
     - what it covers
   * - ``+test=play +case=node_workload +seed=1``
     - three slots of two 72-subcarrier symbols with no gaps and ``chain_out_ready`` high, the figures
       ``subcarrier_cycles`` and ``chain_hop_cycles``
   * - ``+test=play +case=node_config +seed=2``
     - head position: the FFT stream paused after a slot, a configuration at the latest legal time, a
       dropped packet, a reserved packet
   * - ``+test=play +case=node_range_grow,node_range_move,node_far_pairs,node_short_last_pairs +seed=3``
     - the first slot on pairs 134..136, growing and moving ranges, back-to-back slots with slot numbers
       254, 255 and 0, pairs 70..71 written before pairs 0..1 are loaded (their rows differ only in the top
       address bit), then pairs 116..117. Then symbols on pairs 40..42 whose last pair holds one to three
       subcarriers (below)
   * - ``+test=play +case=node_dr4,node_pair_reload +seed=4``
     - DR-4: full-scale coefficients and samples, every user's matched filter saturated up and down in I
       and in Q, saturated ``x`` and large chain sums. Then 22 short slots that load each pair twice
       (below)
   * - ``+test=play +case=node_join,node_finished,node_rejoin +seed=5``
     - the slot alignment rules of the join, markers, voids, discards and chain data of a finished slot.
       In ``node_rejoin`` the chain falls out of step in mid-slot and returns: two repeated slot starts
       and a subcarrier of an earlier slot, each behind its own marker, take a local subcarrier each out
       alone, and a fresh marker of the same slot lets the rest be added
   * - ``+test=play +case=node_basic,node_config,node_short_symbols,node_short_last_pairs +seed=6
       +busy=30``
     - sparse random ``valid`` and ``ready`` on every stream, then a head position with symbols of one to
       three subcarriers whose start waits for an earlier symbol's bank, a symbol longer than its range,
       and a slot's packets at the earliest legal time. Then ``node_short_last_pairs`` under the same
       random traffic
   * - ``+test=play +case=node_workload +seed=7 +busy=60 +gaps``
     - the workload case with random gaps
   * - ``+test=reset_edge +case=node_short_a,node_short_b,node_basic +seed=8 +stray=1 +scan_reset``
     - the test-mode reset, then DR-6: the reset falls 20 ps before an accepting edge on each port in turn,
       a case offered in reset moves in the first cycle after the release, a stray symbol after each reset
   * - ``+test=reset_mid +case=node_short_b,node_short_a,node_config +seed=9 +stray=2`` from a random start
     - the minimum reset in mid-traffic at a random time within a cycle, two stray symbols after each reset
   * - ``+test=reset_mid +case=node_join,node_short_a,node_join +seed=10 +cut_line=3`` from all ones
     - from a start of all ones, a reset after three chain lines of ``node_join``, while the join drops the
       rest of a subcarrier that came ahead of any marker, so the next case's first packet must pass. Then
       the minimum reset in mid-traffic as above
   * - ``+test=play +case=node_range_move,node_dr4,node_basic,node_short_symbols +seed=11 +busy=90``
     - dense random traffic over four cases, in which the early packets arrive while a slot's first
       symbol waits for its bank
   * - ``+test=play +case=node_basic,node_range_move +seed=12 +busy=95 +ready=25``
     - full input rate against a slow ``chain_out``

Short last pairs
----------------

``node_short_last_pairs`` is a head position with two slots on pairs 40..42. Slot 20 has symbols of 49, 50,
51 and 49 subcarriers and slot 21 symbols of 51, 49 and 50, so the last pair of every symbol holds one to
three subcarriers. The next symbol's first pair (40) then goes into the bank of pair 41 while the inverses of
pair 41 still read that bank's high half, and the symbol start waits for the bank's channel half. These
waits take from 4 to 37 cycles in runs 3 and 6 at both lane counts, odd and even. Slot 21 loads the same
pairs again, so they must have been released by slot 20's last data symbol and by no other. The case was
seen to fail on copies of ``mud_fft_ingress.sv`` in the build folder with the mutants below, in runs 3 and 6
at L = 6 and L = 10:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change to the ingress
     - first failure in run 3 at L = 6
   * - ``start_last_data`` inverted, its hold path included, so that a start after an odd wait reads the
       other flag
     - the third word of pair 40 is accepted while the pair is FULL and no last data symbol has begun
       (cycle 25091). The second symbol of slot 20 starts after a wait of 37 cycles, reads the flag as set and
       releases pair 40
   * - ``high_assign && high_bank == b[0]`` inverted in the update of ``high_older``
     - ``expect_data`` line 393, subcarrier 0 of the second symbol, user 0 (cycle 25141). The count of
       older records is reloaded with every record of the bank in flight and never reaches zero while the
       new pair's records follow, so the high half keeps pair 41 and the inverse window runs on it

Pair reload
-----------

``node_pair_reload`` is node 2 of chip 0 with the sums of nodes 0 and 1 on its chain input. It plays 22
slots of one data symbol on one pair. Slots 2k and 2k + 1 share pair 20 + 5k, and each slot's entry is
drawn afresh, so an entry of the slot before gives a wrong sum. Slots 4m and 4m + 1 have one subcarrier
and slots 4m + 2 and 4m + 3 two. The packets of slot s + 1 come on the chain ahead of slot s's marker and
are gated on the FFT port's first beat of slot s, the earliest legal time. The FFT stream therefore always
waits for the coefficient words, and the timeline in the node runs as follows, with t the cycle in which
slot 2k's words make pair p FULL:

- at t + 2 and t + 8 the store launches the two halves of p into one bank for slot 2k,
- at t + 16 the ingress releases p and, in the same cycle, requests p into the other bank for slot 2k + 1,
  whose packet and first beat are already waiting,
- slot 2k + 1's own 44 words of p are accepted only after the release, and the load must wait for them.

On the RTL of a9096d4 the store judged that request against a FULL bit registered a cycle earlier, before
the release had cleared it, and launched the load at t + 17. Slot 2k + 1 was then detected with slot 2k's
entry, no status showed it, and p stayed FULL with words that no load read. Run 4 stopped at
``expect_data`` line 10, user 0 of slot 1's only subcarrier, at cycle 2835 at L = 6 and at cycle 1932 at
L = 10, with the same line::

   expect_data line 10: expected {kind 1, last 0, ff9b6d0060d50c25}, seen {kind 1, last 0, ffd6a7001b7604e3}

The seen value is the chain sum plus node 2's estimate with slot 0's entry, as the model gives it. Played
alone, the case failed first in slot 1 with ``+busy`` of 30, 70 and 100, and at 70 also in slot 3 before
the bench's limit of 20 errors, at both lane counts. With the store's fetch judged against a FULL bit
that leaves out a release of the same pair in its own cycle, the twelve runs pass at L = 6 and L = 10.
The case adds some 2,100 cycles to run 4 (4,673 in all at L = 6).

Top runs
========

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - plusargs
     - what it covers
   * - ``+test=workload +case=top_workload_tail,top_symbol_rate +seed=1``
     - a tail chip with its upstream, no gaps, then ``top_symbol_rate`` (below), whose figure
       ``subcarrier_cycles`` is the one that sign-off judges
   * - ``+test=normal +case=top_pair_head,top_slot_lag,top_slot_ahead,top_pair_reload +seed=2
       +coef_pct=100``
     - head chip: three slots with the modulations changing per slot (DR-3) and a configuration at the
       latest legal time, checked at ``serdes_tx``. Then the upstream ten slots behind and ten slots ahead,
       and each pair loaded by two slots in turn (below)
   * - ``+test=normal +case=top_pair_tail,top_cut_subcarrier,top_missing_first_word +seed=3
       +coef_delay=400``
     - the tail of the same scenario, fed with the head's expected words, the coefficient stream held back.
       Then a subcarrier cut short on the link and one without its first word (below)
   * - ``+test=normal +case=top_dr5_tail,top_one_symbol_tail,top_cut_slot_start +seed=4 +fft_pct=40
       +rx_pct=60 +llr_pct=75``
     - DR-5 sums at the normalizer's clamp on pairs 59..60, then saturated matched filters, a user without
       weight, and upstream sums that clamp I and Q. Then, from a power-on of its own, A-8: slots of one
       data symbol whose neighbours differ in user count and modulation, a third packet for node 3 held by
       the chain source, and a dropped packet for node 3. Then a slot's first subcarrier cut short on a
       paced link (below)
   * - ``+test=normal +case=top_alone,top_overflow_rejoin,top_overflow_end,top_cut_first_slot +seed=5
       +llr_pct=50``
     - head and tail: a user with weight sum zero, a change of user count, a dropped packet, thirty
       one-subcarrier symbols, and packets at the earliest legal time. Then two deskew overflows before the
       local streams start, and a cut first slot after reset (below)
   * - ``+test=overflow +case=top_upstream_tail +seed=6 +slot=2``
     - ``llr_tready`` held low until the deskew buffer overflows, the lost state, realignment at a later
       slot
   * - ``+test=upstream +case=top_upstream_tail +seed=7``
     - a late upstream start within the 2,048-cycle count, a pause, an abandoned slot, an outage beyond the
       count
   * - ``+test=late_after_loss +case=top_upstream_tail +seed=13 +slot=2``
     - a receive reset in mid-slot, then an upstream slot start that arrives late
   * - ``+test=resets_tail +case=top_upstream_tail +seed=8``
     - each reset alone in mid-traffic on a tail chip
   * - ``+test=resets_head +case=top_upstream_head +seed=9``
     - each reset alone in mid-traffic on a head chip
   * - ``+test=sweep_tail +case=top_upstream_tail +seed=10`` from a random start
     - the three resets together, then ``link_rx_rst_n`` and ``core_rst_n`` at their minimum length swept
       over the cycles of a word crossing into the core
   * - ``+test=sweep_head +case=top_upstream_head +seed=11`` from a random start
     - each reset alone, then ``link_tx_rst_n`` and ``core_rst_n`` swept over a word crossing to the link

Upstream loss, cut subcarriers, slot distance and symbol rate
--------------------------------------------------------------

These cases play in the runs above. Each one is a tail chip (``top_symbol_rate`` is head and tail) whose
expected lines say exactly which subcarriers carry the upstream sum and which leave alone, so they run in
the ``normal`` test, where any other mix stops the run at the first wrong LLR line.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - case
     - run
     - what it checks
   * - ``top_overflow_rejoin``
     - 5
     - before any FFT or coefficient word, the upstream sends slots 0 and 1 (73 subcarriers each, one
       symbol on four pairs) back to back. The first word of the 130th subcarrier finds the deskew buffer
       full, and slots 2 and 3 arrive some 600 cycles later. The chain source must stay lost through slots
       0 and 1, which leave alone, and rejoin at slot 2, so that slots 2 and 3 carry their upstream sums
   * - ``top_overflow_end``
     - 5
     - two slots of 65 subcarriers sent ahead of the local streams and nothing after them. The overflow
       cuts the last one, and all 130 local subcarriers must leave alone
   * - ``top_cut_subcarrier``
     - 3
     - slots of two pairs and one symbol, the upstream at most ten subcarriers ahead. In slot 3 the
       upstream sends only the first word of subcarrier 8 and goes on with subcarrier 9. Subcarriers 8 to
       47 of slot 3 must leave alone, never summed with a neighbour's upstream copy, and slot 4 is summed
       again
   * - ``top_missing_first_word``
     - 3
     - the same kind of slots, five of them. In slot 3 the upstream sends subcarrier 8 without its first
       word and then subcarrier 9 whole. The three words arrive outside a subcarrier and flag the entry of
       subcarrier 9, so the chain source goes lost there. Subcarriers 8 to 47 of slot 3 must leave alone,
       and slot 4 is summed again
   * - ``top_cut_slot_start``
     - 4
     - the same kind of slots. After the header word of slot 3 the upstream sends two words of its
       subcarrier 0 and then subcarrier 1 whole, whose entry is flagged and does not start the slot. The
       chain source goes lost at that entry in the normal state, so every local subcarrier of slot 3 leaves
       alone, subcarrier 0 against a void as a slot start behind its own marker, and slot 4 is summed again
   * - ``top_cut_first_slot``
     - 5
     - the same cut in the upstream's first slot, slot 0 of four, which reaches a chain source still lost
       from reset. The flagged entry must not end the lost state, so slot 0 leaves alone, and the chain
       rejoins at slot 1, which is summed with slots 2 and 3
   * - ``top_slot_lag``
     - 2
     - 22 slots of one subcarrier with their packets at the earliest legal time. The upstream starts once
       local slots 0 to 9 have left alone, so that node 0's last packet is for slot 10 or later when
       upstream slot 0 reaches the chain source. Upstream slots 0 to 9 must be discarded and slots 10 to
       21 summed with their own upstream slots, across slot number 16
   * - ``top_slot_ahead``
     - 2
     - the upstream's slots 0 to 21 (one or two subcarriers each) are all in the deskew buffer before
       the local streams start their slot 10. Upstream slots 0 to 9 must be discarded, local slots 10 to 21
       summed with their own upstream slots, and local slots 22 to 31 leave alone once the loss count has
       run out
   * - ``top_symbol_rate``
     - 1
     - one slot of five symbols of 73 subcarriers on four pairs, so that the last pair of each symbol holds
       one subcarrier, every beat offered and ``llr_tready`` high. Its steady window (subcarriers 16 to
       348) spans four symbol starts, and sign-off's goal holds the figure to W (22 at L = 6, 13 at L = 10)

Each of the last three cases was seen to fail on a copy of ``mud_deskew.sv`` in the build folder, played
in its own run with the same settings:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change to the deskew
     - first wrong line
   * - gap flag of every entry held at zero
     - ``top_missing_first_word``, LLR line 1216 (slot 3, subcarrier 8, user 0), where the local
       estimate alone is expected
   * - an entry that cuts short a slot's first subcarrier keeps its slot start
     - ``top_cut_slot_start``, LLR line 1536 (slot 4, subcarrier 0). ``top_cut_first_slot``, LLR line 384
       (slot 1, subcarrier 0), after the chain source left the lost state at the flagged entry

The second copy passes the twelve runs as they stood before these cases. The first copy passes
``top_cut_slot_start`` and ``top_cut_first_slot``: with the flag at zero, the entry after the cut reaches
node 0 as chain data that does not start the slot, against a local slot start of the same slot. The
join then discards it and the rest of upstream slot 3 by its own slot alignment rules, and every local
subcarrier of slot 3 still leaves alone. At the ports the flag on a slot's first subcarrier shows only in
``status_rx_lost`` during slot 3, and the bench compares the status only at the end of a case.

The locked bench cannot give these inputs exactly, and the cases come as close as its gates allow:

- The bench has no cycle delay for the upstream. A gate that never opens is written as source 7, and the
  bench then sends the line only by its stall rule (one line every 16 core cycles once the FFT streams
  have stood for 256 cycles). ``top_overflow_rejoin`` paces the last 38 words of slot 1 this way, which
  put slot 2 685 cycles after the overflow in run 5. ``top_slot_lag`` paces 32 words that carry no
  subcarrier ahead of its upstream, so that the stall at the start lets one of them out rather than
  slot 0's header.
- Slots 2 and 3 of ``top_overflow_rejoin`` have 48 subcarriers, not 73. Two slots of 73 cannot wait in
  the buffer's 129 subcarriers for the local streams, which start only after them, and slot 3 would
  overflow again.
- The upstream of ``top_slot_lag`` follows the local streams by counts, not by a delay of 1,900 cycles.
  It starts once the LLR lines of local slots 0 to 9 have left, and then sends each slot once fft0 has
  taken the first beat of the next one. A case file holds at most 4,096 lines and a slot of one pair
  takes 184 coefficient lines, so the case has 22 slots rather than 48.
- The bench asks for as many upstream header words as local slots. In ``top_slot_ahead`` the local chip
  therefore runs ten slots past the upstream's last one, and those leave alone after the loss count.
- The bench holds a SerDes header word to zero above bit 3, so cases on a head chip keep slot numbers
  below 16. The wrap from 255 to 0 is checked at the node (``node_range_grow``) and the step from 15 to
  16 at the tail.
- Sign-off takes ``subcarrier_cycles`` from the last case of the workload run. The figure of
  ``top_workload_tail`` is printed in the log but no longer judged by the goal. The node bench prints one
  figure for the last case of a run, so the node has no case of its own for the rate at symbol starts.

Pair reload at the top
----------------------

``top_pair_reload`` plays in run 2. It is a tail chip with its upstream, on 22 slots of the same shape as
``node_pair_reload`` (drawn anew), and every slot is summed. Each slot's packets are gated at the earliest
legal time, once every FFT port has taken the first beat of the slot before, and the upstream sends slot
s's header word only once the coefficient stream has taken the packets of slot s + 1. The packets then
never wait at a join behind an upstream subcarrier whose local estimate is not ready. Node 3, whose words
come last in each slot, holds the packet of slot 2k + 1 when its words of slot 2k make the pair FULL, and
its release of the pair and its request for slot 2k + 1 fall in the same cycle, 16 cycles later, as at the
node.

With the upstream gated on the FFT streams alone, as in the other tail cases, or paced by the bench's
stall rule, the packets reached node 3 100 cycles or more after its pair turned FULL, and the case passed
on the RTL of a9096d4 in run 2 at L = 6. With the gate above, run 2 stopped on that RTL at LLR line 32,
user 0 of slot 3's first subcarrier, at L = 6 and at L = 10::

   LLR line 32: expected 00e1be7f4995b81be, seen 017fdf0d5a27981dc

Played alone with the settings of runs 3, 4 and 5, the case stopped in slots 19, 5 and 9 at L = 6 and in
slots 9, 3 and 5 at L = 10, each time in an odd slot. With the store's fix the twelve top runs pass at
L = 6, and at L = 10 every run but the locked upstream run in ``tb/pending``. The case adds some 4,600
core cycles to run 2 (27,670 in all at L = 6).

Figures
=======

The coverage and mutant figures below come from the whole sign-off of both levels in run 19, on the RTL
with the store's repair and every case of this section. The CI run of 91ebf2a (run 18; ``signoff run
signoff/mud_node.toml --only lock,design,bench,coverage,mutants`` and the same for ``mud_top``), before the
store's repair and the pair reload cases, gave the same figures, and the CPU times below are from it. The CI run of 8485801, before the case of short last pairs, caught 27
of the node's 30 mutants and 18 of 20 in control, and the case of short last pairs catches two more. At L =
10 the twelve top runs took 4.31 s before the last three top cases were added, and both workload figures
were 13.00.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - node
     - top
     - bar
   * - Verilator CPU time of the twelve runs
     - 1.14 s
     - 7.94 s
     - 40 s together
   * - ``subcarrier_cycles`` of the workload run (``top_symbol_rate`` at the top)
     - 22.00
     - 22.00
     - 22
   * - ``chain_hop_cycles``
     - 3
     -
     - 4
   * - line coverage
     - 99.55% (888 of 892)
     - 99.48% (1520 of 1528)
     - 90%
   * - branch coverage
     - 99.69% (325 of 326)
     - 99.45% (545 of 548)
     - 90%
   * - mutants caught, all modules
     - 28 of 30
     - 29 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 18 of 20
     - 14 of 20

At ``LANES`` = 10 (run 20, RTL of c4c66ba with ``MUD_LANES=10``) the node's sign-off gave the same figures
as at L = 6: lines 99.55% (888 of 892), branches 99.69% (325 of 326), 28 of 30 mutants and 19 of 20 in
control, with the same three surviving mutations. At the top, sign-off measures coverage only when every
run passes, and the locked upstream run fails at L = 10 by design (``tb/pending``), so sign-off does not
measure the top's coverage at L = 10. Its mutants are not measured by sign-off either: its mutant run stops
when a bench run fails with no mutant on (run 20). Both stay open in the derivative's sign-off.

As a measurement, not a sign-off, ``make l10-top-measure`` runs sign-off's coverage and mutants groups on the
top at L = 10 with the other eleven runs (``signoff/measure/mud_top_l10_no_upstream.toml``; run 15, on the
RTL of d4f2eca, before the repairs; it has not been run on the repaired RTL). It gave the release top's figures: lines 99.52% (1,465 of 1,472), branches 99.43% (521 of
524), the same three branch points unreached (``mud_fft_ingress.sv:301`` and ``:351``,
``mud_serdes_tx.sv:103``), 29 of 30 mutants caught and 16 of 20 in control, with the release top's five
survivors below (the same draw). Whether the locked upstream run would reach a point that the eleven do not
is not known.

No coverage point is excluded. The points that no run reaches are these (lines of the RTL of 8485801):

- ``mud_fft_ingress.sv:356``, a speculative bank found stale at a symbol start. It is reached only when a
  slot ends without a symbol that has ``fft_tuser[1]`` high, because the early load is made only in a
  symbol that is not the slot's last data symbol.
- ``mud_fft_ingress.sv:414`` at the top, the end of a symbol that is discarded for want of a
  configuration. The top bench never offers such a symbol; the node's stray symbols after a reset reach it.
- ``mud_reset_sync.sv:23`` at the top, the test-mode side of the reset synchronizer, since every top run
  holds ``test_mode`` low. The node's test-mode phase reaches it.
- ``mud_serdes_tx.sv:105``, a transmit FIFO without room outside a discard. The link drains four words in
  5.12 ns while a subcarrier arrives every 15.9 ns (22 core cycles), so the FIFO cannot fill with both
  clocks at their periods.

Known weaknesses
================

A mutant that survives the benches is answered with a better test, never by a change of the design. The
survivors below have none. Most change no output at all under the inputs that the Interface specification
allows, and the reason is given in a line. The rows are the survivors of the CI run of 91ebf2a (run 18),
and run 19's sign-off left the same six.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - level
     - mutant
     - reason
   * - node
     - ``mud_fft_ingress.sv:285``, ``bank_retired[next_bank]`` stuck at 0 in ``subcarrier_start``
     - no output changes. A pair change comes 24 subcarriers after the pair began, and the other bank is
       reassigned well before that. Its channel half is free after the window of its last subcarrier, its
       high half loads once its records have passed their inverse windows, and a release that it owes
       follows that load within three cycles. None of these waits for the current pair. A probe in every
       node run at L = 6 and L = 10 never saw the condition, and the closest reassignment came 487 cycles
       (L = 6) and 289 cycles (L = 10) before its pair change.
   * - node
     - ``mud_fft_ingress.sv:487``, ``fetch_halves[0]`` stuck at 1
     - only the cycles at which vectors move change. A fetch of the high half alone also reloads the channel
       half with the same pair's words, which the store still holds FULL, because a pair is released only
       once both halves are in. The bank's vectors wait until that load ends. Data, order and releases are
       unchanged, and the bench checks no rate outside the workload figure, which sign-off judges as a goal
       and not in its mutant runs. The rate did not change either: a node case of five symbols of 73
       subcarriers on four pairs, played in the build folder, gave 22.00 and 13.00 cycles a subcarrier, as
       the RTL does.
   * - node
     - ``mud_fft_ingress.sv:476``, ``bank_pair[!b[0]] == bank_pair[b]`` stuck at 1 in ``fetch_low``
     - only the cycles at which vectors and releases move change. The channel half then waits whenever the
       other bank owes any release, not only one of its own pair. That release follows the other bank's
       high-half load, which does not wait for this bank, so the load is only delayed, and the words it
       reads are the same because its pair cannot be released meanwhile. The same rate check gave 22.00
       and 13.00.
   * - top
     - ``mud_node.sv:69``, ``u_node2.accumulate_rst_n`` stuck at 1
     - no output changes. The accumulators' reset clears only ``finish`` and ``x_ready``, which follow the
       sequencer's term selects, low from the first edge in reset, and the weighting that reads them is
       reset in the same cycle. The sums are reloaded with the bias at each first term.
   * - top
     - ``mud_chain_join.sv:360``, ``discard_unit && !tag_sos`` stuck at 0 in ``start_alone`` of
       ``u_node0``
     - not reachable at node 0 of a chip. The chain source forwards chain data only from a slot start
       behind its marker, so after a discard the next chain unit that node 0 could add belongs to a later
       slot, against which the waiting local unit leaves alone in both designs. At a node's own chain input
       the marker of the same slot may come again after a discard, and node run 5 catches it there (below).
   * - top
     - ``mud_fft_ingress.sv:338``, ``symbol_head`` stuck at 1 for ``start_last`` of ``u_node2``
     - it changes a slot start only when the next slot's packet is taken while the slot's first symbol
       waits for its bank. The node bench's busy run with ``node_short_symbols`` caught it before the
       banks were loaded in halves, and has not been tried with it since. At the
       top the packet reaches nodes 1 and 2 some 20 cycles after the gate (coefficient relay, chain
       source and two hops), after the 5 to 16 cycles that the first symbol waits in ``top_alone``.

The earlier survivors that a run now catches, each shown by applying the mutant by hand to a copy of the
RTL:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - mutant
     - caught by
   * - ``address[7]`` of macro 20 stuck at 0
     - node run 3, ``node_far_pairs``
   * - ``start_last_data`` inverted, its hold path included
     - node runs 3 and 6, ``node_short_last_pairs``. Since the banks load in two halves, the only start in
       ``node_short_symbols`` that waits an odd number of cycles is that of its last data symbol, whose
       pairs no later slot of the case loads, so runs 6 and 11 no longer catch it
   * - ``high_assign && high_bank == b[0]`` inverted in the update of ``high_older``
     - node runs 3 and 6, ``node_short_last_pairs``
   * - the read clear of pair 117 inverted in ``full``
     - node run 3, ``node_far_pairs`` (pairs 116..117 hang)
   * - ``read_skip`` loaded outside the idle cycles (the older ``read_launch`` enable is gone from the RTL)
     - node run 3, ``node_far_pairs``
   * - the test-mode side of the reset synchronizer
     - node run 8, the test-mode phase
   * - the release clear of pair 60 inverted in ``full`` of ``u_node0``
     - top run 4, ``top_dr5_tail`` (the release of pair 59 finds pair 60 FULL)
   * - ``~(&top_i)`` stuck at 0 in ``clamp_i`` of sum 6 of ``u_node0``
     - top run 4 and node run 4, saturated matched filters
   * - ``d_clamp_q[13]`` stuck at 0 in the normalizer
     - top run 4, upstream sums over a weight sum of one
   * - ``discarding`` of the join kept through reset (its reset term stuck at 1)
     - node run 10, the reset inside the first subcarrier of ``node_join`` (the next case's first packet is
       dropped)
   * - ``discard_unit && !tag_sos`` stuck at 0 in ``start_alone`` of the join
     - node run 5, ``node_rejoin`` (the local subcarrier held through the discards is added to the first
       chain subcarrier behind the fresh marker)
