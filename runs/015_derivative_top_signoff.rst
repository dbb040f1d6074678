================================================
Derivative at LANES = 10: the top's sign-off run
================================================

Run 15 signs off the derivative's top on run 14's final layouts (RTL of d4f2eca with ``MUD_LANES=10``,
layout scripts of 9f19b4b; the layouts, the node's views and the stamps are run 14's, unchanged) and
measures the top's coverage and mutants at L = 10. Sign-off is version 1.6d, as in run 14.

Whole sign-off run at two jobs
==============================

``make signoff-mud_top_l10 SIGNOFF_ARGS=--record`` ran at two jobs on cores 7 to 14 from 06:54, with the
make stamps of the final layouts held (``-o``) so that no stage was redone. Its memory peaked at 31.3 GB
in its first ten minutes (equivalence, the gate simulations and the mutant baseline), against the 48 GB at
which the kernel had stopped the four-job run of run 14.

It reported 26 groups over 7,160 s; every group passed but the four that rest on the locked upstream run:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 832 s
    OPEN  coverage     1 of 2 items passed, 987 s
    OPEN  bench        16 of 17 items passed, 993 s
            fail run/test=upstream,case=top_upstream_tail,seed=7: BENCH FAIL: 8 errors, ... LLR line 384 of
            slot 1 carries the local estimate alone (rx_lost 1, rx_overflow 0) ... [open: ...]
    OPEN  mutants      0 of 1 items passed, 1016 s
    PASS  rtl          6 of 6 items passed, 1062 s
    OPEN  gatesim      22 of 24 items passed, 1085 s
    PASS  grid         7 of 7 items passed, 1498 s
    PASS  crossings    7 of 7 items passed, 1550 s
    PASS  placement    4 of 4 items passed, 2260 s
    PASS  macros       11 of 11 items passed, 2512 s
    PASS  lvs          7 of 7 items passed, 4361 s
    PASS  power        5 of 5 items passed, 4586 s
            note: each mud_node counts with the 238.3 mW of its own run
    PASS  parasitics   3 of 3 items passed, 5538 s
    PASS  electrical   13 of 13 items passed, 5538 s
    PASS  corners      11 of 11 items passed, 5538 s
    PASS  slack        39 of 39 items passed, 5539 s
    PASS  ir           2 of 2 items passed, 6815 s
    PASS  exceptions   3 of 3 items passed, 7160 s
    PASS  constrained  19 of 19 items passed, 7160 s
    PASS  clocks       22 of 22 items passed, 7160 s
    PASS  sdc          24 of 24 items passed, 7160 s

(lock, size, structure and design passed in its first 94 s; rebuilt, frozen and antenna had nothing to
judge.) The timing reports of this run give the figures of run 14's timing group on the same layout: setup
+9.124 ps (func, SS), hold +9.995 ps (func, FF) and +6.693 ps (shift, FF). The drop files give the same
points as run 14's power and drop groups (``scripts/ir_points.py``): 1.420% VDD and 1.454% VSS at the deskew
column, nodes 1.163% to 1.211% VDD and 0.822% to 0.896% VSS.

