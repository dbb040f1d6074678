# CLOCK TREE
# SLVT buffers: against LVT they take the tree from 13 levels and 350 ps to 10 levels and 260 ps at SS,
# and the clock derates' difference on the branches that launch and capture do not share shrinks with it.
# The tree aims 10 ps under the 35 ps clock limit at SS (a tool option in tools/), which the routed
# wires and the extraction then use up. Clusters of 20 flops within 40 um keep each leaf net short enough for a
# BUFx4 at that slew.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx4_ASAP7_75t_SL
# The trunk and SRAM buffers are BUFx12, with half the input capacitance of BUFx12f (1.2 against 2.3 fF):
# the trunk buffers hang on the leaf parents' nets, which reached 36 ps at SS with BUFx12f.
set clock_trunk_buffer BUFx12_ASAP7_75t_SL   ;# drives the trunk wire to SRAMs
set clock_trunk_share 20                     ;# um between SRAM clock pins on one trunk
set clock_macro_buffer BUFx12_ASAP7_75t_SL    ;# beside an SRAM, for its 25 fF clock pin
set clock_cluster_size 20
set clock_cluster_diameter 40

# Trunk wires are estimated on their own layers, M6 across and M5 up the node.
set clock_trunk_layers [dict get $grade_trunk_layers mud_node]
set clock_wire_layers {M6 M5}

# The SRAMs' clock pins are left out of the tree and each gets a buffer of its own on the register tree,
# so that the macros are clocked with their flops and not on a separate macro tree.
set clock_detached_masters $block_srams

# REPAIR AFTER THE TREE
# Hold is padded 12 ps beyond zero, because flat timing across the hierarchy reads the node's hold 4 to
# 6 ps worse than the node alone, and the routed wires take some of the rest.
set clock_setup_margin 5
set clock_hold_margin 12
