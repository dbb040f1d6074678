=======================
Both levels placed
=======================

Derates in force
================

Both placements were timed with the grade script's factors, set once for each corner role (early, late):
at SS cells 0.95 and 1.113, nets 0.95 and 1.05, the SRAM macros 0.90 and 1.166; at FF cells and nets
0.95 and 1.05, the SRAM macros 0.90 and 1.10. Hold is reported at FF.

Node
====

At RTL 4254740 the node synthesizes to 99,043 cells (21.2% LVT, 62.9% RVT, 15.9% SLVT) and 24 macros.
Placed in 245.8 x 283.0 um it meets the period at SS with the grade, with ideal clocks::

    worst slack max 19.0
    tns max 0.0
    worst slack min 21.5
    Design area 40559 um^2 58% utilization.

The floorplan script passes every target on this layout (outline 1.151, 58.31% against 62%, macro columns
MY and R0 with pins toward the logic, 85 chain and scan pin pairs at equal heights, ``core_clk`` at the
middle of the south edge, 16 chains of 1,241 to 1,242 flops). Early sign-off passes on the placed DEF
(lock, placement, exceptions, constrained, sdc: SIGNOFF PARTIAL).

Top
===

The top (22,011 cells, 8 register files, the four placed nodes as blocks) is placed in 1143.5 x 380.2 um,
3.008 to 1, with every gap at 12.00 um and ``u_node3`` clear of the keep-out. Its timing misses badly::

    worst slack max -1086.0
    tns max -107823.1
    u_node3/chain_out_ready (mud_node)    503.4 1589.4 -1086.0 (VIOLATED)
    u_node3/coef_tvalid (mud_node)        425.4 1510.0 -1084.6 (VIOLATED)
    u_chain_sink.marker_slot[3]$_DFFE_PP_/D  684.0 1585.2 -901.2 (VIOLATED)

Every failing path starts at ``u_core_reset.stage2``, the top's one core reset synchronizer, and the slack
falls from west to east. Its output resets all top logic synchronously across the 1,128 um die and also
gated every signal into the nodes. The cause is the length of that one net, not logic depth. The fix gives
each group of top logic (each FFT slice, the coefficient slice and distributor, the east strip) its own
synchronizer and drops the gates on signals that only enter a node, which gates its own ports.
Early sign-off passes on this placed DEF as well.
