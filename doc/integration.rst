=================
Integration notes
=================

nampa-mud is delivered to chip integration as one routed block, ``mud_top``, on ASAP7. It holds the four
hardened detector nodes (``mud_node``) in chain order from west to east, the SerDes deskew column on the
west edge, the tail pipeline on the east edge and the stream slices along the south edge. The chip team
places the top, feeds its supply mesh from the bumps, puts the aging and process monitor into the top's
north-east keep-out, and times the chip with the views below under the long-life grade.

These notes give what the chip needs at the boundary. The ports, stream formats and reset behaviour are
specified in the Interface specification, and the floorplan, clocking and budgets are derived in the
Detector plan. The release's figures and tables, from Hand-off views to Open items, come from run 19: the
layouts of the RTL of c4c66ba (``LANES`` = 6) and the whole ``make signoff`` run of 7abc8f1 in a clean
checkout that signed off both levels (Runs, Pair reload repair and the release's sign-off). They are read
from its hand-off views, final layouts and logs, its sign-off reports, the project's checks of those
layouts and the flat timing of the chip.

Hand-off views
==============

``make views`` writes each level's views from its final database into ``build/<level>/views/``, with a
``SHA256SUMS`` file. ``make signoff`` builds them too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``<level>.gds``
     - the final GDS, with the node's GDS merged into the top's
   * - ``<level>.lef``
     - the abstract of the final layout: pins, supply pins and obstructions
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF, one session each, functional mode
   * - ``<level>.v``
     - the final netlist without physical cells
   * - ``<level>_physical.v``
     - the final netlist with fill and tap cells
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics extracted from the final layout
   * - ``<level>_<mode>_<role>.sdc``
     - the constraints of mode ``func`` or ``shift`` at role ``slow``, ``typical`` or ``fast``

The node's LEF and timing views are copies of ``build/mud_node/mud_node.lef`` and
``mud_node_{slow,typical,fast}.lib``, the files that the top was laid out and timed with. The views
target checks their SHA-256 sums against those that the top's floorplan stamp records, and fails when the
top was built with other files. The three files that the stamp records (the LEF and the slow and fast
views) match it, and all four are equal to the node's own files.

Timing views
------------

Each timing view is written by the timer from the final layout and its parasitics, with one corner role
loaded, in the functional mode with ``scan_en`` and ``test_mode`` held low. Two parts of the level's
constraints are left out:

- The port driver (``set_driving_cell -lib_cell BUFx4_ASAP7_75t_L`` on every input). The model writer counts
  the driving cell's delay into every arc, which would hide hold misses at the level above. The
  integrating level drives the pins with its own cells.
- The grade's derates. A view with derates would take them twice, because the integrating level derates
  the block as a cell with the same factors.

The views carry the clock tree delay of each clock pin as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (Clocks, below). They model the functional mode only. The model writer leaves
out exceptions given with ``-through`` or ``-to``, such as the false paths to the scan outputs, so a view
times those paths where its level's own constraints do not.

Constraints
-----------

The SDC files are the level's constraints as the sign-off command reads them for each ``[[mode]]`` of
``signoff/<level>.toml``: the tree built, clocks propagated, both test controls held by the mode, the port
drivers and the grade in force. The timer writes them out after reading ``constraints/<level>.sdc`` in one
session for each mode and role, with ``SIGNOFF_MODE`` and ``SIGNOFF_ROLE`` set. Times are in ps and
capacitances in fF, the units of the kit's Liberty. The port budgets appear with the register that the
SDC chose as nearest the mean clock arrival as ``-reference_pin``. Sign-off extracts its own parasitics,
so it can choose a neighbouring register of nearly the same arrival. The reasons for every exception
stand in the source files.

Netlists and parasitics
-----------------------

The physical cells are the fillers (``FILLER`` and ``FILLERxp5`` in each threshold flavour) and the tap
cells (``TAPCELL_ASAP7_75t_L``), which also serve as end caps. No decap cells are placed.

.. list-table:: Instances in the netlists
   :header-rows: 1

   * - level
     - without physical cells
     - with physical cells
     - of which fill and taps
   * - ``mud_node``
     - 150,796 (24 SRAMs)
     - 900,753
     - 742,953 and 7,004
   * - ``mud_top``
     - 55,476 (4 nodes, 8 SRAMs)
     - 4,249,060
     - 4,174,412 and 19,172

Each node counts as one instance of the top.

The kit has one set of extraction rules, so the three parasitics files of a level are the same
extraction under the three roles' names.

Long-life grade
===============

``constraints/chip_grade.tcl`` applies the grade at the integrating level, once in each timing session
after the clocks are created:

::

    set SIGNOFF_ROLE slow                        ;# slow, typical or fast
    set grade_sram_masters {fakeregfile_128x64}  ;# kit SRAMs instantiated at this level, or {}
    source constraints/chip_grade.tcl

It sets the derates of the role on cells, nets and the named SRAM masters, the transition limits on data
and clock paths, and the dictionary ``grade_trunk_layers`` of clock trunk layers by level, which a clock
stage reads. The factors and limits are those of the Detector plan, sections Stage budget and Routing
layers. The script only adds constraints to the session and leaves the kit's files as they are. The timer
applies the tighter of a Liberty limit and the SDC's, and derates of at least 1 late and at most 1 early
only widen a corner, so the grade can only tighten the kit.

The SRAM macros' timing views are characterized at the typical corner only (0.7 V, 25 C), so their derates
also carry the kit cells' own step from that corner: 1.603 late at SS and 0.710 early at FF (Detector plan,
section Stage budget). The macros' own setup and hold checks come from the same view and are not derated.
Every slack in these notes at SS or FF of a path that starts or ends at an SRAM, and with it each level's
worst slack at both corners, is therefore an estimate.

