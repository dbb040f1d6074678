=====================
Release 1.1 run
=====================

Run 10 gave SIGNOFF PASS at both levels, but the project's clock slew check failed at the top (38.7 ps at
SS against 35 ps) and the node's DRC had been drawn on only 43 of its 188 target windows. Run 11 takes the
layouts of the ECO of 86ceb89, which buffers the top's detouring tree nets, through ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of 3fe7a1d, and adds a check of our own that runs the flow's
DRC deck on the node's target windows. The RTL is that of c137918, as in run 10, and the node's layout is
the same as run 10's (its final DEF is identical).

Whole run
=========

The run started on a clean checkout of 3fe7a1d with an empty HOME, at the Makefile's six jobs for both
sign-off runs. It ended after 3,531 s:

.. code-block:: text

    clock slew: 0 failed            (node 33.0 ps, top 30.0 ps at SS; limit 35 ps)
    flat timing of the chip: 0 failed
    SIGNOFF PASS mud_node: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    make[1]: *** [mk/signoff.mk:155: signoff-mud_top] Killed
    make signoff: failed: drc-deck check-drc-deck signoff-mud_top

Every own check of the layouts passed, and so did the views, the four-state check and the equivalence of
both routed netlists. The node gave SIGNOFF PASS with the figures of run 10. Two steps did not finish:

- The flow's deck over the whole node, which ran beside the node's sign-off, had reached line 156 of the
  deck's 561 (still in the base layers) after 26 minutes at 8.7 GB. Since ``make signoff`` judged it
  before starting the top's sign-off, it would have held the top for an unknown time, so it was stopped by
  hand, and stopped again when the judging step started it afresh. 16bd052 and 1d79071 replace it by the
  deck on the target windows alone (below).
- The top's sign-off at six jobs was stopped by the kernel's out-of-memory killer 8 minutes in, with
  nothing else running: its own process held 18 GB, and 43.6 GB were in use at the last sample before. In
  run 10 the same step had run at six jobs under 40 GB. 248608d sets the top's sign-off to four jobs.

The top's sign-off then ran again on the same build, alone but for the deck runs below, as ``make
signoff-mud_top SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record``:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 5502 s
    PASS  routing      6 of 6 items passed, 7266 s
    PASS  drc          3 of 3 items passed, 8806 s
            note: the deck ran on 771 of the die's 3852 windows; --seed draws others
    figures: ... power_mw=936.65 period_ns=0.72338 setup_slack_ns=0.006281 hold_slack_ns=0.008695 ...
    SIGNOFF PASS mud_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

It took 8,825 s (2 h 27 min). Memory peaked at 39.8 GB in the samples. For most of that time the
project's deck runs described below ran beside it on cores of their own (up to 6 GB), so the top's run did
not have the machine to itself. Both levels' rows are in ``runs/signoff.csv``, written by the two runs'
``--record``. The lock check is N/A, since a clean checkout has no locked copy beside it. The top's drop
is unchanged from run 10 (1.384% on VDD, 1.444% on VSS, both at deskew SRAMs), as its supply is.

So run 11 is not one uninterrupted ``make signoff``: the node's sign-off and the own checks come from the
whole run, and the top's sign-off from its second start on the same build.

A first try at 0da4aa4 was stopped for memory 30 minutes in (46.5 GB), because sign-off runs that only
preview the node's DRC draws (below), four to five at a time at about 4.6 GB each, had been left running
beside it by mistake. Its own checks had passed up to that point, with the same figures as run 11.

.. image:: ../doc/images/mud_node_final.png
   :width: 300

.. image:: ../doc/images/mud_top_final.png
   :width: 600

The node's layout is the same as run 10's. The top differs from it by the ECO's four clock buffers.

Clock slew at the top
=====================

.. list-table:: Worst clock slew at a clock pin, own check
   :header-rows: 1

   * - level and corner
     - run 10 (9e7ddf7)
     - run 11 (3fe7a1d)
   * - top, SS
     - 38.7 ps at ``clkbuf_leaf_11_core_clk/A``
     - 30.0 ps at ``clkbuf_leaf_123_core_clk/A``
   * - top, FF
     - 33.9 ps at ``clkbuf_leaf_11_core_clk/A``
     - 23.0 ps at ``clkbuf_leaf_27_core_clk/A``
   * - node, SS
     - 33.0 ps
     - 33.0 ps

The ECO buffered four tree nets. The top's flow figures moved from +6.3 ps setup (SS) and +8.8 ps hold
(FF) to +5.5 ps and +8.8 ps, and flat timing of the chip gives +13.0 ps setup at SS (``func``) and +8.8 ps hold at FF (``shift``), against
+12.9 ps and +8.8 ps in run 10.

DRC windows of the node
=======================

The node's sign-off draws 125 of its 621 windows. To find seeds whose draws reach the 188 target windows
(those along the SRAM pin edges, the north-row channels, the west and east 5 um below y = 20 um, and the
south 5 um), sign-off runs of the node's ``drc`` group were started with a seed and stopped once they had
written their window files, before the deck. Over 36 seeds (2 to 13 in run 10, and 24 seeds between 29
and 69 here) the draws reached 135 of the 188 targets, and 53 were drawn by none. A greedy choice among
them needs 27 seeds to reach the 135, each a deck run of some 20 minutes at four jobs. The draw favours
the windows dense in cells, and the targets hold few. So the sign-off command cannot draw every target
window in a usable number of runs. The item stands in ``signoff/pending`` with a reason that starts with
``tool:``.

