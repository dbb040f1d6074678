==============================
Node: first full-size placement
==============================

The first placement of the whole node (LANES = 12, 94,584 synthesized cells) in an outline of 242 x 279 um
missed the period by 263 ps, with 126,664 ps of total negative slack.

The limiting groups, read from the placed timing report, were all wide broadcasts across the partition:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - path
   * - -263
     - 94
     - ``u_store.write_data`` to ``wd_in`` of all 24 macros, on three edges of the node
   * - -204
     - 90
     - ``u_store.read_rotate`` selects to the rotated words in front of the banks
   * - -161
     - about 140
     - lane half products, ``operand_coef_*`` through a 16 x 10 product
   * - -138
     - 6
     - ``u_sequencer`` bank selects fanning out to every lane's coefficient select
   * - -124
     - 2
     - ``u_join.out_read`` select in front of ``chain_out_data``

We gave each group of four macros its own write-data register (af03edf), each load-port word its own read
selects (017ae95), registered the accumulator selects a cycle early (ffbe308) and split the half products
(0dccf46, later fc5ab49 in thirds). The next placement came to -4.1 ps (TNS -24.9 ps), limited by the join's
output select in front of the chain port, which 80b292f removed by driving every ``chain_out`` port from one
flop. Placed figures move by 10 to 20 ps between runs of the same netlist.
