===============================================
Derivative at LANES = 10: synthesis and first layout
===============================================

The first build of the 100 MHz derivative (levels ``mud_node_l10`` and ``mud_top_l10``) on the RTL of
d4f2eca with the define ``MUD_LANES=10``, after run 12 had ended. It ran in the working build with the make
targets of f61c325, eight threads on cores 0 to 7. No sign-off run of the derivative has been made yet.

Synthesis
=========

``make l10-synth``:

.. list-table::
   :header-rows: 1

   * - level
     - cells at L = 10
     - at L = 6 (run 12)
   * - node
     - 92,375 (LVT 19.4%, RVT 64.6%, SLVT 16.0%)
     - 73,259
   * - top
     - 23,993
     - 24,061
   * - in all, four nodes and the top
     - 393,493
     - 317,097

Synthesis of both release levels on the same RTL without the define gave netlists byte-identical to those
of run 12, so the release is unchanged by d4f2eca.

Locked benches at L = 10
========================

``signoff run signoff/<level>.toml --only lock,design,bench``:

.. code-block:: text

    mud_node_l10  PASS  bench  15 of 15 items passed       figures: bench_subcarrier_cycles=13 bench_chain_hop_cycles=3
    mud_top_l10   OPEN  bench  16 of 17 items passed       figures: bench_subcarrier_cycles=13
            fail run/test=upstream,case=top_upstream_tail,seed=7: ... LLR line 384 of slot 1 carries the local
            estimate alone (rx_lost 1, rx_overflow 0)  [open: listed in tb/pending]

The top's upstream run holds the upstream's slot start 1,900 cycles late, "just inside" the release's
2,048-cycle loss count. At L = 10 the count is 1,216 cycles (D-1), so the chip declares a loss and the
slot leaves alone, as the design intends at that lane count. The run stays in as a listed miss; the
project's loss bench covers the count at both lane counts.

Node layout
===========

The node's outline comes from its scan netlist (15,307.7 um2 of cells, against 12,768 at L = 6) with the
release's growth of 1.52, at 62% and 1:1.15: 238.032 x 274.320 um (65,296.9 um2, 1:1.152), smaller than
the estimate from run 7's cell counts (some 254 x 293 um), since the cell area grew by 1.20 where the cell
count grew by 1.26.

Placed, at SS with the long-life grade, ideal clocks and placement parasitics (``placed.rpt``): worst setup
slack +12.3 ps, TNS 0, hold +23.8 ps; global route overflow 0 after repair. The worst paths end in the
chain join's output register (``u_join.out_head_data``) and the lane products, within 2% of the period, so
the lane array's wider operand selects at L = 10 need no RTL change at placement.

Routed (clock tree, routing and the ECO rounds, ``make build/mud_node_l10/final.gds``): router DRC 0,
clock slew worst 32.7 ps at SS, and the flow's slack:

.. code-block:: text

    eco round 2, 1025 nets routed again: slow setup WNS -15.7 TNS -72.2, hold WNS 30.4 TNS 0.0
    eco round 2, 1025 nets routed again: fast setup WNS 107.2 TNS 0.0, hold WNS 12.3 TNS 0.0
    chain_out_data[3] (output)            516.3  532.0  -15.7 (VIOLATED)
    chain_out_data[10] (output)           516.3  525.7   -9.4 (VIOLATED)

The failing endpoints that the report lists are ``chain_out_data`` output ports on the east edge, against
their 60% outside budget; the register-to-register paths meet. The wider node puts the east edge 11.7 um further from the
join's output register than at L = 6. This is the first pass's open item at the node.

Top layout
==========

The top takes the routed node's LEF and timing views (one session for each corner role) and builds its
3:1 outline from the node row with the release's strips and channels: 1112.400 x 371.520 um
(413,284.9 um2, 2.994:1), against 1065.744 x 354.240 um at L = 6. Routed (``make
build/mud_top_l10/final.gds``), router DRC 0:

.. code-block:: text

    ok    mud_top_l10: slow setup 8.9 ps, hold 15.2 ps
    ok    mud_top_l10: fast setup 171.0 ps, hold 9.0 ps
    ok    mud_top_l10: 0 router DRC violations in eco_drc.rpt

The flow's own clock slew figure at SS is 36.4 ps at ``clkbuf_5_1__f_link_rx_clk/A``, over the 35 ps
limit, after the same ECO rounds that bring the release's top to 30.0 ps (the tree buffering of 86ceb89);
the miss is on the link receive clock's tree, which the release's worst pin was not. The project's clock
slew check has not run on the derivative yet.

.. image:: ../doc/images/mud_node_l10_final.png
   :width: 300

.. image:: ../doc/images/mud_top_l10_final.png
   :width: 600

Node sign-off
=============

``make signoff-mud_node_l10 SIGNOFF_ARGS=--record`` on this layout, six jobs, with nothing else running,
00:07 to 01:02 (55 min, up to 26.2 GB in use):

.. code-block:: text

    PASS  slack        39 of 39 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 1786 s
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2585 s
    PASS  routing      6 of 6 items passed, 3210 s
    figures: ... power_mw=239.92 period_ns=0.72338 setup_slack_ns=0.001309 hold_slack_ns=0.011912 ...
    SIGNOFF PASS mud_node_l10: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's slack, which counts the port budgets from the mean clock arrival, passes at +1.3 ps where the
flow's figure above is -15.7 ps. Power at the workload is 239.92 mW, inside D-2's expected 237 to 255 mW
(213.26 at L = 6), and the drop 0.36% on VDD and 0.38% on VSS against the node's 0.7%, measured before any
change to the node's grid, which therefore needs none. Its rows are in ``runs/signoff.csv``. The top's
sign-off at L = 10, which reads this run, has not run.

Open
====

Whole sign-off of the top (none has run), the node's ``chain_out_data`` budget paths in the flow, the
top's link clock slew, the power and drop of D-2, coverage and mutants at L = 10, the project's layout
checks and flat timing at L = 10, the derivative's CI stage, and the RTL freeze with its outlines.
