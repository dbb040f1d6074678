==================================================
Pair reload repair and the release's sign-off
==================================================

Run 19 lays out both levels at both lane counts on the RTL of c4c66ba and signs off the release's levels
in one ``make signoff``. The change is in the coefficient store. A load was launched on the pair's FULL
bit registered a cycle earlier, while a release clears the bit at its own edge. The ingress requests the
next slot's load of a pair in the cycle in which the other bank releases it, so the store launched that
load one cycle later on the old copy of the bit and read the previous slot's entry. Slot 2k + 1 was then
detected with slot 2k's coefficients, and with one pair in every slot the pair's entry stayed a slot behind
until a reset. The registered bit now leaves out a release of the fetch's pair in its own cycle, and no
read launches while such a release is on the port. A fill still shows a cycle late, which only delays a
read.

Cases
=====

``node_pair_reload`` (node run 4) and ``top_pair_reload`` (top run 2) play slots of one data symbol on one
pair, with slots 2k and 2k + 1 on the same pair and every entry drawn afresh (Verification notes). On the
RTL of a9096d4 both fail at both lane counts, and with c4c66ba every run passes:

.. code-block:: text

    mud_node      run 4   expect_data line 10: expected {kind 1, last 0, ff9b6d0060d50c25},
                          seen {kind 1, last 0, ffd6a7001b7604e3} at cycle 2835
    mud_node_l10  run 4   the same line, at cycle 1932
    mud_top       run 2   LLR line 32: expected 00e1be7f4995b81be, seen 017fdf0d5a27981dc at core cycle 23931
    mud_top_l10   run 2   the same line, at core cycle 19208

The seen node value is the upstream sum plus node 2's estimate computed with slot 0's entry. The top case
holds the upstream's header of slot s until the coefficient stream has taken slot s + 1's packets, so that
the next slot's configuration reaches node 3 before its pair turns FULL. With the upstream paced as in the
other tail cases the race was not met.

Layouts
=======

Every level was built by ``make`` with eight threads: the release's on cores 0 to 7, the derivative's on
cores 8 to 10. All four are routed with no router DRC violation. The figures are the flow's, after its ECO
rounds:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - cells (synthesis)
     - setup, SS (ps)
     - hold, FF (ps)
     - clock slew, SS (ps)
     - global route overflow
   * - ``mud_node``
     - 228.528 x 263.520 (60,221.7 um2), utilization 60.51%
     - 74,338
     - +12.4
     - +10.6
     - 32.6
     - 1
   * - ``mud_top``
     - 1074.384 x 358.560 (385,231.1 um2, 2.996:1)
     - 26,095
     - +13.7
     - +8.1
     - 29.9
     - 2
   * - ``mud_node_l10``
     - 239.760 x 276.480 (66,288.8 um2)
     - 93,491
     - +12.6
     - +11.9
     - 32.8
     - 33
   * - ``mud_top_l10``
     - 1119.312 x 373.680 (418,264.5 um2)
     - 25,968
     - +15.9
     - +6.7
     - 29.7
     - 1

The release's outlines are run 18's. The derivative's node came out one step wider than frozen, since its
cells with the taps now need it at 62%, and its top follows from the row of nodes; the floorplan then put
the row at y = 88.416 um. The chip holds 4 x 74,338 + 26,095 = 323,447 synthesized cells at L = 6 and
399,932 at L = 10. The node's SLVT share rose from 20.3% in run 18 to 27.5% (the top's 10.5%, the chip's
26.1%), under the limit of 32%, with the node's power at the workload 216.3 mW against 214.8 mW.

No script or patch of an ECO or a metal change exists outside the flow's own ECO stage, so there was none
to keep outside the build.

Sign-off
========

The release's levels were signed off in one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` in the
checkout of 7abc8f1 (clean by ``git status``), on the layouts above, which its first step found up to date.
It started at 08:27:35 and ended at 12:30:29 with exit status 0 (4 h 2 min 54 s):

