# Node partition of the 100 MHz derivative, mud_node at LANES = 10. It takes the release's settings and adds
# its own sizes below; from here on the stages read the module's constraints and layout scripts
# (constraints/mud_node.sdc, flow/mud_node), and write its views under the module's name.
source [file join [file dirname [info script]] .. mud_node setup.tcl]
set flow_block mud_node

# OUTLINE
# The outline is sized from the scan netlist at LANES = 10, at 62% and 1:1.15 as in the release. The
# first layout at L = 10 grew from 15,308 um2 of cells in the scan netlist to 23,509 um2 routed (1.536,
# run 13), against 1.52 at L = 6.
set block_aspect 1.15
set block_utilization 0.62
set block_growth 1.54

# PLACEMENT
# The chain's output registers stand beside their pins on the east edge, a little inside the end caps
# and the port buffers.
set block_port_registers {chain_out_data* chain_out_valid chain_out_kind* chain_out_last}
set block_port_register_margin 2.0