The script stops with an error for an unknown role, for a session whose time unit is not 1 ps, and when
``grade_sram_masters`` is not set. The hardened blocks need no entry, since their views carry no derates
and take the cell derates as cells. The SDC of each level sources ``constraints/grade.tcl``, which holds
the values, so the flow, sign-off and integration apply the same grade.

Floorplan
=========

Outlines and placement of the nodes
-----------------------------------

The top is 1074.384 x 358.560 um and each node 228.528 x 263.520 um. The nodes stand in R0 at x =
60.000, 300.528, 541.056 and 781.584 um and y = 84.096 um, at a pitch of 240.528 um, so every channel
between two nodes, and from ``u_node0`` to the west strip, is 12.000 um. Their north edges lie 10.944 um
below the die's, because the row moves north until the nodes' edges stand clear of the top's M6 straps
(Detector plan, section Top outline). The deskew column of eight ``fakeregfile_128x64`` (MY) stands on the
west edge from y = 89.76 to 358.56 um. ``u_node3`` ends at x = 1010.112 um, 4.272 um short of the keep-out.
The project's floorplan check measured 60.51% utilization in the node and 65.30% in the top on the final
layouts.

Pins
----

``scripts/handoff_tables.py pins build/<level>/views/<level>.lef`` lists the pins by edge from the
abstract. The tables below are its output for the views, with positions in um from the south-west corner
of the level. Every signal pin is on M4 on the west and east edges and on M5 on the south edge. Where a
group is not evenly spaced, the table gives its least spacing.

.. list-table:: ``mud_node`` signal pins
   :header-rows: 1

   * - edge
     - pins
     - count
     - direction
     - layer
     - position along the edge (um)
     - pitch (um)
   * - west
     - ``scan_in``
     - 16
     - input
     - M4
     - 1.020 to 3.900
     - 0.192
   * - west
     - ``chain_in_*``
     - 69
     - input, output
     - M4
     - 4.092 to 17.148
     - 0.192
   * - east
     - ``scan_out``
     - 16
     - output
     - M4
     - 1.020 to 3.900
     - 0.192
   * - east
     - ``chain_out_*``
     - 69
     - input, output
     - M4
     - 4.092 to 17.148
     - 0.192
   * - south
     - ``node_id``
     - 3
     - input
     - M5
     - 70.188 to 70.668
     - spread, 0.096 at least
   * - south
     - ``coef_*``
     - 67
     - input, output
     - M5
     - 72.300 to 124.332
     - spread, 0.096 at least
   * - south
     - ``fft_*``
     - 69
     - input, output
     - M5
     - 72.396 to 83.148
     - spread, 0.096 at least
   * - south
     - ``core_rst_n``
     - 1
     - input
     - M5
     - 77.388
     - -
   * - south
     - ``test_mode``
     - 1
     - input
     - M5
     - 77.484
     - -
   * - south
     - ``core_clk``
     - 1
     - input
     - M5
     - 114.252
     - -
   * - south
     - ``scan_en``
     - 1
     - input
     - M5
     - 114.732
     - -

The ``fft_*`` pins (72.396 to 83.148 um) lie among the ``coef_*`` pins, which run on to 124.332 um, and
``core_rst_n`` and ``test_mode`` among both. ``core_clk`` lies at the middle of the edge.

