=========================================
Release run: both levels from a clean checkout
=========================================

Run 9 is the release run. ``make signoff SIGNOFF_ARGS=--record`` was started on a clean checkout of
commit 9bb9dc2 with an empty HOME. It built both levels through synthesis, placement, clock tree,
routing, the ECO rounds, fill and GDS, eight threads pinned, then ran the project's own checks beside the
node's sign-off run. Three things did not go as the target intends, and each is stated here:

- The own layout checks failed at once on a race between the two makes that ``make signoff`` runs side
  by side (both rewrote one temporary stamp file). Commit 3ddb023 gives each make its own file; it
  changes no input of the layouts. ``make layout-checks`` then ran on the same build at 3ddb023, and
  every check passed.
- The node's sign-off run was killed by the machine running out of memory at 1,508 s, when a CI trial
  run was started beside it. ``make signoff-mud_node SIGNOFF_ARGS=--record`` then ran alone on the same
  build at 3ddb023 (7 jobs), to the end.
- The top's design check would have failed on its 13 bench runs, against sign-off's limit of 12. Commit
  07df04a lets the top bench play a list of cases in one run and folds the A-8 case into run 4. The
  top's sign-off then ran on the same build at 07df04a, by the command itself
  (``signoff run signoff/mud_top.toml -j 7 --record``), since make would have synthesized the top again
  for the changed bench list, which is part of the synthesis stamp but no input of the netlist.

The layouts, netlists, parasitics and GDS that both sign-off runs judged are those built from 9bb9dc2.

Flow
====

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - outline (um)
     - setup SS, flow (ps)
     - hold FF, flow (ps)
     - GR overflow
     - router DRC
   * - ``mud_node``
     - 73,259 synthesized, 151,696 final
     - 226.368 x 261.360
     - +16.4
     - +11.4
     - 7 tracks
     - 0
   * - ``mud_top``
     - 24,061 synthesized, 51,933 final
     - 1065.744 x 354.240
     - +21.6
     - +9.1
     - 1 track
     - 0

Placed timing at SS with ideal clocks: node +13.2 ps, top +48.9 ps, against 5% of the period (36.2 ps)
allowed before routing. The placed node shows both macro columns, the two north rows with their pin
channels, and the chain and scan pin band below the columns.

.. image:: ../doc/images/mud_node_placed.png
   :width: 300

.. image:: ../doc/images/mud_node_final.png
   :width: 300

.. image:: ../doc/images/mud_top_final.png
   :width: 600

The pictures are written by ``make final-pictures`` and ``make pictures`` (``flow/image.tcl``) from
this build and scaled down for the repository.

Project checks
==============

From ``make layout-checks`` and the checks that ran in ``make signoff`` (views, four-state check,
equivalence):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew, every tree pin, both modes
     - node 33.9 ps SS, 25.8 ps FF; top 32.8 ps SS, 26.0 ps FF; limit 35 ps
   * - clock trunk layers
     - node on M5-M6, top on M6-M7
   * - SLVT share
     - node 22.5%, top 9.5%, chip 21.5%; limit 32%
   * - node utilization
     - 61.95% of the core, 1:1.155; target 62%
   * - top channels and keep-out
     - every gap 12.00 um or less, keep-out clear
   * - flat timing of the chip, func SS / FF
     - setup +16.4 / +175.3 ps, hold +20.2 / +13.5 ps
   * - flat timing of the chip, shift SS / FF
     - setup +218.3 / +488.8 ps, hold +20.2 / +9.1 ps
   * - scan shift
     - 16 node chains of 1,091 and 1,092 flops, 20 top chains, no wrong bit
   * - views, and the top timed with the node's views against flat timing
     - built, every section compared (``build/checks/views/comparison.rpt``)
   * - four-state check, equivalence of the final netlists
     - pass at both levels

Sign-off of the node
====================

