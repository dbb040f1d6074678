source [file join [file dirname [info script]] platform.tcl]
set flat_mode $::env(FLAT_MODE)
set flat_role $::env(FLAT_ROLE)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# VIEWS
# Both levels as netlists, so the nodes are timed through their own cells and not through a view.
foreach lib [platform_libs $flat_role] {
  read_liberty $lib
}
foreach master {fakeram_256x64 fakeregfile_128x64} {
  read_liberty [platform_macro_lib $master]
}
read_verilog $::env(FLAT_NODE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mud_top

# CONSTRAINTS
set ::SIGNOFF_ROLE $flat_role
set ::SIGNOFF_MODE $flat_mode
set ::clock_tree_built 1
read_sdc constraints/mud_top.sdc
set_propagated_clock [all_clocks]

# The nodes' scan flops lie below the top's */SI pattern. In mission mode their SI pins are false paths
# as in the node's own constraints, by the same proof: equivalence of the stitched netlist with scan_en
# held at 0.
if {$flat_mode eq "func"} {
  foreach node {u_node0 u_node1 u_node2 u_node3} {
    set node_shift_pins [get_pins -quiet $node/*/SI]
    if {![llength $node_shift_pins]} {
      error "flat_timing.tcl: no scan flop found in $node"
    }
    set_false_path -to $node_shift_pins
  }
}

# The top's constraints derate only the top's own SRAMs; the nodes' get the same typical-view derate here.
set_timing_derate -early -cell_delay [lindex $::grade_sram_derate 0] [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay [lindex $::grade_sram_derate 1] [get_lib_cells */fakeram_256x64]

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach node {u_node0 u_node1 u_node2 u_node3} {
  read_spef -path $node $::env(FLAT_NODE_SPEF)
}

# REPORTS
puts "flat timing: mode $flat_mode corner $flat_role"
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
puts "flat timing: end"