Each ``chain_out`` and ``scan_out`` pin lies at the height of its ``chain_in`` or ``scan_in`` partner, so
in the top the pins of neighbouring nodes face each other straight across the channel, between y = 85.116
and 101.244 um of the top.

.. list-table:: ``mud_top`` signal pins
   :header-rows: 1

   * - edge
     - pins
     - count
     - direction
     - layer
     - position along the edge (um)
     - pitch (um)
   * - west
     - ``serdes_rx_*``
     - 131
     - input
     - M4
     - 75.084 to 87.756
     - 0.096
   * - west
     - ``link_rx_clk``
     - 1
     - input
     - M4
     - 77.100
     - -
   * - west
     - ``link_rx_rst_n``
     - 1
     - input
     - M4
     - 84.588
     - -
   * - east
     - ``serdes_tx_*``
     - 131
     - output
     - M4
     - 59.052 to 108.588
     - spread, 0.096 at least
   * - east
     - ``link_tx_rst_n``
     - 1
     - input
     - M4
     - 75.660
     - -
   * - east
     - ``link_tx_clk``
     - 1
     - input
     - M4
     - 82.764
     - -
   * - east
     - ``llr_*``
     - 70
     - input, output
     - M4
     - 110.412 to 158.796
     - spread, 0.096 at least
   * - south
     - ``scan_in``
     - 20
     - input
     - M5
     - 0.780 to 65.292
     - spread, 0.096 at least
   * - south
     - ``chain_head``
     - 1
     - input
     - M5
     - 41.004
     - -
   * - south
     - ``status_*``
     - 5
     - output
     - M5
     - 41.868 to 1035.948
     - spread, 1.440 at least
   * - south
     - ``coef_*``
     - 70
     - input, output
     - M5
     - 98.508 to 126.828
     - spread, 0.096 at least
   * - south
     - ``fft0_*``
     - 69
     - input, output
     - M5
     - 131.916 to 141.804
     - spread, 0.096 at least
   * - south
     - ``fft1_*``
     - 69
     - input, output
     - M5
     - 372.012 to 383.148
     - spread, 0.096 at least
   * - south
     - ``core_rst_n``
     - 1
     - input
     - M5
     - 462.348
     - -
   * - south
     - ``scan_out``
     - 20
     - output
     - M5
     - 465.420 to 1010.892
     - spread, 0.096 at least
   * - south
     - ``chip_index``
     - 1
     - input
     - M5
     - 512.076
     - -
   * - south
     - ``core_clk``
     - 1
     - input
     - M5
     - 537.180
     - -
   * - south
     - ``fft2_*``
     - 69
     - input, output
     - M5
     - 612.492 to 623.340
     - spread, 0.096 at least
   * - south
     - ``scan_en``
     - 1
     - input
     - M5
     - 617.484
     - -
   * - south
     - ``fft3_*``
     - 69
     - input, output
     - M5
     - 853.068 to 864.108
     - spread, 0.096 at least
   * - south
     - ``chain_tail``
     - 1
     - input
     - M5
     - 1030.092
     - -
   * - south
     - ``test_mode``
     - 1
     - input
     - M5
     - 1036.908
     - -

The ``link_rx_clk`` and ``link_rx_rst_n`` pins lie among the ``serdes_rx_*`` pins, and the
``link_tx_*`` pins among the ``serdes_tx_*`` pins. The north edge and the east edge above y = 158.796 um
carry no pins, so none lies along the keep-out.

Supply
------

The node's supply pins are its M6 straps, which run east to west across the whole node.

.. list-table:: ``mud_node`` supply pins
   :header-rows: 1

   * - pin
     - layer
     - shapes
     - width (um)
     - pitch (um)
     - centres (um)
   * - ``VDD``
     - M1
     - 190 stubs at the edge (95 east, 95 west)
     - -
     - -
     - -
   * - ``VDD``
     - M2
     - 190 stubs at the edge (95 east, 95 west)
     - -
     - -
     - -
   * - ``VDD``
     - M6
     - 49 straps, east-west
     - 0.288
     - 5.400
     - 0.897 to 260.097
   * - ``VSS``
     - M1
     - 190 stubs at the edge (94 east, 2 south, 94 west)
     - -
     - -
     - -
   * - ``VSS``
     - M2
     - 190 stubs at the edge (94 east, 2 south, 94 west)
     - -
     - -
     - -
   * - ``VSS``
     - M6
     - 49 straps, east-west
     - 0.288
     - 5.400
     - 0.513 to 259.713

