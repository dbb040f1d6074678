# Node partition of the 100 MHz derivative, mud_node at LANES = 10. It takes the release's settings and adds
# its own sizes below; from here on the stages read the module's constraints and layout scripts
# (constraints/mud_node.sdc, flow/mud_node), and write its views under the module's name.
source [file join [file dirname [info script]] .. mud_node setup.tcl]
set flow_block mud_node

# OUTLINE
# The outline is sized from the scan netlist at LANES = 10, at 62% and 1:1.15 as in the release. Until a
# full pass at L = 10 measures its own growth from the scan netlist to the final layout, it takes the
# release's 1.52 (run 8, LANES = 6).
set block_aspect 1.15
set block_utilization 0.62
set block_growth 1.52
