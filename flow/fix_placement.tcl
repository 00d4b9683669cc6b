# functional ECO, placement: the new cells alone, every released cell held

source flow/load.tcl
read_stage netlist
set block [ord::get_db_block]

proc is_new {inst} {
  return [expr {[odb::dbBoolProperty_find $inst fix_new] ne "NULL"}]
}

proc mark_touched {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [odb::dbBoolProperty_find $net fix_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net fix_touched 1
  }
}

set new_cells {}
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    lappend new_cells $inst
  }
}

# start places
# Each new cell starts at the centre of the placed pins that it connects to.
# New cells mostly connect to each other, so the centres are taken again
# until they settle.
set placed [dict create]
foreach inst [$block getInsts] {
  if {![is_new $inst] && [$inst isPlaced]} {
    dict set placed $inst 1
  }
}
proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $::placed $other_inst]} continue
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach port [$net getBTerms] {
      lassign [$port getFirstPinLocation] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_cells {
    set centre [pin_centre $inst]
    if {$centre eq ""} continue
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "fix placement: [$inst getName] connects to no placed pin"
  }
}

# clock of the new registers
# Each new register goes with the nearest released register of its own
# clock. Hung straight on that register's leaf net, the new registers of one
# ECO loaded a few leaves with long wires, up to 152 ps of clock slew at SS,
# so groups of them get leaf buffers of their own beside the released leaf
# buffer, on the same parent net, at most leaf_share registers each.
set leaf_share 16
set clock_groups [dict create]
set nearest [dict create]
foreach inst $new_cells {
  set siblings [odb::dbStringProperty_find $inst fix_clock]
  if {$siblings eq "NULL"} continue
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  set flop {}
  set flop_distance {}
  foreach name [$siblings getValue] {
    set other [$block findInst $name]
    if {$other eq "NULL"} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
    if {[$other findITerm SI] ne "NULL" && ($flop eq "" || $distance < $flop_distance)} {
      set flop $other
      set flop_distance $distance
    }
  }
  if {$best eq ""} {
    error "fix placement: no register of the clock of [$inst getName] is in the database"
  }
  dict lappend clock_groups [[[$best findITerm CLK] getNet] getName] $inst
  if {$flop eq ""} {
    error "fix placement: no scan flop of the clock of [$inst getName] is in the database"
  }
  dict set nearest $inst $flop
  odb::dbProperty_destroy $siblings
}

proc leaf_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return {}
}

# Registers split along the wider side until each part fits a leaf.
proc split_registers {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_axis $axis] $members]
  set half [expr {[llength $sorted] / 2}]
  concat [split_registers [lrange $sorted 0 $half-1] $limit] [split_registers [lrange $sorted $half end] $limit]
}
proc compare_axis {axis first second} {
  expr {[lindex [$first getLocation] $axis] - [lindex [$second getLocation] $axis]}
}

set leaf_count 0
foreach {leaf_name members} $clock_groups {
  set leaf [$block findNet $leaf_name]
  set driver [leaf_driver $leaf]
  set driver_master {}
  if {$driver ne ""} {
    set driver_master [[[$driver getInst] getMaster] getName]
  }
  if {[llength $members] < 4 || ![regexp {^BUF} $driver_master]} {
    foreach inst $members {
      [$inst findITerm CLK] connect $leaf
    }
    mark_touched $leaf
    puts "fix placement: [llength $members] new registers on $leaf_name"
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  foreach part [split_registers $members $leaf_share] {
    set buffer_name fix_clock_leaf_$leaf_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] $buffer_name]
    odb::dbBoolProperty_create $buffer fix_new 1
    set net [odb::dbNet_create $block fix_clock_net_$leaf_count]
    $net setSigType CLOCK
    incr leaf_count
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $part {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      [$inst findITerm CLK] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    mark_touched $net
    puts "fix placement: $buffer_name ($driver_master) beside the driver of $leaf_name for [llength $part] new registers"
  }
  mark_touched $parent
}

# scan enable of the new registers
# Each takes the scan enable of its nearest released scan flop, not of a
# clock gate, whose enable pin carries test mode and held four new flops in
# shift in function mode. The scan enable is constant in both modes, so
# repair leaves its nets alone, and 43 new flops on one of them drew 470 ps
# of slew at SS. The new flops of a net therefore get buffers of their own
# on it, at most enable_share each.
set enable_share 16
set enable_buffer BUFx4_ASAP7_75t_R
set enable_groups [dict create]
dict for {inst flop} $nearest {
  if {[$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    error "fix placement: [$inst getName] has no scan twin"
  }
  dict lappend enable_groups [[[$flop findITerm SE] getNet] getName] $inst
}
set enable_count 0
foreach {enable_name members} $enable_groups {
  set enable [$block findNet $enable_name]
  mark_touched $enable
  if {[llength $members] < 4} {
    foreach inst $members {
      [$inst findITerm SE] connect $enable
    }
    puts "fix placement: [llength $members] new flops on scan enable $enable_name"
    continue
  }
  foreach part [split_registers $members $enable_share] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $enable_buffer] fix_scan_enable_$enable_count]
    odb::dbBoolProperty_create $buffer fix_new 1
    set net [odb::dbNet_create $block fix_scan_enable_net_$enable_count]
    $net setSigType SIGNAL
    incr enable_count
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach inst $part {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      [$inst findITerm SE] connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    mark_touched $net
    puts "fix placement: [$buffer getName] on scan enable $enable_name for [llength $part] new flops"
  }
}

# Only new cells move.
set held {}
foreach inst [$block getInsts] {
  if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# scan chains of the new registers
# Each new flop joins the top chain of its clock whose end lies nearest. The
# new flops go between the chain's end and its output buffer, in the order
# of a walk from the end to the nearest flop not yet taken.
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set chain_ends [dict create]
foreach chain [dict get $scan_chains clk] {
  set output [$block findBTerm "scan_out\[$chain\]"]
  set buffer [lindex [lmap term [[$output getNet] getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
  set tail [[$buffer findITerm A] getNet]
  set last [lindex [lmap term [$tail getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
  if {$last eq ""} {
    error "fix placement: scan_out\[$chain\] has no driver behind its buffer"
  }
  dict set chain_ends $chain [list $last $buffer]
}
set joining [dict create]
dict for {inst best} $nearest {
  set chosen {}
  dict for {chain end} $chain_ends {
    set gap [distance $inst [lindex $end 0]]
    if {$chosen eq "" || $gap < $chosen_gap} {
      set chosen $chain
      set chosen_gap $gap
    }
  }
  dict lappend joining $chosen $inst
}
dict for {chain members} $joining {
  lassign [dict get $chain_ends $chain] previous buffer
  set net [[$buffer findITerm A] getNet]
  while {[llength $members]} {
    set next [lindex $members 0]
    foreach inst $members {
      if {[distance $inst $previous] < [distance $next $previous]} {
        set next $inst
      }
    }
    set members [lsearch -all -inline -not -exact $members $next]
    [$next findITerm SI] connect $net
    mark_touched $net
    set qn [$next findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$next getName]_scan]
      $net setSigType SIGNAL
      $qn connect $net
    }
    set previous $next
  }
  set old [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  mark_touched $old
  mark_touched $net
  puts "fix placement: [llength [dict get $joining $chain]] new flops end chain $chain"
}

foreach inst $new_cells {
  foreach term [$inst getITerms] {
    mark_touched [$term getNet]
  }
}
puts "fix placement: [llength $new_cells] new cells placed, [llength $held] held"

save_stage placement
