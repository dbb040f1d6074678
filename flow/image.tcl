source [file join [file dirname [info script]] platform.tcl]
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

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
save_image -resolution 0.25 [file join $::env(FLOW_BUILD) $stage.png]
