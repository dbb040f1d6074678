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
Detector plan. Unless a figure names another source, it comes from run 6 (Runs, First full pass): RTL
70caa52, flow e087d11, ``LANES`` = 12. The design now uses ``LANES`` = 6 and its back end is being rebuilt,
so every run-6 figure below stands for the old build and is replaced by the release run's.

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
``mud_node_{slow,typical,fast}.lib``, the files that the top was laid out and signed off with. The views
target checks their SHA-256 sums against those that the top's floorplan stamp records, and fails when the
top was built with other files.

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
cells (``TAPCELL_ASAP7_75t_L``), which also serve as end caps. No decap cells are placed. In run 6 the
node's netlist held 208,375 instances without and 1,093,214 with the physical cells.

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

The script stops with an error for an unknown role, for a session whose time unit is not 1 ps, and when
``grade_sram_masters`` is not set. The hardened blocks need no entry, since their views carry no derates
and take the cell derates as cells. The SDC of each level sources ``constraints/grade.tcl``, which holds
the values, so the flow, sign-off and integration apply the same grade.

Floorplan
=========

Outlines and placement of the nodes
-----------------------------------

In run 6 the top was 1143.504 x 380.160 um and each node 245.808 x 282.960 um. The nodes stand in R0 at x
= 60.000, 317.808, 575.616 and 833.424 um and y = 85.200 um, at a pitch of 257.808 um, so every channel
between two nodes, and from ``u_node0`` to the west strip, is 12.000 um. Their north edges lie 12.000 um
below the die's. The deskew column of eight ``fakeregfile_128x64`` stands on the west edge from y = 111.36
to 380.16 um. ``u_node3`` ends at x = 1079.232 um, 4.272 um short of the keep-out (run 6).

Pins
----

``scripts/handoff_tables.py pins build/<level>/views/<level>.lef`` lists the pins by edge from the
abstract. The tables below are its output for run 6's layouts, with positions in um from the south-west
corner of the level. Every signal pin is on M4 on the west and east edges and on M5 on the south edge.

.. list-table:: ``mud_node`` signal pins (run 6)
   :header-rows: 1

   * - edge
     - pins
     - count
     - position along the edge (um)
     - pitch (um)
   * - west
     - ``scan_in[15:0]``
     - 16
     - 1.020 to 3.900
     - 0.192
   * - west
     - ``chain_in_*``
     - 69
     - 4.092 to 17.148
     - 0.192
   * - east
     - ``scan_out[15:0]``
     - 16
     - 1.020 to 3.900
     - 0.192
   * - east
     - ``chain_out_*``
     - 69
     - 4.092 to 17.148
     - 0.192
   * - south
     - ``core_rst_n``, ``test_mode``
     - 2
     - 111.084, 111.564
     -
   * - south
     - ``fft_*``, ``node_id``
     - 72
     - 112.908 to 128.940, interleaved
     - 0.096
   * - south
     - ``core_clk``
     - 1
     - 122.892
     -
   * - south
     - ``scan_en``
     - 1
     - 123.084
     -
   * - south
     - ``coef_*``
     - 67
     - 126.732 to 136.716
     - 0.096

Each ``chain_out`` and ``scan_out`` pin lies at the height of its ``chain_in`` or ``scan_in`` partner, so
in the top the pins of neighbouring nodes face each other straight across the channel, between y = 86.22
and 102.35 um of the top.

