# CLOCK TREE
# As in the node: SLVT buffers, leaves of 20 flops within 40 um. core_clk also reaches the four nodes,
# whose clock pins carry the routed node's insertion delay in its timing view, so the top's tree is
# balanced to it. The link clocks stay local to the deskew strip on the west edge and the transmit
# strip on the east edge, where their ports and registers are.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_leaf_buffer BUFx4_ASAP7_75t_SL
set clock_cluster_size 20
set clock_cluster_diameter 40

# The tree builder keeps its buffers about 60 um apart (up to 71 where rows are short). The link_rx_clk
# tree climbs the 270 um deskew column, and its 85 to 100 um trunk wires reached 35 ps of slew once routed
# and extracted; with the limit the worst clock pin is near 31.
set clock_buffer_distance 60

# Trunk wires are estimated on their own layers, M6 across and M7 up the die.
set clock_trunk_layers [dict get $grade_trunk_layers mud_top]
set clock_wire_layers {M6 M7}

# The deskew SRAMs' clock pins (wclk in link_rx_clk, rclk in core_clk) stay on the tree as sinks, and are
# balanced with the registers. Hung on the register tree after it was built, they were fed from buffers up
# to 200 um away, whose wires reached the leaf buffers beside the column with 150 to 300 ps of slew and
# clocked the read 60 ps late.
set clock_detached_masters {}

# REPAIR AFTER THE TREE
set clock_setup_margin 5
set clock_hold_margin 6