The abstract also marks the ends of the M1 and M2 rails at the edges as supply pins, as the table gives.
The top reaches the node's M6 straps from M7 straps (0.544 um, north to south) at a pitch of 10.022 um for
each net, the node pitch divided by 24, so that every node sees the same straps, with one strap of each
net 0.272 um either side of its centre line. Their cuts down to M6 are set with a cut pitch of 0.34 x
0.08 um, because the default arrays break the kit deck's V6 spacing. The top's straps below M7 stop 1 um
short of each node, since the abstract leaves the node's edge band open for pin access and a strap there
would put its cuts beside those of the node's own M6 pins. The top draws no cut
below M6 inside a node: it reaches every node pin on the pin's own layer from outside, because the
abstract's pin shape takes in the node's own wire up to the node's via, and a via of the top on it stood
closer than the kit deck's 33 nm V4 spacing to the node's.

The top's supply mesh is on M8 (east to west, 1.5 um straps at a 5.0 um pitch for each net, placed so that
the keep-out's south edge falls between two of them) and M9 (north to south, 1.6 um straps at a 10.0 um
pitch), and the chip feeds it at the bumps through M9. The top's abstract gives its M9 straps as supply
pins, where the bumps land. The sign-off IR analysis feeds each net over the whole length of these pins;
it does not model the bump checkerboard of the Detector plan (section Power), and the drop along M9 from
a bump to the straps around it has not been measured.

.. list-table:: ``mud_top`` supply pins
   :header-rows: 1

   * - pin
     - layer
     - shapes
     - width (um)
     - pitch (um)
     - centres (um)
   * - ``VDD``
     - M1
     - 716 stubs at the edge (553 east, 163 west)
     - -
     - -
     - -
   * - ``VDD``
     - M2
     - 716 stubs at the edge (553 east, 163 west)
     - -
     - -
     - -
   * - ``VDD``
     - M6
     - 123 stubs at the edge (56 east, 67 west)
     - -
     - -
     - -
   * - ``VDD``
     - M8
     - 142 stubs at the edge (71 east, 71 west)
     - -
     - -
     - -
   * - ``VDD``
     - M9
     - 107 straps, north-south
     - 1.600
     - 10.000
     - 5.200 to 1065.200
   * - ``VSS``
     - M1
     - 716 stubs at the edge (552 east, 2 south, 162 west)
     - -
     - -
     - -
   * - ``VSS``
     - M2
     - 716 stubs at the edge (552 east, 2 south, 162 west)
     - -
     - -
     - -
   * - ``VSS``
     - M6
     - 123 stubs at the edge (56 east, 67 west)
     - -
     - -
     - -
   * - ``VSS``
     - M8
     - 144 stubs at the edge (72 east, 72 west)
     - -
     - -
     - -
   * - ``VSS``
     - M9
     - 108 straps, north-south
     - 1.600
     - 10.000
     - 2.000 to 1072.000

The abstract also marks where the M1, M2, M6 and M8 straps meet the die's edges as supply pins, as the
table gives.

Keep-out
--------

The keep-out is the 60 x 60 um square at the north-east corner, from x = 1014.384 to 1074.384 um and
y = 298.560 to 358.560 um. It holds no rows, cells or pins of the top and no shape on M1 to M7, so the
aging and process monitor can take the cells and M1 to M7 there. Only the top's M8 and M9 supply straps
cross it. The project's keep-out check read 2,022,005 wires, vias and pin shapes on M1 to M7 and found
none of them, and no cell, inside it.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, ``func``
     - period, ``shift``
     - setup uncertainty
   * - ``core_clk``
     - south edge, middle
     - 723.38 ps (1382.4 MHz)
     - 10 ns
     - 21.7 ps, 300 ps in ``shift``
   * - ``link_rx_clk``
     - west edge
     - 1280 ps (781.25 MHz)
     - 10 ns
     - 38.4 ps, 300 ps in ``shift``
   * - ``link_tx_clk``
     - east edge
     - 1280 ps
     - 10 ns
     - 38.4 ps, 300 ps in ``shift``

Hold uncertainty is 8 ps on every clock. The three clocks are asynchronous to each other. The paths between
them, the synchronized Gray pointers, the deskew overflow toggle and the FIFO words read behind the
pointers, are bounded by one core period and have no hold check.

Insertion delay
---------------

The node's tree enters at its ``core_clk`` pin. Its mean arrival at the node's registers, with the
grade's derates, is measured by the node's sign-off, the same in both modes. The top's rows give the mean
arrival at the top's own registers in its sign-off timing (functional mode), from the top's clock pins.

