# INPUTS
# The corner role comes in SIGNOFF_ROLE, as sign-off gives it. grade_sram_masters names the kit's SRAM
# masters that stand as instances at the integrating level, or is empty. Hardened blocks need no entry:
# their views carry no derate, so the grade's cell derates reach them as cells.
if {![info exists grade_sram_masters]} {
  error "chip_grade.tcl: grade_sram_masters is not set (the kit's SRAM masters at this level, or an empty list)"
}

# The limits are in picoseconds, the time unit of the kit's Liberty. A session with another command unit
# would read 60 as 60 of that unit, so it is refused.
if {[info commands sta::unit_scale] ne "" && abs([sta::unit_scale time] / 1e-12 - 1) > 1e-3} {
  error "chip_grade.tcl: the session's time unit is not 1 ps (set_cmd_units -time ps)"
}

# GRADE
# A view-writing session leaves grade_view set, which would skip the derates here.
set grade_view 0
source [file join [file dirname [info script]] grade.tcl]
puts "grade: role $grade_role, late derates cells [lindex $grade_cell_derate 1] nets [lindex $grade_net_derate 1]\
 SRAMs [lindex $grade_sram_derate 1] on {$grade_sram_masters}, transition limits on data and clock paths"
