source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

set ::clock_tree_built 1
scene_load cts
set_propagated_clock [all_clocks]
source [file join $flow_dir $flow_block clock.tcl]
source [file join $flow_dir $flow_block route.tcl]
set_routing_layers -signal $route_layers -clock [join $clock_trunk_layers -]
clock_hold_trunks $clock_trunk_layers
set block [ord::get_db_block]

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $flow_build route_congestion.rpt] -verbose
estimate_parasitics -global_routing
scene_budgets_with_wires {estimate_parasitics -global_routing}
scene_report "global route"

# REPAIR AT GLOBAL ROUTE
# Repairs move and add cells, so the touched nets are routed again before the detailed route.
global_route -start_incremental
repair_design_all_modes
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $flow_build route_congestion_repaired.rpt]
estimate_parasitics -global_routing
scene_report "global route, repaired"
flow_save global_route

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so the check is expected to find nothing; a finding
# would stop the run here, since the kit has no diode cell to repair it with.
set antennas [check_antennas]
if {$antennas > 0} {
  error "route.tcl: $antennas antenna violations after global route"
}

# DETAILED ROUTE
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $flow_build route_drc.rpt] -verbose 1
set antennas [check_antennas]
puts "route: $antennas antenna violations after detailed route"
flow_save routed