.. list-table::
   :header-rows: 1

   * - clock and registers
     - SS
     - TT
     - FF
   * - ``mud_node`` ``core_clk``, mean register arrival (ps)
     - 238.5
     - 181.1
     - 153.9
   * - ``mud_top`` ``core_clk``, mean arrival at the top's registers (ps)
     - 474.8
     - 362.2
     - 308.9
   * - ``mud_top`` ``link_rx_clk``, mean arrival at the top's registers (ps)
     - 204.0
     - 156.2
     - 133.8
   * - ``mud_top`` ``link_tx_clk``, mean arrival at the top's registers (ps)
     - 87.3
     - 65.8
     - 55.9

The timing views carry the tree delay from each clock pin to the registers without derates.
``scripts/handoff_tables.py clocks`` reads it from the views, and the table below is its output. The
ranges cover rise and fall at input slews from 0 to 40 ps.

.. list-table::
   :header-rows: 1

   * - view
     - clock pin
     - early tree delay (ps)
     - late tree delay (ps)
   * - mud_node_slow
     - ``core_clk``
     - 211.7 to 232.8
     - 250.9 to 277.7
   * - mud_node_typical
     - ``core_clk``
     - 165.9 to 180.5
     - 198.3 to 217.2
   * - mud_node_fast
     - ``core_clk``
     - 139.9 to 151.2
     - 170.2 to 184.8
   * - mud_top_slow
     - ``core_clk``
     - 433.6 to 468.7
     - 514.3 to 554.2
   * - mud_top_slow
     - ``link_rx_clk``
     - 183.7 to 204.7
     - 217.7 to 241.3
   * - mud_top_slow
     - ``link_tx_clk``
     - 73.5 to 88.2
     - 80.5 to 95.3
   * - mud_top_typical
     - ``core_clk``
     - 342.6 to 365.0
     - 404.2 to 431.0
   * - mud_top_typical
     - ``link_rx_clk``
     - 145.1 to 160.3
     - 172.7 to 190.2
   * - mud_top_typical
     - ``link_tx_clk``
     - 57.3 to 68.4
     - 63.1 to 74.5
   * - mud_top_fast
     - ``core_clk``
     - 290.6 to 306.1
     - 345.4 to 365.9
   * - mud_top_fast
     - ``link_rx_clk``
     - 124.3 to 136.6
     - 149.1 to 163.4
   * - mud_top_fast
     - ``link_tx_clk``
     - 48.8 to 57.8
     - 54.0 to 63.4

The top's ``core_clk`` tree drives the four nodes' clock pins and the top's own registers. The tree
builder takes each node's clock pin as a sink with the insertion delay that the node's timing view gives,
so the top's registers are balanced with the registers inside the nodes. The deskew column's clock pins
are sinks of the same trees, balanced with the registers, and inside the node the SRAMs hang on the
register tree. Trunks run on M6 and M7 at the top, with tree buffers about 60 um apart. Where a routed
tree net of the top reads more than 30 ps of slew at SS on its extracted wires, the ECO puts one buffer
halfway to the mean of its slow loads on each side of the driver, and a net left driving buffers alone is
routed again on the trunk layers. In these layouts it buffered eleven such nets with 17 buffers. On the
final layouts the project's clock checks read at most 32.6 ps of slew at a clock pin of the node and
29.9 ps in the top at SS (27.1 and 26.4 ps at FF), against 35 ps, and found every trunk on its two
layers.

``link_rx_clk`` enters on the west edge and stays in the west strip with the deskew buffer's write side.
``link_tx_clk`` enters on the east edge and stays in the east strip with the transmit FIFO's read side.
Each is a small local tree of its own, with no relation to ``core_clk``.

Resets, straps and node IDs
===========================

``core_rst_n``, ``link_rx_rst_n`` and ``link_tx_rst_n`` are active low and asserted asynchronously. Each
must be held low for at least 24 ns, which is 33 core cycles and 18 link cycles in mission mode and covers
the two edges of the 10 ns shift clock in test mode. Both link clocks must run through the power-up reset on
every chip, also where the chip does not use one of them; such a clock may stop afterwards. The release
passes a two-flop synchronizer in each domain, which ``test_mode`` bypasses. What each reset does alone, and
when the ports open after it, is given in the Interface specification, section Resets. In ``shift`` the
three resets must be held high.

The straps set the chip's role and are static while the chip runs.

.. list-table::
   :header-rows: 1

   * - strap
     - meaning
   * - ``chain_head``
     - high on the chip that starts the chain and has no upstream
   * - ``chain_tail``
     - high on the chip that ends the chain and drives the LLR stream
   * - ``chip_index``
     - the high bit of the four node IDs

