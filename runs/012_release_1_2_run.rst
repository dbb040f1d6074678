=====================
Release 1.2 run
=====================

Run 11 signed off both levels of release 1.1, but not in one piece: the top's sign-off in its ``make
signoff`` was stopped for memory at six jobs and ran again on the same build at four. Run 12 is one
uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of bc74276, as the README gives
it, with nothing else on the machine. The RTL is that of c137918 and the layout scripts those of run 11,
so the layouts are run 11's; bc74276 adds the pending list's move to ``tb/pending``, the derivative's
locked limits, the picture rules of R-12 and the README's virtual environment.

Whole run
=========

The run started at 19:37:14 on a clean clone of bc74276 with an empty HOME, in a virtual environment made
from ``requirements.txt``, and ended at 23:02:56 with exit status 0 (3 h 25 min 35 s):

.. code-block:: text

    python3 -m venv build/venv && build/venv/bin/pip install -q -r requirements.txt
    make signoff SIGNOFF_ARGS=--record PYTHON=$PWD/build/venv/bin/python
    ...
    clock slew: 0 failed
    flat timing of the chip: 0 failed
    drc deck: 139 rules judged, 0 with markers in the windows
    SIGNOFF PASS mud_node: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 9402 s
            note: the deck ran on 771 of the die's 3852 windows; --seed draws others
    figures: ... power_mw=936.65 period_ns=0.72338 setup_slack_ns=0.006281 hold_slack_ns=0.008695 ...
    SIGNOFF PASS mud_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    make signoff: every step passed

Nothing else ran on the machine from the start to the end: no flow, synthesis, DRC preview or sign-off run.
Memory was sampled every minute (the machine's memory in use, and the resident total of the run's process
tree and its largest process); the run's own stamped log gives the time of each part.

.. list-table:: Parts of run 12
   :header-rows: 1

   * - part
     - from
     - to
     - time
     - memory in use, at most
   * - environment, both layouts to GDS, the node's views
     - 19:37:14
     - 19:49:49
     - 12 min 35 s
     - 5.6 GB
   * - node's sign-off (six jobs), beside it the own layout checks, the views, the four-state check,
       equivalence and the DRC deck over the node's 188 target windows (six jobs)
     - 19:49:49
     - 20:25:59
     - 36 min 10 s
     - 28.8 GB (19:53, the largest process 8.0 GB)
   * - top's sign-off (four jobs)
     - 20:26:00
     - 23:02:45
     - 2 h 36 min 45 s
     - 41.3 GB (20:34, the run's tree 40.6 GB); its largest process 29.7 GB (21:06)

The largest resident process of the whole run was 31.6 GB (``/usr/bin/time``). The machine has 47 GB.

Both levels wrote their rows to ``runs/signoff.csv`` with ``--record``. The file came out byte-identical to
the committed one of run 11: every recorded figure is the same. The lock check is N/A in both runs, since a
clean checkout has no locked copy beside it; ``signoff lock`` passes in the project's working copy.

Own checks
==========

Every check of our own passed in the run, with run 11's figures:

.. list-table::
   :header-rows: 1

   * - check
     - run 11 (3fe7a1d)
     - run 12 (bc74276)
   * - clock slew at SS, limit 35 ps
     - node 33.0 ps, top 30.0 ps
     - node 33.0 ps, top 30.0 ps
   * - clock trunk layers
     - pass
     - pass
   * - SLVT share, node, top, chip
     - 18.5%, 12.4%, 18.1%
     - 18.5%, 12.4%, 18.1%
   * - node utilization, top channels and keep-out
     - 61.57%, pass
     - 61.57%, pass
   * - flat timing of the chip
     - +13.0 ps setup (SS), +8.8 ps hold (FF)
     - +13.0 ps setup (SS), +8.8 ps hold (FF)
   * - scan shift of every chain, both levels
     - pass
     - pass
   * - node views and the top timed with them against flat timing
     - pass
     - pass
   * - four-state reset check, equivalence of both routed netlists
     - pass
     - pass
   * - DRC deck over the node's 188 target windows
     - 0 markers of a judged rule (after the whole run)
     - 0 markers of a judged rule (in the whole run)

Figures against run 11
======================

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - node setup and hold slack, sign-off
     - +14.4 ps, +10.5 ps
     - +14.4 ps, +10.5 ps
   * - top setup and hold slack, sign-off
     - +6.3 ps, +8.7 ps
     - +6.3 ps, +8.7 ps
   * - power, node and top
     - 213.26 mW, 936.65 mW
     - 213.26 mW, 936.65 mW
   * - IR drop, node VDD and VSS
     - 0.483%, 0.352%
     - 0.48%, 0.35% (solver logs; 0.483% as the figure of the worse net)
   * - IR drop, top VDD and VSS
     - 1.384%, 1.444%
     - 1.38%, 1.44% (solver logs; 1.444%, 10.1 mV, as the figure)
   * - DRC windows and markers
     - node 125 of 621 windows, top 771 of 3,852, 0 violations
     - the same windows, 0 violations; stock markers 79,967 and 710,227 as before
   * - node DRC target windows
     - 76 of 188 drawn by sign-off over six draws; all 188 by the deck check
     - the default draw (12 of them) again; all 188 by the deck check

Run 11's top sign-off had the project's deck runs beside it and took 2 h 27 min; alone at the same four
jobs it took 2 h 37 min here. The top's sign-off at four jobs peaked 1.5 GB above run 11's second start,
within the machine's 47 GB with some 6 GB to spare.

Release
=======

Both levels gave SIGNOFF PASS and every own check passed in this one run, so release 1.2 is declared at
bc74276. The one pending row of the release is the 'tool:' row on the node's DRC windows (``tb/pending``),
for which the project's deck check stands in and passed.

Pictures
========

The pictures are run 12's, written by ``make doc-pictures`` on its build with the picture rules of R-12
(256 colours at the drawing tool's size, and a README picture 1,600 pixels wide).

.. image:: ../doc/images/mud_node_final.png
   :width: 300

.. image:: ../doc/images/mud_top_final.png
   :width: 600