In its place, ``make check-drc-deck`` runs the flow's deck on the node's GDS in strips of up to three
target windows. Each strip's routing is cut at a 1 um border around it, every cell that overlaps it is
taken whole, and rows of rail vias and other instances over 10 um are cut too. A marker that touches a
target window counts, and one that lies wholly in a border is an artefact of the clip and is only counted.
Markers of the 14 rules that the node's own sign-off run leaves unjudged, because stock blocks break them
too, are listed and not judged, and that set is read only from a run whose ``drc`` group passed on the same
GDS. The rules of the base layers below M1 are listed and not judged either: they concern the kit's cell
layouts as the placer abuts them, and the node's passing sign-off run carries GATE.S.1 markers in every
window it drew. Tests run the deck on a small layout with two M4 line ends 30 nm apart at an SRAM pin
edge and see the check fail on M4.S.2, and feed it a judged rule, a failed or mismatched sign-off run and
unreadable reports.

Two earlier forms of the check did not serve. The deck over the whole node reached line 156 of 561 in 26
minutes at 8.7 GB (above). One clip of all 188 windows, flattened, ran over 40 minutes in the base layers'
rules without ending, since some of them size shapes by up to 1 mm, and was stopped. A first form of the
strips took the rows of rail vias whole, 188 um long with some 5,000 cuts each, and four strips ran for
over 25 minutes on one enclosure rule; it was stopped too.

The check ran on run 11's node beside the top's sign-off (six decks at a time on cores of their own, with
the kernel told to stop them first if memory ran out), and took 708 s:

.. code-block:: text

    drc deck: 258 rules on 188 target windows in 83 strips; stock set of 14 rules from build/signoff/mud_node
    info  GATE.S.1: 99 markers in the windows, 264 in the borders, a base layer's rule
    info  M4.S.2: 20 markers, all in the clip's borders
    info  M4.S.5: 680 markers in the windows, 188 in the borders, a stock rule
    info  V1.W.1: 2490 markers, all in the clip's borders
    info  V4.M5.AUX.2: 39826 markers in the windows, 10785 in the borders, a stock rule
    drc deck: 139 rules judged, 0 with markers in the windows

So no routing-layer rule outside the stock set has a marker in any of the 188 windows along the node's
SRAM pin edges, north-row channels and pin bands. The check is ours and stands in for the sign-off
command's draw. It ran in the form of 1d79071, later than the commit of the whole run. It did not judge the 99
GATE.S.1 markers in the windows (the one that was looked at lies where a half-site filler meets two
buffers).

After the top's sign-off, three further seeds of the sign-off command's own ``drc`` group ran side by side
on run 11's node at four jobs each (``signoff run signoff/mud_node.toml --only drc --seed N``), chosen
among the previews as those that add the most target windows to run 10's draws. The node's layout is the
same as run 10's, so the draws of run 10's seeds 4 and 12 count for it.

.. list-table:: Sign-off's own DRC draws of the node's layout, against the 188 target windows
   :header-rows: 1

   * - draw
     - target windows
     - new target windows
     - result
   * - default (run 11's whole run)
     - 12
     - 12
     - pass
   * - seed 4 (run 10)
     - 21
     - 18
     - pass
   * - seed 12 (run 10)
     - 17
     - 13
     - pass
   * - seed 61
     - 23
     - 12
     - pass, 1148 s
   * - seed 42
     - 22
     - 12
     - pass, 1151 s
   * - seed 56
     - 20
     - 9
     - pass, 1158 s

Sign-off's own deck has now drawn 76 of the 188 target windows, all clean; 112 are covered only by the
project's check.

Before and after
================

.. list-table:: Run 10 against run 11
   :header-rows: 1

   * - item
     - run 10 (9e7ddf7)
     - run 11 (3fe7a1d)
   * - top clock slew, own check, SS
     - 38.7 ps, failed
     - 30.0 ps
   * - node DRC target windows drawn or checked
     - 43 of 188 drawn by sign-off (three draws)
     - 76 of 188 drawn by sign-off (six draws), all 188 by the project's deck check, no marker of a
       judged rule
   * - top setup and hold slack, sign-off
     - +7.4 ps, +8.7 ps
     - +6.3 ps, +8.7 ps
   * - top power
     - 936.61 mW
     - 936.65 mW
   * - top IR drop, VDD and VSS
     - 1.384%, 1.444%
     - 1.384%, 1.444%
   * - node setup and hold slack, sign-off
     - +14.4 ps, +10.5 ps
     - +14.4 ps, +10.5 ps
   * - node power
     - 213.26 mW
     - 213.26 mW
   * - memory of ``make signoff``
     - up to 40 GB (top at six jobs)
     - node part 33.5 GB; top at six jobs stopped at over 43.6 GB; top at four jobs 39.8 GB