The constraints bound each strap and each reset assertion by 2,893.52 ps from its pin (four core cycles)
and give them no hold check. The top registers ``chip_index`` once for each user and ties node k's
``node_id[2:0]`` to ``{chip_index, k}``, so the nodes of the chip at index 0 have the IDs 0 to 3 and those
of index 1 the IDs 4 to 7.

Scan
====

The design has full scan with clock gating. A chain stays in one clock domain and one level. In ``shift``
every clock runs at 10 ns (100 MHz) from its own port, ``scan_en`` and ``test_mode`` are high, and the
resets are held high. In mission mode both test controls must be low.

Top chains 0 to 15 run through the four nodes in chain order: ``scan_in[k]`` of the top enters
``u_node0``'s ``scan_in[k]``, each node's ``scan_out[k]`` feeds the next node's ``scan_in[k]`` across the
channel, and ``u_node3``'s ``scan_out[k]`` is the top's ``scan_out[k]``. The scan flops have an inverted
output only, so a chain can invert, as the table gives. The lengths below were traced from the final
netlists by ``scripts/check_layout.py scan-chains``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - inverts
   * - node 0 to 6, 8 to 14
     - ``core_clk``
     - 1,104 each
     - no
   * - node 7, 15
     - ``core_clk``
     - 1,105 each
     - yes
   * - top 0 to 6, 8 to 14, through the nodes
     - ``core_clk``
     - 4,416 each
     - no
   * - top 7, 15, through the nodes
     - ``core_clk``
     - 4,420 each
     - no
   * - top 16, 17
     - ``core_clk``
     - 3,805 each
     - yes
   * - top 18
     - ``link_rx_clk``
     - 1,601
     - yes
   * - top 19
     - ``link_tx_clk``
     - 151
     - yes

The longest chain takes 4,420 shift cycles, 44.2 us at 100 MHz. The project's scan shift simulation
shifted patterns through every chain of both levels' final netlists with no wrong bit.

Port budgets
============

Each budget is the delay outside the level, as a share of the period of the port's clock, as the SDC of
each mode in the views sets it. Every port counts from the mean clock arrival at the level's
registers, except the SerDes ports. The minimum delay is 0 on every port with a budget, so each keeps its
hold check.

.. list-table:: ``mud_top``, both modes
   :header-rows: 1

   * - ports
     - outside delay, share of the period
     - counted from
   * - ``fft*_tdata``, ``_tvalid``, ``_tlast``, ``_tuser``; ``fft*_tready``
     - 45%
     - mean ``core_clk`` arrival
   * - ``coef_*``
     - 40%
     - mean ``core_clk`` arrival
   * - ``llr_*``
     - 50%
     - mean ``core_clk`` arrival
   * - ``serdes_rx_*``, ``serdes_tx_*``
     - 40%
     - ``link_rx_clk`` or ``link_tx_clk`` at the top's pin
   * - ``scan_in``, ``scan_out``, ``status_*``
     - 50%
     - mean arrival of the chain's clock, ``core_clk`` for the status outputs
   * - ``scan_en``, ``test_mode``
     - 0
     - mean ``core_clk`` arrival

The SerDes launches and captures on its own clock at the pin, so its ports take 512 ps each way in
``func`` and count from the link clock at the top's pin. The chip must bring ``link_rx_clk`` to the top's
pin with the received data, and take ``serdes_tx_*`` with ``link_tx_clk`` as it leaves the pin.

.. list-table:: ``mud_node``
   :header-rows: 1

   * - ports
     - outside delay, share of the period
   * - ``chain_*``, ``scan_in``, ``scan_out``
     - 60% (434.0 ps)
   * - ``fft_*``, ``coef_*``
     - 50% (361.7 ps)
   * - ``node_id``
     - bounded by one core period from the pin, no hold check
   * - ``scan_en``, ``test_mode``
     - 0

A chain hop runs from one node's ``chain_out`` register to the next node's ``chain_in`` register in one
core cycle. The two nodes' budgets leave the channel its share of the stage. At SS each node keeps 267.7 ps
of derated delay inside, the clock derates across the boundary take 50.5 ps, and the 12 um channel has
115.8 ps for wire, buffers and the skew between the two nodes (Detector plan, section Node port budgets).
Flat timing of the whole chip on the final netlists and parasitics (``make check-flat-timing``) met
every path in both modes at both corners, and every path through the nodes' ``chain_in`` pins.