.. list-table:: ``mud_top`` signal pins (run 6)
   :header-rows: 1

   * - edge
     - pins
     - count
     - position along the edge (um)
     - least spacing (um)
   * - west
     - ``link_rx_rst_n``, ``link_rx_clk``
     - 2
     - 85.068, 94.380
     -
   * - west
     - ``serdes_rx_*``
     - 131
     - 96.876 to 109.356
     - 0.096
   * - east
     - ``serdes_tx_*``
     - 131
     - 60.588 to 105.516
     - 0.096
   * - east
     - ``link_tx_rst_n``, ``link_tx_clk``
     - 2
     - 79.116, 81.996
     -
   * - east
     - ``llr_*``
     - 70
     - 99.276 to 155.340
     - 0.096
   * - south
     - ``scan_in[19:0]``
     - 20
     - 0.780 to 66.636
     - 0.096
   * - south
     - ``chain_head``, ``chip_index``, ``chain_tail``
     - 3
     - 41.580, 571.596, 1099.596
     -
   * - south
     - ``status_*``
     - 5
     - 42.540 to 1103.052
     - 1.824
   * - south
     - ``coef_*``
     - 70
     - 81.132 to 152.172
     - 0.096
   * - south
     - ``fft0_*`` to ``fft3_*``
     - 69 each
     - 173.292 to 186.444, 430.860 to 444.204, 688.620 to 702.060, 945.516 to 960.012
     - 0.096
   * - south
     - ``test_mode``, ``core_rst_n``, ``scan_en``
     - 3
     - 420.684, 525.132, 699.756
     -
   * - south
     - ``scan_out[19:0]``
     - 20
     - 539.340 to 1079.916
     - 0.096
   * - south
     - ``core_clk``
     - 1
     - 571.740
     -

The top's pins spread along their edge, so the table gives the least spacing and not a pitch. The north
edge and the east edge above y = 308.16 um carry no pins.

Supply
------

The node's supply pins are its M6 straps, which run east to west across the whole node.

.. list-table:: ``mud_node`` supply pins (run 6)
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width (um)
     - pitch (um)
     - centres, y (um)
   * - ``VDD``
     - M6
     - 53
     - 0.288
     - 5.400
     - 0.897 to 281.697
   * - ``VSS``
     - M6
     - 53
     - 0.288
     - 5.400
     - 0.513 to 281.313

The abstract also marks the ends of the M1 and M2 rails at the west and east edges as supply pins. The top
reaches the node's M6 straps from M7 straps (0.544 um, 10.8 um pitch for each net, north to south) that
cross every node. Their cuts down to M6 are set with a cut pitch of 0.34 x 0.08 um, because the default
arrays break the kit deck's V6 spacing. The top's straps below M7 stop 1 um short of each node, since
the abstract leaves the node's edge band open for pin access and a strap there would put its cuts beside
those of the node's own M6 pins.

The top's supply mesh is on M8 (east to west) and M9 (north to south), 1.6 um straps at a 10.0 um pitch for
each net, and the chip feeds it at the bumps through M9. The bumps that the sign-off IR analysis assumes
form a checkerboard (Detector plan, section Power). The top's abstract shows its supply only where the M1,
M2, M6 and M8 straps meet the die edge. The M9 straps, where the bumps land, are not pins in it, so the
chip takes them from the GDS.

Keep-out
--------

The keep-out is the 60 x 60 um square at the north-east corner, from x = 1083.504 to 1143.504 um and
y = 320.160 to 380.160 um (run 6). It holds no rows, cells or pins of the top and no shape on M1 to M7, so
the aging and process monitor can take the cells and M1 to M7 there. Only the top's M8 and M9 supply
straps cross it. The project's keep-out check found no cell or M1 to M7 shape inside it in run 6.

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

The node's tree enters at its ``core_clk`` pin. Its mean arrival at the registers, with the grade's
derates, was measured by the node's sign-off in run 6:

.. list-table::
   :header-rows: 1

   * - corner
     - SS
     - TT
     - FF
   * - ``mud_node`` ``core_clk``, mean register arrival (ps)
     - 265.9
     - 202.0
     - 171.7

The timing views carry the tree delay from each clock pin to the registers without derates.
``scripts/handoff_tables.py clocks`` reads it from the views. The ranges below cover rise and fall at
input slews from 0 to 40 ps, for the run-6 node views and the top views written from run 6's layout.

