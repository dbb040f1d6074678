# ROUTING LAYERS
# The placed node's global route used a fifth of the tracks, with the busiest cells of M3 and M4 under
# the lanes at 23%. The adjustments keep M2, crowded by pin access, a little emptier than the rest.
set route_layers M2-M6
set route_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# REPAIR AT GLOBAL ROUTE
set route_setup_margin 8
set route_hold_margin 12

# ECO ON THE ROUTED NODE
set eco_rounds 2
set eco_setup_margin 5
set eco_hold_margin 10
set eco_port_inputs {chain_* scan_in* fft_* coef_*}  ;# inputs whose capture registers may get a later clock
set eco_held_inputs {test_mode}                           ;# held by case analysis in the flow
set eco_held_buffer BUFx12f_ASAP7_75t_SL                  ;# drives their nets
# A clock pin over eco_clock_slew at SS on the extracted wires gets a buffer halfway from its driver. The
# net into an SRAM trunk buffer reached 35.5 ps on the outline of growth 1.54 (run 18).
set eco_clock_slew 33                                     ;# ps at SS on a tree pin, 2 under the limit
set eco_clock_buffer BUFx12_ASAP7_75t_SL

# FILL
# Fillers of each threshold flavour, so that every gap takes the implant of its neighbours
set finish_fill_cells [concat {*}[lmap tag {L R SL} { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
set finish_physical_cells [concat $platform_tap $finish_fill_cells]
