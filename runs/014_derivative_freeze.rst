=========================================
Derivative at LANES = 10: fixes and freeze
=========================================

Run 14 finishes the derivative's first pass. It fixes the two misses that run 13's flow left (the node's
``chain_out_data`` budget paths and the top's link receive clock tree), sets the node's outline from the
growth that run 13 measured, gives the top the finer M7 grid of review finding R-13 over the nodes, signs
the node off and measures the top's power and drop, all on the RTL of d4f2eca (``MUD_LANES=10``). The final
layouts were built by ``make`` with eight threads on cores 0 to 7, from the scripts of 9f19b4b (the node's
layout is the same under every script change after be2d42f); the sign-off runs took cores 7 to 14.

Node
====

Chain output budget
-------------------

In run 13 the flow's routed timing missed by 15.7 ps on ``chain_out_data`` against the hop's outside
budget (60% of the period), while sign-off passed at +1.3 ps. The paths showed the cause:

.. code-block:: text

    u_join.out_head_data[3]$_DFFE_PP_/CLK   311.1   (port_capture buffer on its clock, +28.6 ps)
    u_join.out_head_data[3]$_DFFE_PP_/QN    359.5
    ... rebuffer, load_slew x3, rebuffer x3 (seven buffers) ...
    chain_out_data[3] (out)                 532.0   required 517.2   slack -14.9

The head register stood at x = 59 um, 180 um from its pin on the east edge, because the placer keeps it
with the join's logic that feeds it. The same register captures ``chain_out_ready`` on its load enable,
so the flow also delayed its clock for that input path, which cost the output another 28.6 ps.

The fix is in placement, not in the RTL: the level's settings now name output ports
(``block_port_registers``), and the register that drives each of them is placed beside its pin and held
there through global placement (``flow/place.tcl``). The derivative's node names the chain outputs, so
the 67 head registers and the valid register behind ``chain_out_valid``'s gate stand 2 um inside the
east edge, in the rows of their pins. No further register stage was needed, so the hop stays 3
cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - flow, worst ``chain_out_data`` output (SS, routed)
     - -15.7 ps
     - +68.7 ps
   * - flow, ``chain_out_valid`` output
     - -
     - +30.9 ps
   * - flow, ``chain_out_ready`` to the head registers
     - -
     - +26.1 ps
   * - flow, worst setup of the node (routed)
     - -15.7 ps
     - +12.6 ps, the lane products
   * - sign-off setup
     - +1.3 ps
     - +19.5 ps

Sign-off's worst setup paths are now ``chain_out_ready`` into the head registers' load enables
(+19.5 ps, the ready's fan-out to 68 enables within the 40% of the period left inside the node) and the
lane array's products (+19.8 ps, ``u_lanes.g_lane[4].u_lane.qi_high``). ``chain_out_valid`` meets its
output budget at sign-off by 64.8 ps.

Outline from the measured growth
--------------------------------

Run 13's routed node had 23,509 um2 of cells against 15,308 um2 in its scan netlist, a growth of 1.536,
against 1.52 at L = 6. The derivative's node is sized with 1.54, at 62% and 1:1.15. The east column's
pin edge then fell under an M5 strap, which the floorplan refused; the floorplan now widens the outline
by eight sites at a time until it does not (two steps here). The outline is 239.328 x 276.480 um
(66,169.4 um2, 1:1.155). Run 14's routed node has 23,316 um2 of cells (a growth of 1.523) and a
utilization of 61.04% against the 62% limit.

Flow and sign-off
-----------------

Placed at SS with ideal clocks: setup +16.6 ps, hold +21.4 ps. Routed after the ECO rounds: setup
+12.6 ps and hold +18.0 ps at SS, hold +11.9 ps at FF, router DRC 0, clock slew 34.1 ps.

``make signoff-mud_node_l10 SIGNOFF_ARGS=--record``, six jobs, 02:14 to 03:10 (56 min):

.. code-block:: text

    PASS  slack        39 of 39 items passed, 1703 s
    PASS  drc          3 of 3 items passed, 1918 s
            note: the deck ran on 135 of the die's 672 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2737 s
    PASS  routing      6 of 6 items passed, 3351 s
    figures: ... die_area_um2=66169 cell_area_um2=23316 power_mw=238.32 setup_slack_ns=0.019501
             hold_slack_ns=0.011355 ...
    SIGNOFF PASS mud_node_l10: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power is 238.32 mW (239.92 in run 13, 213.26 at L = 6), inside D-2's expected 237 to 255 mW, and the
drop 0.43% on VDD (at an SRAM's clock leaf) and 0.27% on VSS. Coverage and mutants equal the release's:
lines 99.65%, branches 99.68%, 29 of 30 mutants caught and 20 of 20 in control, with the release's
survivor 14 (``mud_fft_ingress.sv:234``, listed in the Verification plan).

Top
===

Link receive clock tree
-----------------------

Run 13's 36.4 ps at ``clkbuf_5_1__f_link_rx_clk/A`` was on a net that the ECO's clock slew repair had
made. The tree's branch point of level 4 stood at y = 260 um in the deskew column, with its two children
at 207 and 312 um on one unbuffered net; the repair put a buffer at the mean of the slow loads, which lay
beside the driver, and the new net was as long as the old. At L = 10 the die is 17 um taller than at
L = 6, and the branches grew past what the tree's 60 um buffer distance splits.

A buffer distance of 45 um for every clock did not serve: it gave the core clock's tree 26 levels across
the die and left the hold path from ``llr_tready`` 30 ps short. The fix is in the repair: where a level
asks for it (``block_eco_split_sides``), slow loads on either side of their driver get a buffer for each
side, and a net that the repair leaves driving buffers alone is routed again on the trunk layers
(``block_eco_hold_trunks``). The release's top sets neither.

Some layouts of this run were made by hand, stage by stage, outside ``make``, and so without the flow's
hooks (the tree's slew option and the per-net trunk layers of nets into clock gates). Their figures are
not used here but for two decisions that they prompted: a tree built in a pass of its own for the link
receive clock (``-clk_nets``), which broke the core clock's tree there and was dropped, and the status
registers below. Trunk wires off M6-M7 (42 to 50 of them) appeared only in those hand layouts.

Grid over the nodes (R-13)
--------------------------

The nodes' own macro grid now carries M7 straps at 4.986 um (48 a node, a pair of straps centred on each
node's centre line) from y = 82 to 360 um, while the strips, whose drop R-13 does not concern, keep the
release's 10 um pitch and its M7 tracks for the trunks. Over node 0 the M7 to M8 cuts number 5,189,
against 5,170 in a floorplan with the finer pitch across the whole die.

The status flags' registers stand beside their south-edge pins (``block_port_registers``). In a hand
layout, ``rx_overflow_flag`` stood four buffers from its pin with its clock some 95 ps after the mean
arrival, and missed its half-period budget by 4.4 ps. With the registers by their pins the status outputs
meet it in the final layout by 15.6 ps (``status_rx_overflow``) to 134.5 ps at SS in the flow.

Flow
----

The top is 1117.584 x 371.520 um (415,204.8 um2, 3.008:1). Routed after the ECO rounds (the final layout,
with the deskew column's straps below): setup +9.2 ps and hold +19.6 ps at SS, hold +6.7 ps at FF, router
DRC 0, global route overflow 5 tracks, clock slew 29.8 ps.

Own checks at L = 10
====================

``make l10-layout-checks``, ``l10-equiv``, ``l10-xcheck`` and the DRC deck over the node's own windows,
on run 14's final layouts (the top's checks ran again on its last layout, 2 min 9 s):

.. list-table::
   :header-rows: 1

   * - check
     - L = 10, run 14
     - L = 6, run 12
   * - clock slew at SS, limit 35 ps
     - node 34.1 ps, top 29.8 ps
     - node 33.0 ps, top 30.0 ps
   * - clock trunk layers
     - pass at both levels
     - pass
   * - SLVT share, node, top, chip
     - 18.8%, 8.1%, 18.1%
     - 18.5%, 12.4%, 18.1%
   * - node utilization, top channels and keep-out
     - 61.04%, pass
     - 61.57%, pass
   * - flat timing of the chip
     - +9.1 ps setup (SS), hold +24.8 ps (SS) and +13.1 ps (FF); shift hold +6.7 ps (FF)
     - +13.0 ps setup (SS), +8.8 ps hold (FF)
   * - scan shift of every chain
     - pass at both levels
     - pass
   * - top timed with the node's views against flat timing
     - pass (func SS: setup 6.5 ps by the views against 9.1 ps flat, hold 25.4 ps against 24.8 ps)
     - pass
   * - four-state reset check, RTL
     - pass at both levels
     - pass
   * - equivalence of the routed netlists with the RTL
     - pass (26 s node, 5 s top)
     - pass
   * - DRC deck over the node's target windows
     - 189 windows found afresh on run 14's node, in 83 strips: 139 rules judged, 0 with markers in the
       windows (842 s)
     - 188 windows, 0 markers of a judged rule

The release unchanged
=====================

Every script change of this run reaches the release's stages (placement, the node's floorplan, the
top's floorplan and ECO). Both release levels were rebuilt in a scratch build from their floorplans with
the scripts of dc0f4be: the final DEF and netlists of both, and the node's LEF and timing views, are
byte-identical to run 12's. An earlier form of the ECO's repair, by side on every level, changed the
release's top, which is why it is now a setting.

Top sign-off
============

``make signoff-mud_top_l10 SIGNOFF_ARGS=--record`` at four jobs started at 03:37 with nothing else on the
machine and was stopped by the kernel 7.5 min in, its own processes holding 48 GB (the driver 17 GB, two
synthesis jobs of 11.7 GB each and a timer of 8 GB). Before the stop it had printed:

.. code-block:: text

    OPEN  bench        16 of 17 items passed, 138 s
            fail run/test=upstream,case=top_upstream_tail,seed=7: ... LLR line 384 of slot 1 carries the
            local estimate alone (rx_lost 1, rx_overflow 0)  [open: ...]
    ERROR coverage     1 of 2 items passed, 233 s
            error run: run test=upstream,case=top_upstream_tail,seed=7 of mud_top_tb does not pass ...
    PASS  rtl          6 of 6 items passed, 349 s
    FAIL  gatesim      22 of 24 items passed, 385 s
            fail synth/test=upstream,...: fails from seed1, seed2, seed3, ones: ... LLR line 384 ...
            fail final/test=upstream,...: ...

The locked upstream run fails at L = 10 by design (D-1, and its row in ``tb/pending``), and it also fails
in the gate simulations and keeps sign-off from measuring the top's coverage. A mutants group run on its
own (``--only mutants -j 4``, 689 s) stopped the same way:

.. code-block:: text

    ERROR mutants      0 of 1 items passed, 689 s
            error run: with no mutant on, run test=upstream,case=top_upstream_tail,seed=7 of mud_top_tb does
            not pass on the RTL as Yosys reads it: BENCH FAIL: 8 errors, ...

Those items now stand in ``tb/pending`` with it, and the top's coverage and mutants at L = 10 are not
measured. The top's whole run now takes two jobs (``mk/derivative.mk``); it has not run in
this session, since at two jobs it takes longer than the session had left.

Sign-off's timing group ran on its own on the final layout (``--only slack -j 2``, 24 min):

.. code-block:: text

    PASS  slack        39 of 39 items passed, 1437 s
            setup/func/SS  0.009124 ns, fft1_tdata[6] to g_fft[1].u_slice.main_data[6]$_DFF_P_/D
            hold/func/FF   0.009995 ns, serdes_rx_data[29] to u_deskew.rx_data[29]$_DFF_P_/D
            hold/shift/FF  0.006693 ns, ...g_relay[2].u_slice.main_data[42] to ...main_data[57]
            output_setup/func/SS  0.098476 ns, rx_overflow_flag$_DFF_P_/QN to status_rx_overflow
    figures: period_ns=0.72338 setup_slack_ns=0.009124 hold_slack_ns=0.006693

So were the power and drop groups (``signoff run signoff/mud_top_l10.toml --only power,ir -j 2 --out
build/signoff/mud_top_l10.ir``). On the first layout of the top they failed at the deskew column:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 2236 s
            fail drop/VDD: 2.6041 % (at most 1.8), 18.2 mV at u_deskew.g_memory[5].u_memory.u_macro (4.18, 186.864)
            fail drop/VSS: 2.2873 % (at most 1.8), 16 mV at u_deskew.g_memory[0].u_memory.u_macro (4.18, 354.48)

The analysis puts each SRAM's current in at its centre line, x = 4.18 um. With the die's M7 pitch taken
from the node pitch (10.053 um at L = 10) the column's nearest pair stood at 8.2 and 9.3 um, where the
release's 9.932 um had put one at 3.8 and 4.9 um. Since the nodes now carry their own M7, the die's pair
takes its offset from the column (straps at 3.64 and 4.72 um, 9f19b4b). On that layout, the final one:

.. code-block:: text

    PASS  power        5 of 5 items passed, 527 s
            note: each mud_node counts with the 238.3 mW of its own run
    PASS  ir           2 of 2 items passed, 2353 s
    figures: power_mw=1041

``scripts/ir_points.py`` reads the worst point of each group from the analysis's voltage files. The same
two groups ran on the variant of ``make r13-shift`` (every M7 strap moved 2.5 um, the rest of the flow the
same), beside the first at one job:

.. list-table::
   :header-rows: 1

   * - point
     - run 14's top
     - variant, straps moved 2.5 um
   * - nodes 0 to 3, VDD
     - 8.47, 8.47, 8.48, 8.14 mV (1.163% to 1.211%)
     - 8.10, 8.05, 8.04, 8.09 mV (1.148% to 1.158%)
   * - nodes 0 to 3, VSS
     - 6.27, 6.01, 5.75, 5.79 mV (0.822% to 0.896%)
     - 7.94, 7.98, 8.18, 8.14 mV (1.134% to 1.168%)
   * - deskew column, VDD and VSS
     - 9.94 mV (1.420%), 10.18 mV (1.454%)
     - 9.93 mV (1.419%), 10.18 mV (1.454%)
   * - power
     - 1,041 mW
     - 1,040.5 mW

Against run 12's release top (nodes 1.158% to 1.250% on VDD and 1.128% to 1.246% on VSS at 213.26 mW a
node), the nodes' VSS points fell by about 2 mV with the pair on their centre lines, at 12% more power. With
the pair moved, each net's nearest strap stands some 1.95 um from a centre line instead of 0.54 um; VSS
rises by 1.7 to 2.4 mV and VDD falls by up to 0.4 mV. D-2's expectation was 1.03 to 1.16 W and 1.6 to
1.8%; the top measured 1,041 mW and 1.454%.

.. image:: ../doc/images/mud_node_l10_final.png
   :width: 300

.. image:: ../doc/images/mud_top_l10_final.png
   :width: 600

Open
====

- The top's whole sign-off at two jobs, machine to itself, with ``--record``. Its verdict can be OPEN at
  best while the locked upstream run fails at L = 10.
- Sign-off's DRC group still draws a fifth of a node's windows (135 of the derivative node's 672 here); the
  project's deck check over the 189 target windows stands in, as for the release.
- The release's top takes the node grids of M7 at its next release (R-13).