Lines from the output of the node's run::

    PASS  bench        15 of 15 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  lvs          7 of 7 items passed, 558 s
    PASS  rtl          7 of 7 items passed, 956 s
    PASS  power        3 of 3 items passed, 974 s
    PASS  electrical   13 of 13 items passed, 1110 s
    PASS  slack        39 of 39 items passed, 1116 s
    PASS  ir           2 of 2 items passed, 1760 s
    PASS  drc          3 of 3 items passed, 1851 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
            note: 80410 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1874 s
    PASS  routing      6 of 6 items passed, 2299 s
    figures: bench_subcarrier_cycles=22 bench_chain_hop_cycles=3 synth_cells=73259 die_area_um2=59164
      power_mw=215.31 setup_slack_ns=0.018201 hold_slack_ns=0.011006
    SIGNOFF PASS mud_node: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the node's rows of this run, written by the sign-off command's ``--record``.
Further figures of the run: IR drop 0.451% (3.16 mV), coverage 99.65% of lines and 99.68% of branches,
mutants 96.7% caught and 95% in control, clock skew 32.7 ps, utilization 61.95%. The SRAMs take
152.4 mW of the node's 215.3 mW. The rtl check rests 1,803 of 54,260 compare points (the lanes'
multipliers) on 20,000 random cycles, and the DRC deck ran on a sample of the die's windows, as its notes
say.

Mutant 96 of the node
=====================

The node's mutants group of this run left two survivors: 14 (listed in ``doc/verification.rst``, Known
weaknesses) and 96 in control logic, ``u_join.rst_n`` stuck at 1 in the reset of ``u_join.discarding``.
With that mutant, a reset that lands while the join drops the rest of a chain subcarrier leaves
``discarding`` high, and the join drops the first chain unit after the release. No run cut a case inside
such a drop. Commit a5af17d, after this run, lets the ``reset_mid`` test cut its first case after a given
number of chain lines, and node run 10 now resets the node three lines into ``node_join``, inside the
drop of its first two subcarriers. Run 10 fails with the mutant applied by hand and passes on the RTL.
``signoff run signoff/mud_node.toml --only design,bench,coverage,mutants`` on that commit: bench 15 of 15,
coverage 99.65% of lines and 99.68% of branches, mutants 29 of 30 and 20 of 20 in control.

Sign-off of the top
===================

The top's run on this build did not finish. Its first try ended with ``make signoff`` when the design
group had failed on 13 bench runs; the second, at 07df04a with seven jobs, was killed by the machine
running out of memory; the third, with three jobs, passed 18 groups::

    PASS  design       14 of 14 items passed, 102 s
    PASS  bench        17 of 17 items passed, 657 s
    PASS  coverage     3 of 3 items passed, 657 s
    PASS  gatesim      24 of 24 items passed, 1352 s
    PASS  rtl          6 of 6 items passed, 1366 s
    PASS  crossings    7 of 7 items passed, 2211 s
    PASS  lvs          7 of 7 items passed, 2758 s
    PASS  electrical   13 of 13 items passed, 3688 s
    PASS  slack        39 of 39 items passed, 3689 s
    PASS  power        5 of 5 items passed, 4267 s
            note: each mud_node counts with the 215.3 mW of its own run

Its DRC and mutant groups stopped with "No space left on device" when scratch runs beside it had filled
the disk, and the run was killed for memory during the IR analysis, after VDD::

    Net              : VDD
    Worstcase IR drop: 1.21e-02 V
    Percentage drop  : 1.73 %

The top's IR script gives each of ``u_node0`` to ``u_node3`` 0.2153 W, the node's own run's power, so
the top's grid carries the nodes' current; ``power/instances.tsv`` lists the four instances at 0 W,
since the node's Liberty view has no power. The groups that were not judged stand in
``signoff/pending``. Runs of the DRC and mutant groups and of the remaining groups were started alone
on the same build after this record, and did not finish before the release was declared.
