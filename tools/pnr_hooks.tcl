# laypnr's own commands, which the back-end stages call through these procs when the file is sourced.

# Per-net routing layers: set_routing_layers -clock reaches every net above the last buffer level except
# those into clock gates, which laypnr takes for register clock pins.
proc pnr_hold_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers [get_nets $net]
  }
}

# Abstract of a hardened block: laypnr's -edge_detail keeps the real shapes within 1.5 um of the edge, so
# that the level above reaches the pins from outside and from above without meeting a blanket obstruction.
# With no bloat the kept shapes are exact, which lets pnr_pin_stubs find the pins' own wires among them.
proc pnr_write_abstract {file} {
  write_abstract_lef -bloat_factor 0 -edge_detail 1.5 $file
  pnr_pin_stubs $file
}

# The abstract writes the block's own wire on a signal pin's track, from the pin inwards, as an obstruction,
# and the router above marks a spacing fault between the pin and it. Each obstruction that overlaps a signal
# pin and stays within the pin's width on its layer becomes part of that pin.
proc pnr_pin_stubs {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream

  # Pin and obstruction rectangles, by line
  set pins {}
  set obstructions {}
  set section ""
  set owner ""
  set layer ""
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set section pin; set owner [lindex $words 1] }
      OBS { set section obs }
      USE { if {$section eq "pin" && [lindex $words 1] in {POWER GROUND}} { set section "" } }
      LAYER { set layer [lindex $words 1] }
      RECT {
        set box [lrange $words 1 4]
        if {$section eq "pin"} {
          lappend pins [list $owner $layer {*}$box]
        } elseif {$section eq "obs"} {
          lappend obstructions [list $index $layer {*}$box]
        }
      }
      END { if {$section eq "pin" && [lindex $words 1] eq $owner} { set section "" } elseif {$section eq "obs"} { set section "" } }
    }
    incr index
  }

  # Obstructions on a pin's track
  set stubs {}
  foreach pin $pins {
    lassign $pin name layer px0 py0 px1 py1
    set wide [expr {$px1 - $px0 > $py1 - $py0}]
    foreach obstruction $obstructions {
      lassign $obstruction index obs_layer x0 y0 x1 y1
      if {$obs_layer ne $layer || [dict exists $stubs $index]} {
        continue
      }
      if {$x0 >= $px1 || $x1 <= $px0 || $y0 >= $py1 || $y1 <= $py0} {
        continue
      }
      if {($wide && $y0 >= $py0 && $y1 <= $py1) || (!$wide && $x0 >= $px0 && $x1 <= $px1)} {
        dict set stubs $index [list $name $layer $x0 $y0 $x1 $y1]
      }
    }
  }

  # Stubs into their pins' first port
  set added {}
  dict for {index stub} $stubs {
    lassign $stub name layer x0 y0 x1 y1
    dict append added $name "      LAYER $layer ;\n        RECT  $x0 $y0 $x1 $y1 ;\n"
  }
  set output {}
  set owner ""
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set owner [lindex $words 1]
    }
    if {[dict exists $stubs $index]} {
      incr index
      continue
    }
    if {[lindex $words 0] eq "END" && [llength $words] == 1 && [dict exists $added $owner]} {
      lappend output [string trimright [dict get $added $owner] "\n"]
      dict unset added $owner
    }
    lappend output $line
    incr index
  }
  set stream [open $file w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  puts "abstract: [dict size $stubs] pin tracks taken from the obstructions into their pins"
}

# Repair settings of laypnr, stored in the design. By default its repair gives up a near miss once a
# percent of the period costs more than 2.4 % of area (RSZ-9933); the node has about 40 % of its core
# free, so the price of period is raised as the tool's message advises, and repair runs more rounds.
proc pnr_repair_settings {} {
  set_opt_config -area_per_period 20 -effort high
}
