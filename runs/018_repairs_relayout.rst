===================================================
Repairs of the chain path and the symbol start
===================================================

Run 18 lays out both levels at both lane counts again after five RTL changes for four faults found on
the RTL (README, section RTL freeze), and after the grade's SRAM derates were derived from the kit. It was
meant to sign off the release's levels in one ``make signoff``; section Sign-off says what ran. The repairs are eight-bit slot numbers (750ffb7),
the deskew read side's loss boundary (214b438), the gap flags of a subcarrier cut short or missing its
first word (c2785c7, 6063226) and the coefficient banks loaded in two halves (c36a40b). Their tests are in
the Verification notes, section Upstream loss, cut subcarriers, slot distance and symbol rate.

SRAM derate
===========

The SRAM macros have timing views at the typical corner only. Until run 17 the grade gave them 1.166 late
at SS (10% for the step from TT to SS with OCV, times the aging) and 0.90 early at FF, a factor set by
judgement. The kit's own cells are slower by more: the first table entry of ``BUFx4_ASAP7_75t_L`` is 1.34
(rise) and 1.43 (fall) times its TT delay at SS, and ``DFFHQNx1_ASAP7_75t_L``'s clock to output 1.40 and
1.44; at FF they take 0.76 to 0.79 and 0.75 to 0.76 of it. Before any change we timed the release's routed
layouts, rebuilt from committed files at 990d176, once with the grade and once with the SRAM factors
replaced by the kit's step (1.43 x 1.05 x 1.06 = 1.592 late at SS, with 0.95 early; 0.76 x 0.95 =
0.722 early at FF, with 1.05 late), in one timing session for each corner on the final netlist and
parasitics:

