==================================
Top: clock tree, routing and the ECO
==================================

The first trial route of the top against the routed node (RTL of 4254740 with the reset edit) showed the
faults that the runs below removed. Each top run took about 10 minutes from floorplan to GDS on three
threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router DRC
     - clock slew (ps)
     - setup / hold (ps)
   * - trial 1
     - node abstract blocking every layer in use
     - 2,021 (1,096 shorts at the nodes' M5 pins)
     - 212
     - -344 / +2.7 (global route)
   * - trial 2
     - abstract open within 1.5 um of the node's edge (7f29928)
     - 971 (958 V6 cut spacing beside the nodes' M6 pins)
     - 306
     - -311 / +2.8
   * - trial 3
     - core grid a micron short of the nodes (d1cc92a)
     - 8
     - 306
     - -311 / +2.8
   * - 15:27
     - deskew SRAM clock pins kept on the tree as sinks (5a03d64), RTL of 64730dc
     - 8
     - 33.8
     - +16.9 / +8.0
   * - 16:12
     - abstract exact at the edge, each pin's own wire in the pin (7bdb2b7)
     - 0
     - 34.9
     - +19.6 / +7.1
   * - 16:23
     - tree buffers at most 60 um apart (a677c41, 0c11627)
     - 0
     - 30.9
     - +11.0 / +5.3

The early trials' setup misses belong to the RTL of the time (runs 4 and 5). The router's 8 markers stood
between a node pin and the abstract's own obstruction on the same track, whatever the top's wiring did.
Written without bloat, the abstract's edge shapes are exact, and the obstruction that overlaps a signal
pin within its track is the node's wire from the pin inwards: it now belongs to the pin.

Hung after the tree as in the node, the deskew SRAMs' clock pins met buffers up to 200 um away, with 150 to
300 ps of slew and a read clock up to 60 ps late. As sinks of the tree they are balanced with the
registers: at SS in run 16:23 the core registers arrive at a median of 538 ps, the node clock pins at 276
to 280 ps plus 221 to 268 ps inside the node, the SRAM read clocks at 545 to 560 ps. ``link_rx_clk``
stays in the west strip (skew 4.6 ps) and ``link_tx_clk`` in the east strip.

Across the node pins the last run has at least 55 ps of setup at SS and 46 ps of hold at FF. The project's
clock slew check read 30.9 ps at SS and 22.2 ps at FF in both modes, the trunk check found only M6 and M7
above pin access, and the keep-out check found no wire or cell below M8. Sign-off's routing check on this
layout passed its rules, opens, shorts and inside items.
