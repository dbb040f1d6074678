# SCAN SWAP
# ASAP7's scan flop has pins the plain flop lacks, so each flop is rebuilt as its scan twin under the
# same name and place. Flops with an asynchronous reset have no twin and stay out of the chains, as do
# synchronizer stages, which must feed nothing but the next stage.
proc scan_swap {exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    $twin setLocation {*}$location
    $twin setOrient $orient
    $twin setPlacementStatus $status
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable
    incr swapped
  }
  puts "scan_swap: $swapped flops"
}

# SCAN STITCH
# Flops are split into as many bands from south to north as there are chains, of equal count, and each
# band is chained west to east from scan_in[i] to scan_out[i]. The chains invert at every flop, because
# the scan flop has only QN. Flops are taken from each clock in turn, so that no chain mixes clocks.
proc scan_stitch {chains_of_clock} {
  set block [ord::get_db_block]
  set report {}
  dict for {clock chains} $chains_of_clock {
    set members {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend members [list $inst {*}[$inst getLocation]]
      }
    }
    set members [lsort -real -index 2 $members]
    set count [llength $members]
    set first_chain [lindex $chains 0]
    set chain_count [llength $chains]
    for {set band 0} {$band < $chain_count} {incr band} {
      set start [expr {$band * $count / $chain_count}]
      set stop [expr {($band + 1) * $count / $chain_count - 1}]
      set order [lsort -real -index 1 [lrange $members $start $stop]]
      set chain [lindex $chains $band]
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach member $order {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      scan_drive_port "scan_out\[$chain\]" $previous
      lappend report "$chain:$clock:[llength $order]"
    }
  }
  puts "scan_stitch: $report"
}

# The scan output port leaves its constant driver for the last flop's output net. The tie cell and any
# buffers that fed only this port go with it.
proc scan_drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      break
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
}
