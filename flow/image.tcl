source [file join [file dirname [info script]] platform.tcl]
set flow_build $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "placed"}]
source [file join [file dirname [info script]] $::env(FLOW_BLOCK) setup.tcl]

read_lef $platform_tech_lef
foreach lef $platform_cell_lefs {
  read_lef $lef
}
foreach master $block_srams {
  read_lef [platform_macro_lef $master]
}
dict for {master views} $block_hardened {
  read_lef [dict get $views lef]
}
read_def [file join $::env(FLOW_BUILD) $stage.def]

# Cells and macros only: supply and signal wires would cover the placement. Cells are drawn only where
# a row is at least two pixels high.
set resolution [expr {[info exists ::env(FLOW_IMAGE_RESOLUTION)] ? $::env(FLOW_IMAGE_RESOLUTION) : 0.13}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} [expr {[info exists ::env(FLOW_IMAGE)] ? $::env(FLOW_IMAGE) : [file join $::env(FLOW_BUILD) $stage.png]}]
