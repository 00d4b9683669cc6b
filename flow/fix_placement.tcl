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

# New registers hang on the clock net of the nearest register of their own
# clock.
foreach inst $new_cells {
  set siblings [odb::dbStringProperty_find $inst fix_clock]
  if {$siblings eq "NULL"} continue
  lassign [$inst getLocation] x y
  set best {}
  set best_distance {}
  foreach name [$siblings getValue] {
    set other [$block findInst $name]
    if {$other eq "NULL"} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "fix placement: no register of the clock of [$inst getName] is in the database"
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  mark_touched $clock_net
  odb::dbProperty_destroy $siblings
}

foreach inst $new_cells {
  foreach term [$inst getITerms] {
    mark_touched [$term getNet]
  }
}
puts "fix placement: [llength $new_cells] new cells placed, [llength $held] held"

save_stage placement
