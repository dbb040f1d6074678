# MODE
if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE func
}
if {$SIGNOFF_MODE ni {func shift}} {
  error "mud_node.sdc: unknown mode '$SIGNOFF_MODE'"
}
set core_period [expr {$SIGNOFF_MODE eq "shift" ? 10000.0 : 723.38}]

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
if {$SIGNOFF_MODE eq "shift"} {
  set_clock_uncertainty -setup 300 [get_clocks core_clk]
} else {
  set_clock_uncertainty -setup 21.7 [get_clocks core_clk]
}
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# TEST CONTROLS
# Sign-off holds both controls by mode. The flow sets test_controls to free_scan_enable, so that repair
# sees the shift paths beside the functional ones, and synthesis sets it to free, so that no scan or
# bypass logic is optimised against a constant.
if {![info exists test_controls]} {
  set test_controls held
}
set reset_held [expr {$SIGNOFF_MODE eq "shift" && $test_controls ne "free"}]
if {$reset_held} {
  # Scan shift: the tester holds the scan enable and the reset bypass high, and the reset inactive
  set_case_analysis 1 [get_ports {scan_en test_mode core_rst_n}]
} elseif {$test_controls eq "held"} {
  # Mission mode: the tester holds both test controls low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$test_controls eq "free_scan_enable"} {
  # Mission mode for the flow: the reset bypass stays off, the scan enable is left to the shift paths
  set_case_analysis 0 [get_ports test_mode]
  # The scan enable settles between shift cycles, so the flow keeps only its hold paths
  set_false_path -setup -from [get_ports scan_en]
}

# GRADE
set grade_sram_masters {fakeram_256x64}
source [file join [file dirname [info script]] grade.tcl]

# DRIVERS AND LOADS
# Timing views are written without the driver, which would be counted into every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Chain link and scan chains
# Both ends of a hop are registers in neighbouring nodes. Each node keeps 40% of the period for its own
# side, which leaves 20% for the wire and buffers of the 12 um channel and the skew between the nodes.
set hop_share 0.60
set hop_inputs [get_ports {chain_in_data* chain_in_valid chain_in_kind* chain_in_last chain_out_ready scan_in*}]
set hop_outputs [get_ports {chain_out_data* chain_out_valid chain_out_kind* chain_out_last chain_in_ready scan_out*}]
set_input_delay {*}$outside -max [expr {$hop_share * $core_period}] $hop_inputs
set_input_delay {*}$outside -min 0 $hop_inputs
set_output_delay {*}$outside -max [expr {$hop_share * $core_period}] $hop_outputs
set_output_delay {*}$outside -min 0 $hop_outputs

# FFT and coefficient streams
# Each stream comes from a register slice of the top, south of the node.
set stream_share 0.50
set stream_inputs [get_ports {fft_tdata* fft_tvalid fft_tlast fft_tuser* coef_tdata* coef_tvalid coef_tlast}]
set stream_outputs [get_ports {fft_tready coef_tready}]
set_input_delay {*}$outside -max [expr {$stream_share * $core_period}] $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max [expr {$stream_share * $core_period}] $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Node identity
# node_id comes from the chip's straps and does not change while the chip runs.
set_input_delay {*}$outside 0 [get_ports node_id*]
# Static strap: bounded by one core cycle in place of a setup check
set_max_delay -ignore_clock_latency -from [get_ports node_id*] 723.38
# Static strap: no hold relation to the clock
set_false_path -hold -from [get_ports node_id*]

# Test controls
# They are static in mission mode and change between shift cycles, so their trees get the whole cycle.
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode}]

# CORE RESET
# Its release is timed from the synchronizer's last stage.
if {!$reset_held} {
  set_input_delay {*}$outside 0 [get_ports core_rst_n]
  # The reset asserts asynchronously through the synchronizer's clear and the port gates. Four core cycles,
  # as at the top, of the 33 that a reset lasts: the ports then fall within the reset's minimum length.
  set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 2893.52
  # Asynchronous assertion has no hold relation to the clock
  set_false_path -hold -from [get_ports core_rst_n]
}

# SCAN PATHS
# The scan flops exist once the flow has swapped them in; synthesis sees none.
set shift_pins [get_pins -quiet */SI]
if {$SIGNOFF_MODE eq "func"} {
  # In mission mode the scan outputs carry the last flop of each chain, which nothing outside reads
  set_false_path -to [get_ports scan_out*]
  if {[llength $shift_pins] && $test_controls eq "held"} {
    # In mission mode the scan enable holds every scan flop on its data input; the shift mode times these.
    # Proof: the equivalence check of a stitched netlist holds scan_en at 0 and proves every register's
    # next state equal to the RTL's, which has no scan path, so no SI pin reaches a register here.
    set_false_path -to $shift_pins
  } elseif {[llength $shift_pins]} {
    # The flow repairs the shift paths' hold here and leaves their setup to the shift mode's 10 ns
    set_false_path -setup -to $shift_pins
  }
}
