# BOTH CORNERS
# The slow and fast roles share one session, each in a mode of its own, so that each reads the grade's
# derates for its role. The slow scene comes first: the clock tree and commands that name no scene use it.
set scene_roles {slow fast}

# Liberty of both roles; the SRAMs' single view serves both.
proc scene_read_libs {} {
  set ::scene_libs [dict create]
  foreach role $::scene_roles {
    foreach lib [platform_libs $role] {
      read_liberty $lib
      dict lappend ::scene_libs $role $lib
    }
    dict for {master views} $::block_hardened {
      read_liberty [dict get $views $role]
      dict lappend ::scene_libs $role [dict get $views $role]
    }
  }
  foreach master $::block_srams {
    read_liberty [platform_macro_lib $master]
    foreach role $::scene_roles {
      dict lappend ::scene_libs $role [platform_macro_lib $master]
    }
  }
}

# The functional mode as the flow reads it, scan enable free, once for each role. Reading it again after
# the clock tree moves the port budgets to the mean register arrival.
proc scene_read_constraints {} {
  if {![info exists ::test_controls]} {
    set ::test_controls free_scan_enable
  }
  foreach role $::scene_roles {
    set ::SIGNOFF_ROLE $role
    set ::SIGNOFF_MODE func
    read_sdc -mode $role [file join constraints $::flow_block.sdc]
  }
  if {![info exists ::scenes_defined]} {
    foreach role $::scene_roles {
      define_scene $role -mode $role -liberty [dict get $::scene_libs $role]
    }
    set ::scenes_defined 1
  }
  set_mode [lindex $::scene_roles 0]
  source [file join $::platform_dir setRC.tcl]
  set_dont_use $::platform_dont_use
}

# Port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is read.
# Read before a stage's wires stand, it took a register 28 ps off the mean, and every port path moved by
# as much. Each stage reads the constraints again once its parasitics stand, and then the parasitics
# again, since a load set after them is timed wrongly until they are read anew.
proc scene_budgets_with_wires {parasitics} {
  scene_read_constraints
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics
}

proc scene_load {stage} {
  scene_read_libs
  read_db [file join $::flow_build $stage.odb]
  if {[info commands pnr_repair_settings] ne ""} {
    pnr_repair_settings
  }
  scene_read_constraints
}

# Setup and hold at each role, the design rule checks and the clock pins' slew
proc scene_report {title} {
  puts "\n== $title"
  foreach role $::scene_roles {
    puts [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $title $role \
      [worst_slack -max -scene $role] [total_negative_slack -max -scene $role] \
      [worst_slack -min -scene $role] [total_negative_slack -min -scene $role]]
  }
  foreach role $::scene_roles {
    report_checks -path_delay max -scenes $role -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay min -scenes $role -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
  scene_clock_slew $title
}

# The worst slew over every pin of the clock nets, at the slow role
proc scene_clock_slew {title} {
  set worst 0.0
  set where ""
  set pins 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} {
        continue
      }
      incr pins
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew > $worst} {
          set worst $slew
          set where [$iterm getName]
        }
      }
    }
  }
  puts [format "%s: clock slew worst %.1f ps over %d pins, at %s" $title $worst $pins $where]
}

# CONSENSUS TERMS
# Synthesis maps some muxes as (s' + a)(s + b)(a + b). Timing sees an arc through the third term even
# where case analysis holds the select, which kept core_rst_n on the node's output ports in mission mode
# through the test-mode bypass of the reset synchronizers. The term is redundant, so each such cell
# becomes the two-term gate of the same flavour, in place.
proc drop_consensus_terms {} {
  set block [ord::get_db_block]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {^OA222} $master OA22 reduced]} {
      continue
    }
    foreach pin {A1 A2 B1 B2 C1 C2 Y} {
      set net($pin) [[$inst findITerm $pin] getNet]
    }
    if {"NULL" in [array get net]} {
      continue
    }
    if {[lsort [list $net(C1) $net(C2)]] ne [lsort [list $net(A2) $net(B2)]]} {
      continue
    }
    if {![inverts $net(A1) $net(B1)] && ![inverts $net(B1) $net(A1)]} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $reduced] $name]
    foreach pin {A1 A2 B1 B2 Y} {
      [$gate findITerm $pin] connect $net($pin)
    }
    $gate setOrient $orient
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
    incr replaced
  }
  global_connect
  puts "consensus terms: $replaced cells reduced"
}

# Whether net is driven by an inverter of source
proc inverts {net source} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  expr {[[[$driver getInst] findITerm A] getNet] eq $source}
}

# PORT BUFFERS
# Every port that switches meets a buffer and no logic. Repair after the tree takes buffers out, so the
# buffers next to the ports are kept as they are.
proc buffer_block_ports {} {
  buffer_ports -inputs -outputs
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend kept [$inst getName]
      }
    }
  }
  set kept [lsort -unique $kept]
  set_dont_touch [get_cells $kept]
  puts "port buffers: [llength $kept] kept"
}

# PORT BUFFERS UNDER CASE ANALYSIS
# Repair leaves alone the nets of inputs that case analysis holds, such as test_mode, but sign-off still
# limits their slew: test_mode, behind a BUFx3 from placement, reached 65 ps at SS against 60. The
# buffers on each such input become the given strong buffer, and logic on the port itself gets one.
proc buffer_held_inputs {ports buffer} {
  foreach port [get_ports $ports] {
    set net [get_nets -of_objects $port]
    set logic {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^BUF} [get_property [get_lib_cells -of_objects $cell] name]]} {
        unset_dont_touch $cell
        replace_cell $cell $buffer
        set_dont_touch $cell
      } else {
        lappend logic $pin
      }
    }
    if {[llength $logic]} {
      set name [get_full_name $port]_held
      insert_buffer -buffer_cell $buffer -load_pins $logic -buffer_name $name -net_name $name
    }
    puts "held input: [get_full_name $port] driven by $buffer"
  }
}

# PORT CAPTURE REGISTERS
# An input's budget counts from the late clock of the reference register, while its capture register is
# timed on its own early clock, so at SS each input path gives up the derates' spread over the tree
# (about 50 ps). Registers in the fanout of the given inputs that come within margin of missing
# setup get one clock buffer more in front of their clock pins, one for each leaf net.
proc delay_port_captures {inputs buffer margin} {
  set late {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $margin} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    dict set late [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] 1
  }
  set block [ord::get_db_block]
  set count 0
  dict for {net pins} $late {
    set name port_capture_[incr count]
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [dict keys $pins]] -buffer_name $name -net_name $name
    foreach found [$block getNets] {
      if {[string match ${name}* [$found getName]]} {
        $found setSigType CLOCK
      }
    }
    puts "port capture: [dict size $pins] registers on $net delayed"
  }
}

# CLOCK TRUNKS
# A clock net above the last buffer level drives no register or macro clock pin, only the cells of the
# tree and the clock gates. These nets are held to the grade's trunk layers.
proc clock_trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$loads && !$sinks} {
      lappend trunks $net
    }
  }
  return $trunks
}

# The router keeps clock nets that reach no register or macro pin to set_routing_layers -clock. Nets
# into clock gates are held to the same layers by the tool's own per-net setting, where it has one.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

proc clock_hold_trunks {layers} {
  set trunks [lmap net [clock_trunk_nets] { $net getName }]
  if {[info commands pnr_hold_layers] ne ""} {
    pnr_hold_layers $trunks [join $layers -]
  }
  puts "clock trunks: [llength $trunks] nets, held to [join $layers -]"
}
