# lane clock balance: where each lane's registers are clocked against the
# top's registers, by the lane's own timing view

# Insertion delay of a lane view at a clock pin slew: the midpoint of its
# shortest and longest rising clock tree paths, interpolated on the slew.
proc view_insertion {lib slew} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set found {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;[^\x7d]*cell_rise\((\w+)\) \x7b\s*values\("([^"]+)"}]
    if {![regexp $pattern $text -> template values]} {
      error "lane clock: $lib has no ${kind}_clock_tree_path"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \x7b[^\x7d]*index_1\("([^"]+)"}]
    if {![regexp $pattern $text -> slews]} {
      error "lane clock: $lib has no template $template"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    set last [expr {[llength $slews] - 1}]
    set index 0
    while {$index < $last - 1 && $slew > [lindex $slews $index+1]} {
      incr index
    }
    lassign [lrange $slews $index $index+1] s0 s1
    lassign [lrange $values $index $index+1] v0 v1
    lappend found [expr {$v0 + ($v1 - $v0) * (min($slew, $s1) - $s0) / ($s1 - $s0)}]
  }
  expr {([lindex $found 0] + [lindex $found 1]) / 2}
}

# The view of a scene's corner
proc lane_view {scene} {
  regexp {_(SS|FF)$} $scene -> corner
  return $::lane_views/trfe_lane_$corner.lib
}

# Rising arrival at a pin, midway between early and late, and its slew
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "lane clock: no rising clk arrival at $pin"
  }
  set slew [get_property [get_pins $pin] slew_max_rise]
  list [expr {($early + $late) / 2}] $slew
}

# {lane {arrival insertion offset}} of one scene. The offset is how much
# later the lane's registers are clocked than the mean of the top's own.
proc lane_balance {scene} {
  set mean [mean_clock_arrival clk $scene]
  set balance [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    lassign [clock_arrival [$inst getName]/clk $scene] arrival slew
    set insertion [view_insertion [lane_view $scene] $slew]
    dict set balance [$inst getName] [list $arrival $insertion [expr {$arrival + $insertion - $mean}]]
  }
  return $balance
}

proc report_lane_balance {stage} {
  foreach scene $::scenes {
    if {![string match [lindex $::modes 0]_* $scene]} continue
    # spread of the top's own registers, from the sign-off helper's figures
    set times [dict values [dict get [::clock_arrival::sinks clk] $scene]]
    puts [format "%s: %s top registers at %.1f ps on the mean, %.1f to %.1f ps" $stage $scene \
      [mean_clock_arrival clk $scene] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    dict for {lane figures} [lane_balance $scene] {
      lassign $figures arrival insertion offset
      puts [format "%s: %s %s pin %.1f ps, insertion %.1f ps, registers %+.1f ps from the top's" \
        $stage $scene $lane $arrival $insertion $offset]
    }
  }
}

# Mean offset of the lanes' registers from the top's in a scene
proc lane_offset {scene} {
  set offsets [lmap {lane figures} [lane_balance $scene] { lindex $figures 2 }]
  expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}
}

# Delay stages between the clock port and the register tree, in order
proc delay_stages {} {
  set block [ord::get_db_block]
  set stages {}
  set net [[$block findBTerm clk] getNet]
  while 1 {
    set next ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [string match clock_delay_* [[$term getInst] getName]]} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} break
    lappend stages $next
    set net [[$next findITerm Y] getNet]
  }
  return $stages
}

# Loads of a delay stage onto its input net, or back onto its output
proc bypass_stage {delay} {
  set input [[$delay findITerm A] getNet]
  set loads {}
  foreach term [[[$delay findITerm Y] getNet] getITerms] {
    if {[$term getInst] eq $delay} continue
    $term disconnect
    $term connect $input
    lappend loads $term
  }
  return $loads
}
proc restore_stage {delay loads} {
  set output [[$delay findITerm Y] getNet]
  foreach term $loads {
    $term disconnect
    $term connect $output
  }
}
proc remove_stage {delay} {
  set output [[$delay findITerm Y] getNet]
  $delay setDoNotTouch false
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

# A stage at the end of the delay chain, of the cell that leaves the lanes
# nearest the top's registers; the new offset, or nothing if no cell gains.
proc add_delay_stage {scene estimate offset} {
  set block [ord::get_db_block]
  set stages [delay_stages]
  set tail [expr {[llength $stages] ? [[[lindex $stages end] findITerm Y] getNet] : [[$block findBTerm clk] getNet]}]
  set roots {}
  foreach term [$tail getITerms] {
    if {[$term isOutputSignal] || [string match *clock_lanes* [[$term getInst] getName]]} continue
    lappend roots [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  set name clock_delay_[llength $stages]
  set delay [insert_buffer -load_pins $roots -buffer_cell [lindex $::clock_delay_cells 0] \
    -buffer_name $name -net_name $name]
  set delay [$block findInst [get_full_name $delay]]
  set tried {}
  foreach cell $::clock_delay_cells {
    $delay swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics $estimate
    lappend tried [list [expr {abs([lane_offset $scene])}] $cell]
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] left cell
  if {$left >= abs($offset)} {
    bypass_stage $delay
    remove_stage $delay
    estimate_parasitics $estimate
    return
  }
  $delay swapMaster [[ord::get_db] findMaster $cell]
  set_dont_touch [get_cells [$delay getName]]
  estimate_parasitics $estimate
  lane_offset $scene
}

# The last stage of the delay chain out; the new offset, or nothing if that
# does not gain.
proc drop_delay_stage {scene estimate offset} {
  set stages [delay_stages]
  if {![llength $stages]} return
  set delay [lindex $stages end]
  set loads [bypass_stage $delay]
  estimate_parasitics $estimate
  set left [lane_offset $scene]
  if {abs($left) >= abs($offset)} {
    restore_stage $delay $loads
    estimate_parasitics $estimate
    return
  }
  remove_stage $delay
  estimate_parasitics $estimate
  return $left
}

# The lanes' registers sit a whole insertion delay behind their pins, later
# than the register tree's own latency, so the register tree waits for them
# behind a chain of delay stages. Stages go in or come out until the lanes
# are on average nearest the top's registers at the slow corner. The
# parasitics are estimated with the option given.
proc balance_lanes {stage estimate} {
  set scene [lindex $::scenes 0]
  set offset [lane_offset $scene]
  while {abs($offset) > $::lane_balance_tolerance} {
    if {$offset > 0} {
      set left [add_delay_stage $scene $estimate $offset]
    } else {
      set left [drop_delay_stage $scene $estimate $offset]
    }
    if {$left eq ""} break
    set offset $left
    puts [format "%s: %d delay stages, lanes %+.1f ps from the top's registers" $stage [llength [delay_stages]] $offset]
  }
}
