======================================================
Derivative at LANES = 10: sign-off on the repaired RTL
======================================================

Run 20 signs off the derivative's two levels (``mud_node_l10``, ``mud_top_l10``) on run 19's layouts: the
RTL of c4c66ba with ``MUD_LANES=10``, the outlines of run 19 (node 239.760 x 276.480 um, top 1119.312 x
373.680 um). Sign-off is version 1.6d. It then runs the project's own checks at L = 10 on the same layouts.

The run
=======

``make l10-signoff SIGNOFF_ARGS=--record SIGNOFF_CPUS=0-13`` ran in the checkout of 20abab3, clean by
``git status``, as the session's first run. It started at 14:37:02 and ended at 18:44:25 with exit status 0
(4 h 7 min 22 s). Its first step, ``make l10-gds``, found every layout stage up to date by content and wrote
the node's timing views and both GDS files again, because the checkout had given their scripts new dates;
the node's views came out byte-identical, so the top's floorplan stamp held and no layout stage ran. The
node's sign-off (six jobs) took from about 14:44 to 15:42, the top's (three jobs) from 15:42 to 18:44.

The machine's memory in use, sampled every 30 s, peaked at 40.8 GB at 15:50, early in the top's run; the
largest single process held 33.7 GB. Nothing else ran beside it until 17:44. From then on the project's
checks at L = 10 below ran on cores 12 to 14 in a memory group capped at 10 GB (at most 7.3 GB used), while
the top's run was in its routing and DRC groups; the machine then stayed at or under 35.1 GB. Documents were
edited and committed in the same checkout during the run; no file that the run reads changed.

.. code-block:: text

    SIGNOFF PASS mud_node_l10: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  coverage     1 of 2 items passed, 741 s
    OPEN  bench        16 of 17 items passed, 836 s
            fail run/test=upstream,case=top_upstream_tail,seed=7: BENCH FAIL: 8 errors, ... LLR line 384 of
            slot 1 carries the local estimate alone (rx_lost 1, rx_overflow 0) ... [open: ...]
    OPEN  mutants      0 of 1 items passed, 886 s
    OPEN  gatesim      22 of 24 items passed, 908 s
    PASS  drc          3 of 3 items passed, 10930 s
            note: the deck ran on 852 of the die's 4256 windows; --seed draws others
    figures: bench_subcarrier_cycles=13 synth_cells=25968 die_area_um2=4.1826e+05 ... power_mw=1054.4
             period_ns=0.72338 setup_slack_ns=0.012381 hold_slack_ns=0.006608 ...
    SIGNOFF OPEN mud_top_l10 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
             not applicable: frozen, antenna, rebuilt, faults, record

(Excerpt; the bracketed open reasons are the rows of ``tb/pending``.) The node gives SIGNOFF PASS. The top
gives SIGNOFF OPEN, its best verdict while the locked upstream bench run stays written for the release's
loss count: the four open items are that run (it fails at the same line and cycle as in run 16, LLR line
384 at core cycle 2197), its gate simulations, and the coverage and mutants that sign-off measures only
when every run passes. Every other group of both levels passed. The run wrote the 15 rows of the node and
the 14 of the top in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud_node_l10``
     - ``mud_top_l10``
   * - setup, SS
     - +14.6 ps, ``chain_in_data[61]`` to its join register
     - +12.4 ps, ``fft0_tdata[54]`` to its slice register
   * - hold
     - +11.8 ps in ``shift`` at FF (+20.8 ps in ``func``)
     - +6.6 ps in ``shift`` at FF, a coefficient relay's scan path (+14.1 ps in ``func``)
   * - power at the workload (TT)
     - 241.7 mW (152.4 mW in the 24 SRAMs)
     - 1,054.4 mW in all, each node at 241.7 mW
   * - IR drop, VDD / VSS
     - 0.456% / 0.340%
     - 1.402% / 1.448%, both at the deskew column
   * - DRC windows drawn
     - 135 of 672
     - 852 of 4256
   * - coverage, lines / branches
     - 99.55% / 99.69%
     - not measured (locked upstream run)
   * - mutants, all / control
     - 28 of 30 / 19 of 20; the three survivors are the same mutations as the release node's
     - not run (locked upstream run)
   * - subcarrier spacing, chain hop
     - 13 cycles, 3
     - 13 cycles
   * - mean ``core_clk`` arrival at the level's registers, SS
     - 262.2 ps
     - 504.9 ps

