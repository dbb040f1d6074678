# ROUTING LAYERS
# Signals and clocks up to M7; M8 and M9 carry the power mesh alone.
set route_layers M2-M7
set route_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# REPAIR AT GLOBAL ROUTE
set route_setup_margin 3
set route_hold_margin 6

# ECO ON THE ROUTED TOP
set eco_rounds 2
set eco_setup_margin 0
set eco_hold_margin 3
set eco_port_inputs {fft* coef_t* serdes_rx_* llr_tready}  ;# inputs whose capture registers may get a later clock
set eco_held_inputs {test_mode}                              ;# held by case analysis in the flow
set eco_held_buffer BUFx12f_ASAP7_75t_SL                     ;# drives their nets
set eco_clock_slew 30                                        ;# ps at SS on a tree pin, 5 under the limit
set eco_clock_buffer BUFx12f_ASAP7_75t_SL
# Slow loads on both sides of a driver get a buffer for each side. A gated clock of the deskew's read
# queue, with its loads on both sides of the gate, kept 35.2 ps at SS after two rounds of one buffer at
# the loads' mean (run 18's first layout). A net that the split leaves driving buffers alone is a trunk,
# and is routed again on the trunk layers: on run 18's layout a link receive leaf net kept 2.02 um of M4
# and 1.95 um of M5 after the split.
set block_eco_split_sides 1
set block_eco_hold_trunks 1

# FILL
set finish_fill_cells [concat {*}[lmap tag {L R SL} { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
set finish_physical_cells [concat $platform_tap $finish_fill_cells]