.. list-table::
   :header-rows: 1

   * - view
     - clock pin
     - early tree delay (ps)
     - late tree delay (ps)
   * - ``mud_node_slow``
     - ``core_clk``
     - 233.6 to 256.5
     - 280.4 to 304.9
   * - ``mud_node_typical``
     - ``core_clk``
     - 181.0 to 196.9
     - 218.1 to 238.5
   * - ``mud_node_fast``
     - ``core_clk``
     - 152.6 to 164.7
     - 189.7 to 207.3
   * - ``mud_top_slow``
     - ``core_clk``
     - 488.1 to 528.9
     - 548.0 to 598.9
   * - ``mud_top_slow``
     - ``link_rx_clk``
     - 154.5 to 171.4
     - 167.6 to 186.7
   * - ``mud_top_slow``
     - ``link_tx_clk``
     - 60.5 to 74.0
     - 66.5 to 80.4
   * - ``mud_top_typical``
     - ``core_clk``
     - 383.0 to 407.6
     - 430.1 to 461.0
   * - ``mud_top_typical``
     - ``link_rx_clk``
     - 120.2 to 133.5
     - 131.8 to 147.2
   * - ``mud_top_typical``
     - ``link_tx_clk``
     - 47.7 to 58.4
     - 52.5 to 63.3
   * - ``mud_top_fast``
     - ``core_clk``
     - 326.7 to 343.8
     - 372.4 to 396.0
   * - ``mud_top_fast``
     - ``link_rx_clk``
     - 101.8 to 113.0
     - 113.2 to 125.8
   * - ``mud_top_fast``
     - ``link_tx_clk``
     - 41.0 to 49.8
     - 45.4 to 54.2

The top's ``core_clk`` tree drives the four nodes' clock pins and the top's own registers. The tree
builder takes each node's clock pin as a sink with the insertion delay that the node's timing view gives,
so the top's registers are balanced with the registers inside the nodes. The deskew column's clock pins
are sinks of the same trees, balanced with the registers, and inside the node the SRAMs hang on the
register tree. Trunks run on M6 and M7 at the top, with tree buffers at most 60 um apart.

``link_rx_clk`` enters on the west edge and stays in the west strip with the deskew buffer's write side.
``link_tx_clk`` enters on the east edge and stays in the east strip with the transmit FIFO's read side.
Each is a small local tree of its own, with no relation to ``core_clk``.

Resets, straps and node IDs
===========================

``core_rst_n``, ``link_rx_rst_n`` and ``link_tx_rst_n`` are active low and asserted asynchronously. Each
must be held low for at least 24 ns, which is 33 core cycles and 18 link cycles in mission mode and covers
the two edges of the 10 ns shift clock in test mode. The release passes a two-flop synchronizer in each
domain, which ``test_mode`` bypasses. What each reset does alone, and when the ports open after it, is
given in the Interface specification, section Resets. In ``shift`` the three resets must be held high.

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
output only, so a chain can invert, as the table gives. The lengths below were traced from run 6's final
netlists by ``scripts/check_layout.py scan-chains``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, run 6
     - inverts
   * - node 0, 1, 3, 4, 6, 8, 9, 11, 12, 14
     - ``core_clk``
     - 1,241 each
     - yes
   * - node 2, 5, 7, 10, 13, 15
     - ``core_clk``
     - 1,242 each
     - no
   * - top 0 to 15, through the nodes
     - ``core_clk``
     - 4,964 or 4,968
     - no
   * - top 16, 17
     - ``core_clk``
     - 3,751, 3,752
     - 16 yes, 17 no
   * - top 18
     - ``link_rx_clk``
     - 1,085
     - yes
   * - top 19
     - ``link_tx_clk``
     - 151
     - yes

The longest chain takes 4,968 shift cycles, 49.7 us at 100 MHz.

Port budgets
============

Each budget is the delay outside the level, as a share of the period of the port's clock. Every port
counts from the mean clock arrival at the level's registers, except the SerDes ports. The minimum delay is
0 on every port with a budget, so each keeps its hold check.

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
Flat timing of run 6's layout (``flow/flat_timing.tcl``, run for these notes on copies of run 6's final
netlists and parasitics) met every path through the nodes' ``chain_in`` pins.

