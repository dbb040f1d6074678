# CLOCK TREE
# As in the node: SLVT buffers, leaves of 20 flops within 40 um. core_clk also reaches the four nodes,
# whose clock pins carry the routed node's insertion delay in its timing view, so the top's tree is
# balanced to it. The link clocks stay local to the deskew strip on the west edge and the transmit
# strip on the east edge, where their ports and registers are.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx4_ASAP7_75t_SL
set clock_trunk_buffer BUFx12f_ASAP7_75t_SL  ;# drives the trunk wire to SRAMs
set clock_trunk_share 0                      ;# deskew SRAMs are stacked 34 um apart: one trunk each
set clock_macro_buffer BUFx12f_ASAP7_75t_SL   ;# beside an SRAM, for its clock pin
set clock_cluster_size 20
set clock_cluster_diameter 40

# Trunk wires are estimated on their own layers, M6 across and M7 up the die.
set clock_trunk_layers [dict get $grade_trunk_layers mud_top]
set clock_wire_layers {M6 M7}

# Both clock pins of each deskew SRAM (wclk in link_rx_clk, rclk in core_clk) hang on their own
# register trees after the tree is built.
set clock_detached_masters $block_srams

# REPAIR AFTER THE TREE
set clock_setup_margin 5
set clock_hold_margin 6