Against run 14 (RTL of d4f2eca) the node's setup slack fell from +19.5 to +14.6 ps and its power rose
from 238.3 to 241.7 mW; against run 16 the top's setup slack rose from +9.1 to +12.4 ps and its power from
1,041 to 1,054 mW, about the four nodes' 3.4 mW each.

Own checks at L = 10
====================

``make l10-layout-checks``, ``l10-equiv``, ``l10-xcheck`` and ``l10-check-drc-deck`` on the same layouts:

- Clock slew: node 32.8 ps and top 29.7 ps at SS (24.9 and 23.4 ps at FF), against 35 ps; every trunk on
  its two layers.
- SLVT share: node 26.8% (51,263 of 191,111 cells), top 11.2%, chip 25.8%, against 32%.
- Floorplan: node utilization 61.21%, top 65.97%; channels 12.00 um; ``u_node3`` ends at 1055.04 um, clear
  of the keep-out at 1059.31 um; no shape on M1 to M7 in the keep-out (2,086,513 read).
- Scan: node chains of 1,203 and 1,204 flops, top chains 0 to 15 of 4,812 and 4,816 through the nodes; the
  shift simulation passed every chain of both levels.
- Equivalence of both final netlists with the RTL, and the four-state reset check: pass.
- The top timed with the node's views against flat timing: every report and section present, and the
  comparison passed.
- Flat timing of the chip: **fails** by 0.3 ps at SS in ``func`` on ``llr_tvalid``. The path runs from the
  east reset synchronizer (``u_east_reset.stage2``, its clock at 548.8 ps) through the test-mode bypass and
  four buffers to the pin. The flat session measures the output budget against the mean clock arrival over
  every register of the chip, most of them inside the nodes, while the top's constraints take the top's
  own (504.9 ps at SS); the top's sign-off above meets the same path with +92.1 ps. Every other path of
  both modes met at both corners (hold +12.7 ps at SS and +6.7 ps at FF). It was not repaired: a repair
  needs a new top layout or an ECO and the top's sign-off again. Row ``flat_timing_chip_l10`` in
  ``tb/pending``.
- The project's DRC deck over the node's 189 target windows: **fails** on 12 markers of V1.S.4 in the
  south pin band, at x = 64.4 to 66.2 um, y = 4.8 to 5.3 um and x = 108.8 to 111.1 um, y = 5.9 to 6.6 um.
  The check takes its stock set from the violations list of the node's sign-off run of the same GDS, whose
  draw of 135 windows held no V1.S.4 marker, so the rule is judged here; the release's node sign-off of run
  19 counted it among the rules that stock blocks break. Not diagnosed. Row ``drc_deck_node_l10``.

.. code-block:: text

    FAIL  func slow: setup worst slack -0.3 ps
    flat timing of the chip: 1 failed
    FAIL  V1.S.4: 12 markers in the windows outside the stock set (0 in the borders)
    drc deck: 140 rules judged, 1 with markers in the windows

The layouts judged here are run 19's (pictures from run 19):

.. image:: ../doc/images/mud_top_l10_final.png
   :width: 600

Open
====

- The locked upstream run at L = 10: the top's bench, gate simulations, coverage and mutants stay open in
  ``tb/pending`` until it is written for the lane count. The coverage and mutants measured without it
  (``make l10-top-measure``) are run 15's, on the RTL before the repairs; they were not measured again.
- Flat timing of the chip at L = 10, 0.3 ps short on ``llr_tvalid`` (above).
- V1.S.4 in the derivative's node, 12 markers (above), as in the release's node.
