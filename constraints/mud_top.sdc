# MODE
if {![info exists SIGNOFF_MODE]} {
  set SIGNOFF_MODE func
}
if {$SIGNOFF_MODE ni {func shift}} {
  error "mud_top.sdc: unknown mode '$SIGNOFF_MODE'"
}
if {$SIGNOFF_MODE eq "shift"} {
  set core_period 10000.0
  set link_period 10000.0
} else {
  set core_period 723.38
  set link_period 1280.0
}

# CLOCKS
# The SerDes gives its receive and transmit clocks apart, and neither is related to core_clk.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name link_rx_clk -period $link_period [get_ports link_rx_clk]
create_clock -name link_tx_clk -period $link_period [get_ports link_tx_clk]
if {$SIGNOFF_MODE eq "shift"} {
  set_clock_uncertainty -setup 300 [all_clocks]
} else {
  set_clock_uncertainty -setup 21.7 [get_clocks core_clk]
  set_clock_uncertainty -setup 38.4 [get_clocks {link_rx_clk link_tx_clk}]
}
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# Sign-off holds both controls by mode. The flow sets test_controls to free_scan_enable, so that repair
# sees the shift paths beside the functional ones, and synthesis sets it to free, so that no scan or
# bypass logic is optimised against a constant.
if {![info exists test_controls]} {
  set test_controls held
}
set resets_held [expr {$SIGNOFF_MODE eq "shift" && $test_controls ne "free"}]
if {$resets_held} {
  # Scan shift: the tester holds the scan enable and the reset bypass high, and the resets inactive
  set_case_analysis 1 [get_ports {scan_en test_mode core_rst_n link_rx_rst_n link_tx_rst_n}]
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
set grade_sram_masters {fakeregfile_128x64}
source [file join [file dirname [info script]] grade.tcl]

# DRIVERS AND LOADS
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# FFT streams, one for each node
set fft_inputs [get_ports {fft*_tdata* fft*_tvalid fft*_tlast fft*_tuser*}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $fft_inputs
set_input_delay {*}$core_outside -min 0 $fft_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] [get_ports fft*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports fft*_tready]

# Coefficient stream
set coef_inputs [get_ports {coef_tdata* coef_tvalid coef_tlast coef_tuser*}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $coef_inputs
set_input_delay {*}$core_outside -min 0 $coef_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports coef_tready]
set_output_delay {*}$core_outside -min 0 [get_ports coef_tready]

# LLR stream
set llr_outputs [get_ports {llr_tdata* llr_tvalid llr_tlast llr_tuser*}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $llr_outputs
set_output_delay {*}$core_outside -min 0 $llr_outputs
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports llr_tready]
set_input_delay {*}$core_outside -min 0 [get_ports llr_tready]

# SerDes
# The SerDes launches and captures on its own clock at the pin, so these count from the clock port.
set serdes_inputs [get_ports serdes_rx_*]
set_input_delay -clock link_rx_clk -max [expr {0.40 * $link_period}] $serdes_inputs
set_input_delay -clock link_rx_clk -min 0 $serdes_inputs
set serdes_outputs [get_ports serdes_tx_*]
set_output_delay -clock link_tx_clk -max [expr {0.40 * $link_period}] $serdes_outputs
set_output_delay -clock link_tx_clk -min 0 $serdes_outputs

# Test controls
# They are static in mission mode and change between shift cycles, so their trees get the whole cycle.
set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]

# Straps
# The chip's role straps do not change while the chip runs.
set straps [get_ports {chain_head chain_tail chip_index}]
set_input_delay {*}$core_outside 0 $straps
# Static straps: bounded like the resets, across the die, in place of a setup check
set_max_delay -ignore_clock_latency -from $straps 2893.52
# Static straps: no hold relation to the clock
set_false_path -hold -from $straps

# Status and scan ports of the core domain
# Scan chains 0 to 17 shift in core_clk, 18 in link_rx_clk and 19 in link_tx_clk.
set core_inputs {}
set core_outputs [get_ports status_*]
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan chains of the link domains
foreach {chain clock} {18 link_rx_clk 19 link_tx_clk} {
  set link_outside [at_mean_arrival $clock]
  set_input_delay {*}$link_outside -max [expr {0.50 * $link_period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$link_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$link_outside -max [expr {0.50 * $link_period}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$link_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS
# Each reset is released through a synchronizer in its own domain, whose last stage times the release.
if {!$resets_held} {
  foreach {reset clock} {core_rst_n core_clk link_rx_rst_n link_rx_clk link_tx_rst_n link_tx_clk} {
    set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $reset]
  }
  # Resets assert asynchronously through the synchronizers' clears and the port gates. Across the 1.1 mm
  # die that takes four core cycles, of the 33 that a reset lasts.
  set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n link_rx_rst_n link_tx_rst_n}] 2893.52
  # Asynchronous assertion has no hold relation to any clock
  set_false_path -hold -from [get_ports {core_rst_n link_rx_rst_n link_tx_rst_n}]
}

# CLOCK CROSSINGS
# The deskew buffer and the transmit FIFO cross on Gray pointers through two-flop synchronizers, and
# their words are read only once a pointer shows them written. One core cycle bounds the skew between
# the bits of a pointer and keeps the words ahead of it. It also keeps the deskew overflow toggle within
# a cycle of the write pointer, which the read side's loss boundary counts on.
set crossing_bound 723.38
foreach {launch capture} {link_rx_clk core_clk core_clk link_rx_clk core_clk link_tx_clk link_tx_clk core_clk} {
  # Asynchronous crossing: bounded instead of timed against unrelated edges
  set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $crossing_bound
  # Asynchronous crossing: no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# SCAN PATHS
# The scan flops exist once the flow has swapped them in; synthesis sees none. A node's scan inputs end
# on its own first scan flops.
set shift_pins [concat [get_pins -quiet */SI] [get_pins -quiet u_node*/scan_in*]]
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