.. list-table:: Worst paths through each node's ``chain_in`` pins, flat timing of run 6's layout (ps)
   :header-rows: 1

   * - node
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``u_node0``, from the chain source
     - +84.0
     - +113.8
     - +375.4
     - +65.5
   * - ``u_node1``
     - +190.9
     - +138.8
     - +416.3
     - +87.6
   * - ``u_node2``
     - +208.9
     - +158.3
     - +428.1
     - +99.4
   * - ``u_node3``
     - +200.4
     - +141.6
     - +426.1
     - +92.0

Timed with the node's views instead, as the top's sign-off times it, the hops between nodes read 25 to
27 ps more setup slack and 36.5 ps more hold slack at SS, and 13 ps and 11 to 13 ps more at FF. That is
about the derates' spread on the node's inner path and capture clock, which lie inside a view's setup and
hold checks at its pins, where the cell derates of the level above do not reach them. We therefore take
the chain hops from flat timing.
``make check-views`` sets the two side by side in ``build/checks/views/comparison.rpt`` and fails when a
report or one of its sections is missing.

Power
=====

The static IR drop limit of 2.5% of each rail is shared between the levels, because their drops add: 0.7%
inside the node, from its M6 pins, and 1.8% at the top, from feed points at the bumps. At the top each
node draws its own sign-off run's power through its pins. SRAM power is counted at 2.5 mW for each
``fakeram_256x64`` and 2.0 mW for each ``fakeregfile_128x64``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - node power at the workload
     - 247.87 mW, of which 3.68 mW leakage
     - node sign-off of run 6, the node bench's workload run (4,415 ns) at TT
   * - top power at the workload
     - not recorded
     - the top's sign-off of run 6 ended at its time-out before its report
   * - static IR drop, node
     - VDD 0.809%, VSS 0.825%
     - node sign-off of run 6, over the 0.7% share
   * - static IR drop, top
     - VDD 1.81%, VSS not finished
     - the VDD analysis log of the top's run-6 sign-off, not a recorded result
   * - SLVT share of cells
     - node 20.1%, top 10.7%, chip 19.5%
     - the project's SLVT check on run 6's final layouts, against 32%

Open items
==========

Every miss stands in ``signoff/pending`` with its figure. The release run replaces every run-6 figure
below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - figure
   * - node setup at SS
     - -0.05 ps at one of 21,689 endpoints, ``chain_out_ready`` to ``u_join.out_head_data[50]`` (run 6)
   * - node IR drop
     - VDD 0.809%, VSS 0.825% against 0.7%, worst under the SRAM clock leaf buffers at the north edge
       (run 6)
   * - top IR drop
     - VDD 1.81% against 1.8% in the unrecorded analysis of run 6; not in ``signoff/pending``
   * - DRC and LVS, both levels
     - not judged in run 6
   * - top reset crossings
     - ``core_rst_n`` reaches 15 clock-gate enables and slice registers past its synchronizers (run 6)
   * - top levels
     - the node has no passing whole sign-off run yet
   * - clock slew
     - node 38.0 ps at SS and 36.1 ps at FF, top 35.4 ps at SS, against 35 ps (run 6)
   * - top data slew
     - 295.8 ps on the worst of 21 pins at SS, against 60 ps (run 6)
   * - top shift-mode SerDes budgets
     - 175 ps short of 4 ns against the mean clock arrival at SS (run 6)
   * - flat timing
     - not run in run 6. On run 6's layout it meets in ``shift`` and fails in ``func`` at SS (-494.1 ps)
       and FF (-47.7 ps), only on scan inputs inside the nodes, which the node's own constraints
       exclude in mission mode and the flat run does not
   * - scan shift simulation
     - not run in run 6
   * - sign-off record
     - the whole runs of run 6 were not recorded
