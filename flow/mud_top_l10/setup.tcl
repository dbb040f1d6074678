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
# M7 straps about 5 um apart, half the release's pitch, so that the drop at each node no longer rests on
# one strap of each net meeting the node's centre line (review finding R-13). block_m7_shift moves the
# straps against the nodes, for the measurement of how the drop follows their alignment.
set block_m7_pitch 5.0
if {[info exists ::env(FLOW_M7_SHIFT)]} {
  set block_m7_shift $::env(FLOW_M7_SHIFT)
}

# CLOCK TREE
# At L = 10 the deskew column stands 17 um taller, and a branch point of the link receive tree in its
# middle fed two buffers 105 um apart on one unbuffered net, 36.4 ps of slew at SS once routed (run 13).
# Buffers at most 45 um apart split such branches.
set block_clock_buffer_distance 45
