=====================================
Node: clock tree, routing and the ECO
=====================================

The back-end stages (clock tree, global and detailed route, ECO rounds on extracted wires, fill, views and
the GDS merge) first ran on the node at 11:08 on the 99,043-cell netlist. The runs below decided the
stages as committed. Figures are the flow's own reports at SS and FF with the long-life grade.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS slow (ps)
     - hold WNS fast (ps)
     - router DRC
     - clock slew (ps)
   * - 11:08
     - first back end (188c1ae)
     - -183.1 (ports)
     - +6.7
     - 15
     - 33.1
   * - 15:14
     - SRAMs stacked 0.096 um apart (f0fc5c5), port buffers and the reset bypass muxes' consensus terms
       (3a1294d), hold margins 12 and 10 ps (08936d0)
     - +17.9
     - +12.3
     - 0
     - 68.2
   * - 15:33
     - each SRAM hung on the flops' parent nearest to it, trunks shared only within 20 um (1409da7)
     - +4.4
     - +10.4
     - 0
     - 33.5
   * - 16:37
     - port budgets read once each stage's parasitics stand, repair priced higher (4f7bb28, 8c90337), one
       more clock buffer for input-port capture registers that still miss (aa71f96)
     - +0.6
     - +12.2
     - 0
     - 33.0

Port budgets
============

The first run's misses were all output setup from ``core_rst_n``: the node's reset assertion had one core
cycle to reach ``chain_in_ready``, ``chain_out_valid``, ``coef_tready`` and ``fft_tready``, with the ports'
outside share on top, and in shift mode the reset bypass made it a straight path under the 10 ns clock's
shares. Sign-off's slack check agreed with the flow (-183.8 ps at SS). The tester holds the resets inactive
during shift, and the node now gives the assertion the top's four cycles of the 33-cycle minimum reset
(23a605d). The same routed node then passed sign-off's slack check, 39 of 39 items, and its electrical
check once every signal port had a buffer.

SRAM clocks and DRC
===================

The 15 router markers were M4 spacing at the lowest pin of each SRAM stacked on another. A 0.096 um gap
between stacked macros cleared them. The SRAMs' clock pins are taken off the tree before it is built and
each hangs two buffers below the flops' parent nearest to it, so that the macros are clocked with their
flops. Shared by six SRAMs over 150 um, one trunk gave 68 ps of slew at the leaf buffers; with sharing
limited to 20 um the worst clock pin is 33.0 ps, against the 35 ps limit.

Input ports
===========

With placement's tie cells split (a7712b5) the node placed 12 ps worse, and the finish came to -27.9 ps
on ``chain_out_ready`` into the join's output head. At SS the port's reference register takes its late
clock and the capture register its early one, so each input path loses the tree's derate spread. The
stages now read the port budgets once their parasitics stand, and the ECO gives the capture registers of
the input ports that still miss one more clock buffer, which closed the last run at +0.6 ps.
