============================================
First full pass: both levels to GDS, whole sign-off
============================================

Run 6 builds both levels from a clean checkout at commit e087d11 with the CI flow target (synthesis to the
final database after the ECO rounds, eight threads), then the GDS, the project's own layout checks and a
whole sign-off run of each level. The RTL is that of 70caa52, the freeze.

Flow
====

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - GR overflow
     - router DRC
     - area
   * - ``mud_node``
     - 99,083 synthesized, 208,375 final
     - +1.1 (flow), -0.05 (sign-off)
     - +12.2
     - 35 tracks
     - 0
     - 42,141 um2, 60.6% of the core
   * - ``mud_top``
     - 24,048 synthesized, 53,106 final
     - +8.3 (flow)
     - +7.7
     - 5 tracks
     - 0
     - 66.4% of the core

Global routing ended with a few overflowing edges at both levels, and detailed routing then closed every
net without a marker. The CI gate on this build passes (``scripts/check_flow.py``).

.. image:: ../doc/images/mud_node_final.png
   :width: 300

.. image:: ../doc/images/mud_top_final.png
   :width: 600

Whole sign-off of the node
==========================

``signoff run signoff/mud_node.toml -j 7`` on this build. Lines from its output::

    PASS  bench        15 of 15 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  gatesim      24 of 24 items passed, 786 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  crossings    4 of 4 items passed, 1250 s
    PASS  power        3 of 3 items passed, 1631 s
    FAIL  ir           0 of 2 items passed, 2095 s
            fail drop/VDD: 0.80943 % (at most 0.7), 5.67 mV at u_store.g_macro[6].u_sram.u_macro_clk_leaf (71.82, 282.69)
            fail drop/VSS: 0.825 % (at most 0.7), 5.77 mV at u_store.g_macro[7].u_sram.u_macro_clk_leaf (85.644, 282.96)
    PASS  electrical   13 of 13 items passed, 2154 s
    FAIL  slack        38 of 39 items passed, 2161 s
            fail setup/func/SS: -5.3e-05 ns (at least 0), chain_out_ready to u_join.out_head_data[50]$_DFFE_PP_/D; 1 of 21689 endpoints miss

Also passed: design, size, structure, grid, equiv, rtl, placement, macros, parasitics, corners. drc and
lvs were not judged: the CI flow target stops at the final database, and the GDS was written after the run
had started. An earlier whole run on a node built from the previous synthesis netlist (17:31) passed drc
and lvs and ended at its time-out before the rest; it proves nothing about this build.

Its verdict line::

    SIGNOFF FAIL mud_node (not signed off): 22 passed; failed: routing, ir, slack, record; open: drc, lvs; not applicable: lock, frozen, antenna, rebuilt, levels, faults

routing failed only on a pending row that no longer covered anything (its rules, opens and shorts passed),
and record because ``runs/signoff.csv`` has no row yet; both are corrected in the pending list. The
recorded figures: 99,083 synthesized cells, die 69,554 um2, 247.87 mW, setup -0.053 ps, hold +12.0 ps.

Whole sign-off of the top
=========================

``signoff run signoff/mud_top.toml -j 6`` on this build, beside the node's run. Lines from its output::

    PASS  bench        17 of 17 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  gatesim      24 of 24 items passed, 368 s
    PASS  mutants      2 of 2 items passed, 526 s
    FAIL  crossings    5 of 6 items passed, 1420 s
            fail reset/core_rst_n: core_rst_n reaches g_fft[0].u_slice.u_main_gate.u_icg.ENA, which is no flip-flop, ... and 12 more

    FAIL  electrical   7 of 13 items passed, 3685 s
            fail slew/func/SS: 21 pins over; worst load_slew42910/A 0.2958 ns (at most 0.06), load_slew42927/A 0.2951 ns (at most 0.06)
    FAIL  slack        39 of 40 items passed, 3685 s
            fail pending/*: nothing fails under the pending row mud_top:slack: remove the row
    PASS  corners      11 of 11 items passed, 3686 s
    PASS  placement    4 of 4 items passed, 3721 s

Also passed: design, size, structure, equiv, rtl, exceptions, constrained, clocks, sdc, grid. The top's
setup and hold pass at every corner in both modes, timed by the node's views; its slack check failed only
on the pending row of the placed top, now removed. The data slew misses sit on long wires behind the
load-splitting buffers that repair put in the top. Later lines of the same run::

    PASS  power        5 of 5 items passed, 4388 s
    PASS  clocks       22 of 22 items passed, 5619 s
    FAIL  sdc          22 of 24 items passed, 5621 s
            fail input_delay/shift: serdes_rx_data[0], ... and 128 more: [-0.1751, 3.825] ns against the mean clock arrival at SS (min at most 0, max at least 4)

The top's power counts the nodes only by what their Liberty views state. The SerDes ports' shift-mode
budgets are set against the pin, which leaves them 175 ps short against the mean clock arrival. The run's
routing, ir and levels checks had not finished when this record was written.

The top's crossing failure is real in the netlist. Each reset synchronizer's test-mode bypass is a mux, and
synthesis keeps its consensus term (the raw reset AND the last stage), which case analysis on
``test_mode`` cannot remove. The clock stage reduces that term where it finds the node's cell pattern, and
the top's synchronizers are mapped differently. The fix is in synthesis or in that reduction.

Project checks
==============

Run with ``make -k layout-checks`` on this build.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew, every tree pin, both modes
     - fails. Node 38.0 ps at SS on 38 pins (registers behind the ECO's extra clock buffer for input-port
       captures) and 36.1 ps at FF on 3 pins (SRAM clock trunks); top 35.4 ps at SS on 6 pins (leaves of one
       clock gate), 23.1 ps at FF; limit 35 ps
   * - trunk layers
     - passes: node trunks on M5 and M6, top on M6 and M7, lower layers only for pin access
   * - SLVT share
     - passes: node 20.1%, top 10.7%, chip 19.5% of cells
   * - node utilization, top channels and keep-out
     - passes: node 60.59% of the core against 62%, every gap 12.00 um, no cell or M1-M7 shape in the
       keep-out
   * - flat timing, scan shift
     - not run: stopped when both whole sign-off runs used the machine's memory

Every miss stands in ``signoff/pending`` with its figure.
