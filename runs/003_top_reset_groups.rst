====================================
Top: reset groups and the south relay
====================================

Run 4 left the top 1,086 ps short, every failing path starting at its one core reset synchronizer. This
record covers the RTL changes that followed and the placement that closed the period (run 5, RTL 64730dc,
synthesized at 24,048 cells with 8 register files and the four routed nodes as blocks).

Changes
=======

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - placed WNS / TNS (ps)
   * - 7731a4d
     - a synchronizer for each group of top logic (each FFT slice, the coefficient path, the chain source,
       the east strip), with a registered copy beside the group; slices raise a registered ``ready`` a
       cycle after reset; a copy of ``chip_index`` for each user
     - -74.6 / -3,542
   * - 8c62783
     - the coefficient distributor becomes a chain of register slices along the south strip, one under
       each node, so every handshake stays between neighbours
     - +40.4 / 0
   * - 4de613f
     - a parallel-prefix carry in each divide step of the normalizer (bit-exact)
     - +52.0 / 0
   * - 64730dc
     - the deskew head register behind its own clock gate, so node 0's ``chain_in_ready`` drives one
       enable instead of 73 data inputs
     - +50.8 / 0

The ports' ``ready`` now rises on the fourth ``core_clk`` edge after ``core_rst_n`` rises, and the
interface document says so. The top bench passed its 12 runs after each change, and the top's
equivalence and four-state checks passed on the last netlist.

Result
======

From the placed report of run 5::

    == timing: func mode, SS, long-life grade, ideal clocks, placement parasitics
    worst slack max 50.8
    tns max 0.0
    worst slack min -6.9

The closest paths are the normalizer's divide stages (+51 to +74 ps), the deskew read side (+60 to +68),
the groups' port gates (+64 to +72) and the relay slices into each node's ``coef_tdata`` (+67 to +88).
Hold misses only at the ``serdes_rx_*`` inputs into the deskew write registers (-6.9 ps with ideal
clocks), which the clock tree's hold repair takes.

Every reset synchronizer's first stage first hung on one tie-high net, which pulled the synchronizers into
a line away from their groups. Splitting the tie net before the first placement (a7712b5) gave +69.0 ps on
the same RTL in a trial placement.
