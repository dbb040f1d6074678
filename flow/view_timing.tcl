source [file join [file dirname [info script]] platform.tcl]
set view_mode $::env(VIEW_MODE)
set view_role $::env(VIEW_ROLE)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# VIEWS
# The top as a netlist, each node as the cell of its timing view, as the top's sign-off times them.
foreach lib [platform_libs $view_role] {
  read_liberty $lib
}
read_liberty [platform_macro_lib fakeregfile_128x64]
read_liberty $::env(VIEW_NODE_LIB)
read_verilog $::env(VIEW_TOP_NETLIST)
link_design mud_top

# CONSTRAINTS
set ::SIGNOFF_ROLE $view_role
set ::SIGNOFF_MODE $view_mode
set ::clock_tree_built 1
read_sdc constraints/mud_top.sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(VIEW_TOP_SPEF)

# REPORTS
# The same reports as the flat timing of the chip, so that the two can be set side by side.
puts "view timing: mode $view_mode corner $view_role"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Chain hops, into each node across its west channel
foreach node {u_node0 u_node1 u_node2 u_node3} {
  puts "\n== chain input of $node"
  report_checks -path_delay min_max -through [get_pins $node/chain_in_*] -format end -digits 1
}

puts ""
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "view timing: end"