.. list-table:: Worst slack of the chip, flat timing (ps, estimates, section Long-life grade)
   :header-rows: 1

   * - mode
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``func``
     - +9.4
     - +29.2
     - +169.3
     - +10.4
   * - ``shift``
     - +187.2
     - +17.8
     - +482.3
     - +8.1

The worst setup path in ``func`` at SS ends at the ``coef_tready`` output, from the coefficient reset
synchronizer, against the chip's mean clock arrival.

.. list-table:: Worst paths through each node's ``chain_in`` pins, ``func``, flat timing (ps)
   :header-rows: 1

   * - node
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``u_node0``, from the chain source
     - +78.5
     - +144.8
     - +363.5
     - +71.4
   * - ``u_node1``
     - +191.9
     - +88.8
     - +438.6
     - +61.2
   * - ``u_node2``
     - +223.4
     - +111.6
     - +452.2
     - +71.2
   * - ``u_node3``
     - +192.8
     - +89.8
     - +439.8
     - +62.4

The pins take in ``chain_in_ready``, so ``u_node0``'s worst setup path runs from its ready output back to
a clock gate of the deskew buffer.

Timed with the node's views instead, as the top's sign-off times it, the hops between nodes read 24.1 to
24.3 ps more setup slack and 27.8 to 28.0 ps more hold slack at SS, and 10.9 to 11.0 ps and 9.7 to 9.8 ps
more at FF. That is about the derates' spread on the node's inner path and capture clock, which lie inside
a view's setup and hold checks at its pins, where the cell derates of the level above do not reach them.
The paths between the chain source and ``u_node0`` read within 2.3 ps of flat timing, except hold at FF,
10.2 ps more. Over the whole chip in ``func`` the views read 5.3 ps more setup slack and 6.6 ps more hold
slack than flat timing at SS, and 5.7 ps more setup slack and the same hold slack at FF. In ``shift`` the
worst slacks agree. We therefore take the chain hops from flat timing.
``make check-views`` sets the two side by side in ``build/checks/views/comparison.rpt`` and fails when a
report or one of its sections is missing.

Power
=====

The static IR drop limit of 2.5% of each rail is shared between the levels, because their drops add: 0.7%
inside the node, from its M6 pins, and 1.8% at the top, from its M9 supply pins. At the top each node draws
its own sign-off run's power through its pins.

The specification sets SRAM power at 2.5 mW for each ``fakeram_256x64`` and 2.0 mW for each
``fakeregfile_128x64``. The sign-off power adds that figure to what the SRAM's Liberty view gives for the
workload, so each SRAM counts at the sum. In the node's sign-off the 24 SRAMs come to 152.41 mW: 92.40 mW
from their Liberty views (3.85 mW each, 3.72 mW of it internal and 0.13 mW leakage) and 60.00 mW from the
specification's 2.5 mW each. The node's 216.33 mW holds both parts, and both levels' IR analyses were made
at it, so the drops below are for the sum. For the chip's power budget we recommend the sign-off figures,
since the supply was judged at them. They are conservative for the SRAMs: the view's figure for
``fakeram_256x64`` is a model of the kit's placeholder memory, and the specification's 2.5 mW alone would
put a node at 123.93 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - node power at the workload
     - 216.33 mW: 152.41 mW in the 24 SRAMs (92.40 mW from their views, 60.00 mW added), 3.67 mW
       leakage
     - node sign-off, the node bench's workload run (7,843 ns) at TT
   * - top power at the workload
     - 949.72 mW in all, with the four nodes at 216.33 mW each
     - top sign-off, each node at its own run's 216.33 mW
   * - static IR drop, node
     - 0.369% on VDD (2.58 mV), 0.482% on VSS (3.37 mV)
     - node sign-off, against the 0.7% share
   * - static IR drop, top
     - 1.400% on VDD (9.80 mV), 1.403% on VSS (9.82 mV), both worst at the deskew SRAMs on the west edge
     - top sign-off, against the 1.8% share, fed over the M9 supply pins
   * - SLVT share of cells
     - node 27.5% (41,434 of 150,772), top 10.5% (5,848 of 55,464), chip 26.1% (171,584 of 658,552)
     - the project's SLVT check on the final layouts, against 32%

Derivative at LANES = 10
========================

