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
