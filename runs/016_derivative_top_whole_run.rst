===================================================================
Derivative at LANES = 10: the top's whole sign-off run in one piece
===================================================================

Run 16 is the derivative top's whole sign-off run in one piece, on the same layouts as run 15 (run 14's
final layouts: RTL of d4f2eca with ``MUD_LANES=10``, layout scripts of 9f19b4b; the node's views and the
make stamps unchanged) and with the repository at 8b46fa3. Sign-off is version 1.6d.

The run
=======

``make signoff-mud_top_l10 SIGNOFF_ARGS=--record``, which runs sign-off at three jobs on cores 7 to 14,
started at 11:40 as the first run of the session, with the make stamps of the final layouts held (``-o``)
so that no stage was redone, and with nothing else on the machine. It ended at 15:16 after 12,961 s
(3 h 36 min; run 15 estimated about four hours). The machine's memory in use, sampled every 2 s, peaked at
38.5 GB at 11:52 (equivalence and the bench runs), against 40.5 GB in run 15's three-job probe.

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  structure    6 of 6 items passed, 95 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 137 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 341 s
    PASS  placement    4 of 4 items passed, 446 s
    OPEN  bench        16 of 17 items passed, 762 s
            fail run/test=upstream,case=top_upstream_tail,seed=7: BENCH FAIL: 8 errors, ... LLR line 384 of
            slot 1 carries the local estimate alone (rx_lost 1, rx_overflow 0) ... [open: ...]
    OPEN  coverage     1 of 2 items passed, 766 s
    PASS  rtl          6 of 6 items passed, 796 s
    OPEN  mutants      0 of 1 items passed, 800 s
    OPEN  gatesim      22 of 24 items passed, 829 s
    PASS  grid         7 of 7 items passed, 1270 s
    PASS  macros       11 of 11 items passed, 1479 s
    PASS  power        5 of 5 items passed, 4075 s
            note: each mud_node counts with the 238.3 mW of its own run
    PASS  lvs          7 of 7 items passed, 4499 s
    PASS  parasitics   3 of 3 items passed, 5256 s
    PASS  electrical   13 of 13 items passed, 5256 s
    PASS  slack        39 of 39 items passed, 5257 s
    PASS  corners      11 of 11 items passed, 5257 s
    PASS  constrained  19 of 19 items passed, 6622 s
    PASS  clocks       22 of 22 items passed, 6622 s
    PASS  exceptions   3 of 3 items passed, 6622 s
    PASS  sdc          24 of 24 items passed, 6623 s
    PASS  ir           2 of 2 items passed, 7170 s
    PASS  routing      6 of 6 items passed, 8932 s
    PASS  drc          3 of 3 items passed, 12961 s
            note: the deck ran on 852 of the die's 4256 windows; --seed draws others
            note: 1001587 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_subcarrier_cycles=13 synth_cells=23993 die_area_um2=4.152e+05 core_area_um2=4.152e+05
             cell_area_um2=7482.3 wire_length_um=3.7136e+05 power_mw=1041 period_ns=0.72338
             setup_slack_ns=0.009124 hold_slack_ns=0.006693 timed_endpoints=29968 exceptions=10
             excepted_endpoints=9634 max_delays_ns=3.6169
    SIGNOFF OPEN mud_top_l10 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
             not applicable: frozen, antenna, rebuilt, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

(Excerpt of the run's report; the bracketed open reasons are the rows of ``tb/pending``.) The verdict is
SIGNOFF OPEN: 25 groups passed, and the four that are open are the items that rest on the locked upstream
bench run (test=upstream, case=top_upstream_tail, seed=7), which fails at L = 10 by design: the run itself,
its gate simulations on the synthesized and the final netlist, and the top's coverage and mutants, which
sign-off measures only when every bench run passes. Every figure equals run 15's on the same layout: setup
+9.124 ps (func, SS), hold +6.693 ps (shift, FF; +9.995 ps in func), 1,041 mW in all, 13 cycles a
subcarrier, 371,362 um of wire. The run wrote the top's 14 rows of ``runs/signoff.csv``.

The layout judged here is run 14's final top (picture from run 14's layout):

.. image:: ../doc/images/mud_top_l10_final.png
   :width: 600

What it decides
===============

Both derivative levels now have a whole sign-off run on the frozen RTL and the declared outlines: the node
SIGNOFF PASS (run 14), the top SIGNOFF OPEN. The top cannot reach SIGNOFF PASS while the locked upstream
run stays as it is: it holds the upstream's slot start 1,900 cycles late, written for the release's
2,048-cycle loss count, and at W = 13 the deskew buffer holds 128 subcarriers (1,664 cycles), so no loss
count both passes that run and lets the chip rejoin after a real loss (``tb/pending``). The project cannot
change the locked limits; the run needs to be written for the lane count. The top's coverage and mutants
measured without that run (run 15, ``make l10-top-measure``, not a sign-off) equal the release top's.

Open
====

- The locked upstream run at L = 10 (above): the top's bench, gate simulations, coverage and mutants stay
  open in ``tb/pending`` until it is written for the lane count.
- The release's top takes the node grids of M7 at its next release (R-13).