The 100 MHz derivative (levels ``mud_node_l10`` and ``mud_top_l10``) is the same block with the define
``MUD_LANES=10``. Its ports, pin edges and pin order, clocks, resets, modes, straps, scan chains and the
keep-out are the release's, and so are the grade entry point and the form of the hand-off views. What a
chip team must take differently is below. The outlines and places are those of run 19's layouts on the
RTL of c4c66ba, and the verdicts, timing, power and drops those of their sign-off in run 20 (Runs,
Derivative at LANES = 10: sign-off on the repaired RTL).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - derivative, L = 10
     - release, L = 6
   * - rate
     - 13 cycles a subcarrier, 106.3 M subcarriers/s at 1382.4 MHz (100 MHz carriers at 30 kHz)
     - 22 cycles, 62.8 M subcarriers/s (up to 60 MHz carriers)
   * - upstream lateness that the chain source tolerates
     - 1,216 core cycles (0.88 us) from the local FFT streams; later, the upstream is declared lost
     - 2,048 cycles (1.48 us)
   * - deskew buffer
     - 128 subcarriers, 1,664 cycles (1.20 us) of skew between the chips
     - 128 subcarriers, 2,816 cycles (2.04 us)
   * - top outline
     - 1119.312 x 373.680 um (418,264.5 um2)
     - 1074.384 x 358.560 um (385,231.1 um2)
   * - node outline and places
     - 239.760 x 276.480 um, at x = 60.000, 311.760, 563.520 and 815.280 um, y = 88.416 um
     - 228.528 x 263.520 um, at x = 60.000, 300.528, 541.056 and 781.584 um, y = 84.096 um
   * - keep-out
     - x = 1059.312 to 1119.312 um, y = 313.680 to 373.680 um
     - x = 1014.384 to 1074.384 um, y = 298.560 to 358.560 um
   * - pins
     - the same edges and order; the positions follow the new outline and node places (each FFT stream
       under its node), as the derivative's abstract gives them
     - as in section Pins
   * - power at the workload
     - node 241.73 mW; top 1,054.41 mW in all, with the four nodes at 241.73 mW each
     - node 216.33 mW, top 949.72 mW
   * - supply grid
     - M7 straps at 4.995 um over each node (a pair centred on the node's centre line), 10.070 um over
       the strips; M8 and M9 as in the release
     - M7 at 10.022 um over the whole die
   * - static IR drop
     - node 0.456% VDD, 0.340% VSS; top 1.402% VDD, 1.448% VSS, both at the deskew column
     - node 0.37% VDD, 0.48% VSS; top 1.40% VDD, 1.40% VSS, at the deskew column

The derivative's views are built under ``build/mud_node_l10`` and ``build/mud_top_l10`` by the same rules as
the release's. The derivative's node is signed off (SIGNOFF PASS, 28 passed; setup +14.6 ps at SS and
hold +11.8 ps in ``shift`` at FF). The top gives SIGNOFF OPEN: 25 groups passed (setup +12.4 ps at SS and
hold +6.6 ps in ``shift`` at FF; estimates for the SRAM views, section Long-life grade), and the four open items
rest on the locked upstream bench run, written for the release's loss count, which fails at L = 10 by
design. Its best verdict is SIGNOFF OPEN while that run stays as it is. The mean ``core_clk`` arrival at
the registers at SS is 262.2 ps in the node and 504.9 ps at the top's own registers.

Open items
==========

The release's levels are signed off (SIGNOFF PASS at both, in one ``make signoff`` with every check of
our own passed). These items stay open:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - figure
   * - V1.S.4 in the node
     - 8 markers in the project's deck over the node's target windows (x = 76.2 to 78.3 um, y = 8.2 to
       9.3 um) and 4 in sign-off's own draw (x = 82.5 to 85.2 um, y = 11.2 um), a rule that sign-off
       counts among those that stock blocks break and does not judge. Not diagnosed
   * - DRC windows of the node
     - the sign-off command's DRC group draws 125 of the node's 621 windows and reaches few of the 188
       along the SRAM pin edges, the north-row channels and the pin bands. The row stands in
       ``tb/pending``, and the project's deck over all 188 stands in
   * - the derivative at L = 10
     - the top's sign-off is SIGNOFF OPEN on the locked upstream bench run (above). Flat timing of the
       chip misses by 0.3 ps at SS on ``llr_tvalid``, from the east reset synchronizer, against the mean
       clock arrival of the whole chip (the top's sign-off meets the path with +92.1 ps); the project's
       deck finds 12 markers of V1.S.4 in the node's south pin band (x = 64.4 to 66.2 um and 108.8 to
       111.1 um, y = 4.8 to 6.6 um). Both stand in ``tb/pending``, not repaired
   * - locked limits
     - the lock check is N/A in a clean checkout, which has no locked copy beside it to compare with
