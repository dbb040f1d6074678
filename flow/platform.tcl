# ASAP7 KIT
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set platform_lib_dir [file join $platform_dir lib NLDM]
set platform_lef_dir [file join $platform_dir lef]

# Threshold flavours, LVT first: the first one gives the flops, ties and clock buffers.
set platform_vts {LVT RVT SLVT}
set platform_site asap7sc7p5t
set platform_tap TAPCELL_ASAP7_75t_L
set platform_tie_high {TIEHIx1_ASAP7_75t_L H}
set platform_tie_low {TIELOx1_ASAP7_75t_L L}
set platform_tech_lef [file join $platform_lef_dir asap7_tech_1x_201209.lef]
set platform_cell_lefs [lmap tag {L R SL} { file join $platform_lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef }]

# Cells kept out of synthesis and repair. The small xp sizes crowd the pins, and DFFHQx4 has no scan twin.
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# Liberty of one corner role, in the order LVT, RVT, SLVT
proc platform_libs {role} {
  set corner [dict get {slow SS typical TT fast FF} $role]
  set libs {}
  foreach vt $::platform_vts {
    lappend libs [file join $::platform_lib_dir asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
    lappend libs [file join $::platform_lib_dir asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    lappend libs [file join $::platform_lib_dir asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
    lappend libs [file join $::platform_lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    lappend libs [file join $::platform_lib_dir asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
  }
  return $libs
}

# The SRAMs have one typical view, which serves every corner under the grade's wider derate.
proc platform_macro_lib {master} {
  file join $::platform_lib_dir $master.lib
}

proc platform_macro_lef {master} {
  file join $::platform_lef_dir $master.lef
}