The run did not finish. At 08:53, with its DRC windows under way (107 of them judged, all at one job
beside the shift mode's timing audit) and its driver holding 21 GB, a dry run of CI was started beside it
on a fresh clone, in a memory group of its own capped at 18 GB. The machine's memory in use went from 25.6
to 47.2 GB in three minutes, and at 08:56 the kernel stopped the sign-off driver, the largest process, and
with it the run: no verdict, no report and no ``--record`` rows. The cap was set without allowing for the
driver's own growth; CI's dry run is not to be started beside a whole sign-off run of the top.

Remaining groups on their own
=============================

The groups that the stopped run had not reported ran on the same layout on their own
(``signoff run signoff/mud_top_l10.toml --only bench,routing,drc,levels,goals -j 12 --out
build/signoff/mud_top_l10.rest``, cores 0 to 14, nothing else on the machine; bench is there for the goal's
figure):

.. code-block:: text

    OPEN  bench        16 of 17 items passed, 115 s
            fail run/test=upstream,case=top_upstream_tail,seed=7: ... [open: ...]
    PASS  routing      6 of 6 items passed, 3254 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  drc          3 of 3 items passed, 3744 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 852 of the die's 4256 windows; --seed draws others
            note: 1001587 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_subcarrier_cycles=13 wire_length_um=3.7136e+05
    SIGNOFF PARTIAL mud_top_l10 (not signed off): 4 passed; open: bench; ...

It ran from 09:12 to 10:20. The driver cut the 852 DRC windows alone in about 30 minutes (20 to 25 GB),
and the deck then judged them twelve at a time in about 33 minutes; the machine's memory in use stayed
under 26 GB.

Together the two runs judged every check of the top at L = 10; a whole run in one piece, which alone gives a
verdict and the ``--record`` rows, remains to be made.

Three jobs
==========

To plan the next whole run, the same whole run was started at three jobs (cores 7 to 14, nothing else on
the machine, no ``--record``) at 10:20 and stopped at 11:04, 44 min in. The machine's memory in use,
sampled every 2 s, peaked at 40.5 GB (10:29, equivalence and the bench runs). Its function groups were
done at 813 s (1,085 s at two jobs), the grid group at 1,331 s (1,498 s), and by 11:04 the driver had cut
the 852 DRC windows and the deck had judged 30 of them; the verdicts so far were those of the two-job run.
``make signoff-mud_top_l10`` now takes three jobs (``mk/derivative.mk``). From the two runs, a whole run at
three jobs should take about four hours, the DRC windows three at a time being most of it; that is an
estimate, not a measurement.

Coverage and mutants at L = 10, a measurement
=============================================

Sign-off measures neither while the locked upstream run fails. ``make l10-top-measure`` ran sign-off's
coverage and mutants groups on the top with the other eleven bench runs
(``signoff/measure/mud_top_l10_no_upstream.toml``, its design description written by
``scripts/drop_bench_run.py``), at one job on cores 0 to 6 beside the whole run, 07:20 to 08:22:

.. code-block:: text

    PASS  coverage     3 of 3 items passed, 1277 s
            note: 23 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 2460 s
            note: survivors were not tried for differences that no output uses: the design is too large
            note: survivor 1 (all): rtl/mud_node.sv:69: u_node2.accumulate_rst_n stuck at 1
            note: survivor 93 (control): rtl/mud_chain_join.sv:357: 'discard_unit && !tag_sos' stuck at 0, ...
            note: survivor 103 (control): rtl/mud_fft_ingress.sv:283: u_node2.u_ingress.symbol_head stuck at 1 ...
            note: survivor 108 (control): rtl/mud_fft_ingress.sv:283: u_node1.u_ingress.symbol_head inverted ...
            note: survivor 109 (control): rtl/mud_fft_ingress.sv:335: '!pair_change' stuck at 1 ...
    SIGNOFF PARTIAL mud_top_l10_no_upstream (not signed off): 2 passed; ...

.. list-table::
   :header-rows: 1

   * - figure
     - top at L = 10, eleven runs (run 15)
     - release top at L = 6 (run 12)
   * - lines
     - 99.52% (1,465 of 1,472)
     - 99.52%
   * - branches
     - 99.43% (521 of 524), unreached ``mud_fft_ingress.sv:301`` and ``:351``, ``mud_serdes_tx.sv:103``
     - 99.43% (521 of 524), the same three
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - survivors
     - the release top's five (Verification plan, Known weaknesses)
     - five

This signs off nothing: the top's coverage and mutants items stay open in the derivative's sign-off
(``tb/pending``), and whether the locked upstream run would reach a point that the eleven do not is not
known.

The layout judged here is run 14's final top (picture from run 14's layout):

.. image:: ../doc/images/mud_top_l10_final.png
   :width: 600

Retried 'tool:' row
===================

The ``own:mud_node_drc_windows`` row was retried as the machine's notes ask: sign-off is still 1.6d, and
its DRC group on the derivative's node drew 135 of the node's 672 windows in run 14 (the same version and
layout). The row stands, with the project's deck check over the node's 189 target windows in its place.

Open
====

- The top's whole sign-off run in one piece, with ``--record``, at three jobs with the machine to itself
  and nothing started beside it, as the first run of a session (about four hours, estimated).
- The release's top takes the node grids of M7 at its next release (R-13).