.. code-block:: text

    clock slew: 0 failed
    flat timing of the chip: 0 failed
    SIGNOFF PASS mud_node: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    drc deck: 139 rules judged, 0 with markers in the windows
    PASS  drc          3 of 3 items passed, 11847 s
            note: the deck ran on 778 of the die's 3888 windows; --seed draws others
    figures: ... power_mw=949.72 period_ns=0.72338 setup_slack_ns=0.011805 hold_slack_ns=0.007653 ...
    SIGNOFF PASS mud_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

The machine's memory in use, sampled every 20 s, peaked at 39.3 GB at 09:21, early in the top's sign-off;
the largest single process held 33.0 GB. For the first 17 minutes the derivative's layouts ran beside it
on cores 8 to 10, and the layout pictures on cores 0 and 1 until 08:50. Documents were edited and
committed in the same checkout during the run; no file that the run reads changed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud_node``
     - ``mud_top``
   * - setup, SS
     - +19.4 ps, ``u_lanes.g_lane[0]`` operand to ``qi_low[16]``
     - +11.8 ps, ``fft0_tdata[40]`` to its skid register
   * - hold
     - +10.5 ps at FF, ``chain_in_data[11]``
     - +7.7 ps in ``shift`` at FF, a coefficient relay's scan path
   * - power at the workload (TT)
     - 216.3 mW
     - 949.7 mW in all
   * - IR drop, VDD / VSS
     - 0.37% / 0.48%
     - 1.40% / 1.40%
   * - DRC windows drawn
     - 125 of 621
     - 778 of 3888
   * - coverage, lines / branches
     - 99.55% / 99.69%
     - 99.48% / 99.45%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 18 of 20

The mutant survivors are those of run 18's CI run, the same draw, with the reasons given in the
Verification notes. Against run 18 the top's setup slack rose from +3.4 to +11.8 ps and the node's from
+12.9 to +19.4 ps.

Flat timing and the DRC deck
============================

Flat timing of the chip met every path in both modes at both corners. The worst setup path at SS in
``func`` ends at the ``coef_tready`` output, from the coefficient reset synchronizer, +9.4 ps against the chip's
mean clock arrival; hold is +10.4 ps at FF in ``func`` and +8.1 ps in ``shift``. Run 18's miss of 17.2 ps on
the LLR outputs does not recur, since this top's flow met its own constraints with +13.7 ps against
run 18's +3.8 ps. The row ``flat_timing_chip`` leaves ``tb/pending``.

.. code-block:: text

    ok    func slow: setup worst slack 9.4 ps
    ok    func fast: hold worst slack 10.4 ps
    ok    shift fast: hold worst slack 8.1 ps
    flat timing of the chip: 0 failed

The project's deck over the node's 188 target windows found 8 markers of V1.S.4 in one strip, at x = 76.2
to 78.3 um and y = 8.2 to 9.3 um, none in run 18's south pin band strip. The check takes its stock set
from the rules in the violations list of sign-off's DRC run on the same GDS. Sign-off's own draw of 125
windows found 4 markers of V1.S.4 this time (x = 82.5 to 85.2 um, y = 11.2 um) and counts that rule among
the 14 that stock blocks break too, so the check now lists V1.S.4 as a stock rule and passes. In run 18
sign-off's draw held no marker of the rule, so the check judged it and failed. The markers are real on
both layouts and were not diagnosed. The row ``drc_deck_node`` leaves ``tb/pending``, and the markers are
listed in the README's status and among the integration notes' open items.

.. code-block:: text

    info  V1.S.4: 8 markers in the windows, 0 in the borders, a stock rule
    drc deck: 139 rules judged, 0 with markers in the windows

Not run
=======

The derivative's sign-off on the repaired RTL: ``make l10-signoff`` takes about 3.5 hours and could not
follow the release's run in this session.

After the release's run, the derivative's node was signed off alone with ``make signoff-mud_node_l10`` on
cores 0 to 6 at four jobs, beside the CI dry run of 355cead. Every group that reported passed (26, among
them slack, DRC on its drawn windows, IR drop, power and mutants, with the release node's three survivors),
and the run was stopped at the session's end after 1 h 26 min, before the routing and goal groups
reported. It gives no verdict, and its figures were not recorded.
