=======================================================
Closure at LANES = 6: the misses of the first full pass
=======================================================

Run 8 builds both levels at ``LANES`` = 6 in the working tree, three times for the node and once for the
top, and judges each miss of run 6 with the sign-off groups that found it (``signoff run --only``) and the
project's own layout checks. Every build uses the flow's eight threads. The figures below are those of the
working builds 8a to 8c; the release run (run 9) rebuilds both levels from a clean checkout.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - node outline (um)
     - setup SS (ps)
     - hold FF (ps)
     - GR overflow
   * - 8a
     - LANES = 6, the run-6 flow
     - 229.392 x 263.520
     - +32.5
     - +12.4
     - 27 tracks
   * - 8b
     - clock and grid fixes below
     - 229.392 x 263.520
     - +15.9
     - +11.4
     - 13 tracks
   * - 8c
     - outline with the measured growth (1.51)
     - 225.936 x 259.200
     - +23.7
     - +11.6
     - 12 tracks

The top of build 8c (node views of 8c) came out at 1064.016 x 354.240 um with +14.8 ps of setup at SS,
+8.0 ps of hold at FF, 5 overflowing tracks at global route and no router marker. Router DRC is 0 in every
build.

Setup at SS in the node
=======================

Run 6 missed by 0.05 ps at one endpoint, ``chain_out_ready`` to ``u_join.out_head_data[50]``, at
LANES = 12. At LANES = 6 the node has a quarter fewer cells and the path met with margin in every build
(the node's worst path after the ECO rounds is +23.7 ps in 8c), and the ECO's port-capture step no longer
finds an input path within its margin. No logic was changed for it, and the port budgets are those of
run 6.

Clock slew
==========

Run 6 had 38.0 ps at SS in the node (the extra clock buffer of the port-capture registers), 36.1 ps at FF
(SRAM trunks) and 35.4 ps at SS in the top (leaves of one clock gate), against 35 ps. Build 8a still
showed 36.0 ps at SS on the inputs of four SRAM trunk buffers and two tree buffers beside them: the trunk
buffers (BUFx12f, 2.3 fF each) hang on the leaf parents' nets, which the tree builder had sized without
them. The trunk and SRAM buffers are now BUFx12, with 1.2 fF of input and the same drive, and the tree
builder aims at 25 ps instead of 28. The own check (``make check-clock-slew``) then read:

.. list-table::
   :header-rows: 1

   * - level
     - run 6, SS / FF (ps)
     - build 8c, SS / FF (ps)
   * - ``mud_node``
     - 38.0 / 36.1
     - 32.8 / 26.9
   * - ``mud_top``
     - 35.4 / under 35
     - 30.5 / 27.6

Data slew at the top
====================

The 21 pins over 60 ps in run 6 lay behind one inverter of ``test_mode`` (an INVx1 driving 295.8 ps into
the load-splitting buffers that repair had put on its long net) and on ``u_node3/test_mode`` (192.3 ps).
The flow holds ``test_mode`` low by case analysis, so the cone that ``test_mode`` selects had no slews,
and repair never saw those nets; the few data pins just over 60 ps were on the same buffers' outputs.
Electrical repair now runs with ``test_mode`` free at every stage, since the slew, capacitance and fanout
limits hold in every mode, and the reset synchronizers' bypass is two kit cells in each synchronizer
(0cd47cc), so no shared inverter spans the strips. On build 8c the top's electrical group passed
every item::

    FAIL  electrical   13 of 14 items passed, 1749 s
            fail pending/*: nothing fails under the pending row mud_top:electrical: remove the row

IR drop in the node
===================

On build 8a the node's static drop at its power (214.8 mW) was 0.783% on VDD and 1.127% on VSS, against
0.7%, worst at big clock buffers at the ends of rows cut by the SRAMs (``clkbuf_7_11_0_core_clk`` at
177.4, 201.4 um). With M5 straps at 5.4 um, such a row end hung up to 5 um from the last strap. The M5
straps are now at 2.7 um, under the same M6 pins::

    FAIL  ir           2 of 3 items passed, 1004 s
            fail pending/*: nothing fails under the pending row mud_node:ir: remove the row
    figures: power_mw=214.77, ir_drop_pct=0.552, ir_drop_mv=3.866

That is build 8b at the 229.392 x 263.520 um outline. The smaller outlines raise the power density by 2
to 3%; the release run judges the final one. The SRAMs take 152.4 mW of the node's 214.8.

Crossings at the top
====================

Each reset synchronizer's bypass is now one AO22 and one inverter of the kit, so synthesis can no longer
map it with the consensus term that let ``core_rst_n`` past the synchronizers in mission mode. That left
the four nodes' own ``core_rst_n`` ports, which are no flip-flops: each node releases its reset through
its own synchronizers, which the node's sign-off judges, and the top's configuration names them so. On
build 8c::

    FAIL  crossings    7 of 8 items passed, 1246 s
            fail pending/*: nothing fails under the pending row mud_top:crossings: remove the row
            note: listed with a reason, and not verified: other/core_rst_n, static/chain_head

The flow's reduction of consensus terms found 3 cells in the node (OA222 gates of other logic, which it
reduces exactly) and none in the top.

Layout checks
=============

On build 8c the flat timing of the chip and the scan shift of both levels passed
(``make check-flat-timing check-scan``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +19.0
     - +6.6
   * - func, FF
     - +176.4
     - +0.6
   * - shift, SS
     - +175.1
     - +6.6
   * - shift, FF
     - +468.2
     - +0.6

The FF hold of +0.6 ps is at the top's ``u_llr_slice.skid_valid``, which the top alone read at +8.0 ps.
Scan shift: 16 node chains of 1,091 and 1,092 flops, and every top chain, with no wrong bit.

The node's LVS passed on the GDS of build 8b (``FAIL lvs 7 of 8``, the eighth item the stale pending row).

What failed or went unchecked
=============================

- Build 8c ended at 62.24% utilization against the 62% target, because the outline was rounded to the
  nearest grid line and the growth was measured at the larger outline. The flow now rounds the outline up
  and sizes it with the growth measured at the smaller one (1.52): 226.368 x 261.360 um, which the release
  run builds.
- The top's sdc, clocks, constrained and exceptions groups, the node's DRC and both levels' whole runs
  were not finished on these builds; they were stopped for the release run.