.. code-block:: text

    node, SS, grade       worst slack max 9.6    u_store.macro_out[458]   from an SRAM   +92.6
    node, SS, kit step    worst slack max -0.3   u_store.macro_out[458]   from an SRAM   -0.3
                                                 u_store.macro_out[1351]                 +30.2
    node, FF, kit step    hold from SRAMs +136.7, into SRAMs +13.0 (the macros' own hold check, not derated)
    top,  SS, kit step    from SRAMs +211.4 (u_deskew.g_held[0].held[56]), into SRAMs +105.9
    top,  FF, kit step    hold from SRAMs +124.0, into SRAMs +16.7

Only one path of the release, a read of the coefficient store in the node, would have missed, by 0.3 ps.
``constraints/grade.tcl`` now gives the SRAMs the kit's worst step (1.44 at SS) on top of the grade: 1.603 late at SS
(1.44 x 1.05 x 1.06) and 0.710 early at FF (0.747 x 0.95), and the layouts of this run are timed against
it. An SRAM's real step can differ from the logic cells', so the slack figures stay estimates.

Layouts
=======

The release's levels were built by ``make`` with eight threads on cores 0 to 7, but as noted below. Two
layouts of the release's node and three of its top came before those that stand, each stopped at a miss
of our own checks or of the router:

- With the release's growth of 1.52 the repaired node's outline came out one step wider, 226.800 x
  261.360 um, and its final layout at 62.13% utilization against the 62% target (``make signoff``
  stopped during the node's sign-off). The scan netlist had grown from 12,768 to 12,889 um2 and its cells
  1.535 times to the final layout, so the node is now sized with 1.54, as the derivative's node is.
- At 1.54 the node is 228.528 x 263.520 um, and the net into an SRAM's trunk buffer,
  ``u_store.g_macro[6].u_sram.u_macro_clk_trunk/A``, kept 35.5 ps of clock slew at SS after the ECO
  rounds, which had no clock repair at the node. The node's ECO now buffers any tree pin over 33 ps at SS,
  as the top's does over 30 ps.
- The top's first layout kept 35.2 ps on a gated clock of the deskew's read queue, whose loads stand on
  both sides of the gate, after two rounds of one buffer at the loads' mean. Its ECO now puts a buffer on
  each side, as the derivative's top does, which gave 30.0 ps.
- On the node of growth 1.54, 263.52 um tall, the top's router reported 272 cut spacing faults on V6, all
  on VDD along the nodes' north edges (y = 346.39 to 346.60 um). The core grid's M6 pair at 346.353 to
  346.641 um crossed the nodes' north edge at 346.560 um, and its pieces inside the node put cuts 0.24 um
  from those of the node's own M6 pins. The top's floorplan now moves the row of nodes north on its grid
  until both edges of every node stand clear of the M6 pairs (y = 84.096 um instead of 83.040 um); the
  router is clean. At L = 10 and at the release's earlier heights the row does not move.
- On that top the trunk check found a link receive leaf net, ``clknet_leaf_12_link_rx_clk``, with 2.02 um
  of M4 and 1.95 um of M5: the split had left it driving buffers alone, which makes it a trunk. The top's
  ECO now routes such nets again on M6-M7, as the derivative's top does, and the check passes.

The layouts that stand, all routed with no router DRC violation, with the flow's timing after its ECO rounds:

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
     - 228.528 x 263.520 (60,221.7 um2), utilization 61.12%
     - 73,994
     - +13.5
     - +12.1
     - 32.7
     - 6
   * - ``mud_top``
     - 1074.384 x 358.560 (385,231.1 um2, 2.996:1)
     - 26,095
     - +3.8
     - +9.2
     - 29.8
     - 0
   * - ``mud_node_l10``
     - 239.328 x 276.480 (66,169.4 um2, as frozen)
     - 92,920
     - +12.2
     - +12.1
     - 32.9
     - 18
   * - ``mud_top_l10``
     - 1117.584 x 371.520 (415,204.8 um2, as frozen)
     - 25,968
     - +25.5
     - +5.7
     - 30.0
     - 1

The chip holds 4 x 73,994 + 26,095 = 322,071 synthesized cells at L = 6 (317,097 before the repairs) and
397,648 at L = 10 (393,493). Both outlines at L = 6 stay inside the locked area goals (60,450 and 386,471
um2). The derivative's levels were built with seven threads on cores 8 to 14, and the top at L = 10 again
with three after the floorplan change, which left its row where it was and gave the same figures. The
release's top took seven threads up to the clock tree and four from routing on, after the change of its
ECO below.

Sign-off
========

The run was meant as one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, and
it was not one. The first two starts stopped at the node misses above. The third (31d983e) was stopped by
the kernel: a CI dry run and flat timing beside the node's sign-off took the machine to 45 GB, and the
out-of-memory killer ended the node's sign-off after 24 minutes (``signoff-mud_node ... Killed``). By then
the top's floorplan fault had shown, so the top's sign-off of that start was stopped too. The parts were
then run one after another on the clean checkout, brought up to 8485801 and 3fa436b:

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - result
   * - node, ``make signoff-mud_node SIGNOFF_ARGS=--record`` (six jobs, nothing else beside it but light
       simulations)
     - 8485801 (the node's files as at 3fa436b)
     - SIGNOFF PASS, 27 passed in 45 min 33 s, 15.7 GB at most in its largest process; the node's rows of
       ``runs/signoff.csv`` come from it
   * - own checks beside it (clock slew, trunks, SLVT, utilization and keep-out, flat timing, views and
       their comparison, four-state check, equivalence, scan shift)
     - 3fa436b
     - every one passed but flat timing (below)
   * - the project's DRC deck over the node's 188 target windows
     - 3fa436b
     - 12 markers of V1.S.4 (below)
   * - the top, ``signoff run signoff/mud_top.toml -j 4 --only`` every group but coverage, mutants and drc
     - 3fa436b
     - lock N/A; size, structure, design, equivalence, bench, RTL against netlist, gate-level
       simulation, crossings and grid passed. The out-of-memory killer stopped the run after 36 min 54 s
       (20.4 GB in its largest process), with the final CI dry run beside it, before placement, macros,
       routing, power, IR drop, LVS, corners, parasitics, slack, clocks, electrical and the SDC groups
       reported
   * - the top, ``--only slack,electrical,clocks,parasitics,corners,sdc,constrained,exceptions`` (alone)
     - 3fa436b
     - parasitics, electrical, slack and corners passed after 30 min 46 s (setup +3.4 ps at SS in
       ``func``, at ``g_fft[3].u_slice.main_data[1]``; hold +9.2 ps at FF in ``shift``); the run was
       stopped at the session's end before clocks and the SDC groups reported
   * - CI dry runs (clean checkout, empty HOME, only PATH set)
     - 8485801, 91ebf2a
     - exit 0 in 1,242 s and in 1,076 s. The second's function groups give the coverage and mutant figures
       of both levels (Verification notes): node 28 of 30 and 19 of 20 in control, top 29 of 30 and 18 of 20

From the node's run:

.. code-block:: text

    PASS  slack        39 of 39 items passed, 1016 s
    PASS  ir           2 of 2 items passed, 1874 s
            ir drop/VDD  0.36271 % (at most 0.7), 2.54 mV at u_store.g_macro[8].u_sram.u_macro_clk_leaf
            ir drop/VSS  0.47571 % (at most 0.7), 3.33 mV at u_store.g_macro[6].u_sram.u_macro_clk_leaf
    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all): rtl/mud_fft_ingress.sv:306: u_ingress.start_last_data inverted
    figures: synth_cells=73994 die_area_um2=60222 power_mw=214.78 setup_slack_ns=0.012923 hold_slack_ns=0.012038
    SIGNOFF PASS mud_node: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Flat timing of the chip met every path but 20 port paths at SS in ``func``: 19 ``llr_tdata`` outputs and
``fft3_tready``, the worst -17.2 ps from ``u_llr_slice.main_data[48]`` (-214.2 ps in all). The top's
flow meets the same path with +4.3 ps. The difference is the reference of the port budgets: the flat
session takes the mean clock arrival over every register of the chip, most of them inside the nodes,
and the top's constraints, in the flow and in sign-off, over the top's own. Here they are 21.4 ps apart.
The worst setup path of run 11's flat timing had +13.0 ps, and the first top layout of this run, with its
nodes 1.056 um further south, +5.5 ps (its LLR outputs were not among the worst).
Hold at SS in flat timing was +13.7 ps, and at FF +4.2 ps. The item is open in ``tb/pending``.

The project's DRC deck found 12 markers of V1.S.4 (the corner-to-corner spacing of a V1 with an M2
end-cap and one without, 27 nm) in one strip of the node's south pin band, x = 129.8 to 135.8 um and
y = 3.7 to 6.9 um. Sign-off's DRC group passed on its own 125 windows, and the router reported none. They are not yet diagnosed and stand in ``tb/pending``.

Not run in this session: the top's DRC group, its coverage and mutants in a whole sign-off run (CI's
function groups gave those two on the same RTL), and any sign-off of the derivative's levels on the
repaired RTL.
