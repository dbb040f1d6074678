# Top level of the 100 MHz derivative, mud_top at LANES = 10. It takes the release's settings, with the
# derivative's node (build/mud_node_l10) as its hardened block; from here on the stages read the module's
# constraints and layout scripts (constraints/mud_top.sdc, flow/mud_top). The outline follows from the
# node row, as in the release.
source [file join [file dirname [info script]] .. mud_top setup.tcl]
set flow_block mud_top

# MACROS
set node_build [file join [file dirname $flow_build] mud_node_l10]
set block_hardened [dict create mud_node [dict create \
  lef [file join $node_build mud_node.lef] \
  slow [file join $node_build mud_node_slow.lib] \
  fast [file join $node_build mud_node_fast.lib]]]

# POWER GRID
# Over the nodes, M7 straps about 5 um apart, half the release's pitch, so that the drop at each node no
# longer rests on one strap of each net meeting the node's centre line (review finding R-13). The strips,
# whose drop R-13 does not concern, keep the release's 10 um and its M7 tracks for the trunks.
# block_m7_shift moves the straps against the nodes, for the measurement of how the drop follows their
# alignment.
set block_node_m7_pitch 5.0
if {[info exists ::env(FLOW_M7_SHIFT)]} {
  set block_m7_shift $::env(FLOW_M7_SHIFT)
}

# PLACEMENT
# The status flags' registers stand beside their pins on the south edge. In a layout made by hand
# without the flow's tree options, the flag of deskew overflows stood four buffers from its pin, its
# clock some 95 ps after the mean arrival, and missed its half-period budget by 4.4 ps.
set block_port_registers {status_*}
set block_port_register_margin 2.0

# ECO
# The clock slew repair puts slow loads on both sides of a driver behind a buffer for each side: a branch
# point of the link receive tree fed two buffers 105 um apart at L = 10, and one buffer at their mean
# left 36.4 ps at SS (run 13). Nets that the repair leaves driving buffers alone are routed again on the
# trunk layers.
set block_eco_split_sides 1
set block_eco_hold_trunks 1
