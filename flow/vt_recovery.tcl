# Threshold recovery on the routed lane: SLVT cells with spare setup slack
# go back to LVT. An LVT cell has the SLVT cell's outline, pins and wires,
# so nothing moves and no wire changes.
#
# Only cells off the ports' paths change: none in the fan-out of an input
# (the clock's tree and every register included) or the fan-in of an
# output. The lane's paths from and to its ports, and with them its timing
# views, stay as they were. Cells go in order of their slack, most first,
# one at a time, and each keeps its swap only if every path through it still
# has the floor's setup slack at the timer's present extraction. The stage
# stops if any scene's worst setup or hold slack came out lower than before.

proc vt_recovery {floor} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set before [vt_recovery_scenes]
  set interface [dict create]
  foreach cell [concat [get_fanout -from [all_inputs] -only_cells -flat] \
                       [get_fanin -to [all_outputs] -only_cells -flat]] {
    dict set interface [get_full_name $cell] 1
  }
  set candidates {}
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {^(.*)_SL$} [$master getName] -> base]} continue
    set lvt [$db findMaster ${base}_L]
    set outputs {}
    set on_clock 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
      if {[$term isOutputSignal]} {
        lappend outputs [get_pins [$inst getName]/[[$term getMTerm] getName]]
      }
    }
    if {[dict exists $interface [$inst getName]] || $on_clock || $lvt eq "NULL" || ![llength $outputs]} {
      incr skipped
      continue
    }
    lappend candidates [list [vt_recovery_slack $outputs] [$inst getName] $inst $master $lvt $outputs]
  }
  set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
  set swapped 0
  set kept 0
  foreach candidate $candidates {
    lassign $candidate slack name inst sl lvt outputs
    if {[vt_recovery_slack $outputs] < $floor} {
      incr kept
      continue
    }
    $inst swapMaster $lvt
    if {[vt_recovery_slack $outputs] < $floor} {
      $inst swapMaster $sl
      incr kept
    } else {
      incr swapped
    }
  }
  puts [format "vt_recovery: %d SLVT cells, %d on the ports' paths or the clock, %d to LVT, %d kept by the floor of %.1f ps" \
    [expr {[llength $candidates] + $skipped}] $skipped $swapped $kept $floor]

  set after [vt_recovery_scenes]
  foreach scene $::scenes {
    foreach kind {setup hold} was [dict get $before $scene] now [dict get $after $scene] {
      puts [format "vt_recovery: %-9s %s %7.1f ps, before %7.1f ps" $scene $kind $now $was]
      if {$now < $was - 0.05} {
        error "vt_recovery: $scene $kind slack fell from $was to $now ps"
      }
    }
  }
  return $swapped
}

# worst setup slack of the paths through a cell's outputs
proc vt_recovery_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst setup and hold slack of each scene
proc vt_recovery_scenes {} {
  set slacks [dict create]
  foreach scene $::scenes {
    dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $slacks
}
