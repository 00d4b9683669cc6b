# routing congestion of a level from its global route: for each gcell and
# direction, the nets whose guides cover it against its adjusted tracks

source flow/asap7.tcl
set level $::env(LEVEL)
source flow/$level.tcl
read_db $::env(SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# gcell grid of the global route
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
  error "guide congestion: the database holds no gcell grid"
}
set xs [concat [$grid getGridX] [list [$die xMax]]]
set ys [concat [$grid getGridY] [list [$die yMax]]]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
proc column_of {x} {
  expr {min($::columns - 1, max(0, ($x - [lindex $::xs 0]) / $::step_x))}
}
proc row_of {y} {
  expr {min($::rows - 1, max(0, ($y - [lindex $::ys 0]) / $::step_y))}
}

# signal layers with their direction and share of tracks left after the
# level's adjustments
regexp {^(\w+)-(\w+)$} $signal_layers -> lowest highest
set layers {}
for {set level_number [[$tech findLayer $lowest] getRoutingLevel]} \
    {$level_number <= [[$tech findLayer $highest] getRoutingLevel]} {incr level_number} {
  set layer [$tech findRoutingLayer $level_number]
  set name [$layer getName]
  set share 1.0
  foreach {adjusted cut} $route_adjustments {
    if {$adjusted eq $name} {
      set share [expr {1.0 - $cut}]
    }
  }
  dict set layers $name [list [$layer getDirection] $share]
}

# tracks of each layer in each gcell row (horizontal) or column (vertical)
foreach {name figures} $layers {
  lassign $figures direction share
  set tracks [$block findTrackGrid [$tech findLayer $name]]
  if {$direction eq "HORIZONTAL"} {
    set positions [$tracks getGridY]
    set bounds $ys
  } else {
    set positions [$tracks getGridX]
    set bounds $xs
  }
  set counts [lrepeat [expr {[llength $bounds] - 1}] 0]
  foreach position $positions {
    set index [expr {$direction eq "HORIZONTAL" ? [row_of $position] : [column_of $position]}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  set capacity($name) [lmap count $counts { expr {$count * $share} }]
}

# Obstructions of the block and of its macros close their layer in every
# gcell whose centre they cover.
proc close_gcells {name x0 y0 x1 y1} {
  if {![info exists ::capacity($name)]} return
  for {set column [column_of $x0]} {$column <= [column_of [expr {$x1 - 1}]]} {incr column} {
    set centre_x [expr {([lindex $::xs $column] + [lindex $::xs $column+1]) / 2}]
    if {$centre_x < $x0 || $centre_x > $x1} continue
    for {set row [row_of $y0]} {$row <= [row_of [expr {$y1 - 1}]]} {incr row} {
      set centre_y [expr {([lindex $::ys $row] + [lindex $::ys $row+1]) / 2}]
      if {$centre_y >= $y0 && $centre_y <= $y1} {
        set ::closed($name,$column,$row) 1
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL"} continue
  close_gcells [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set outline {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set place [$inst getBBox]
  lappend outline [list macro [$place xMin] [$place yMin] [$place xMax] [$place yMax] [$inst getName]]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq "NULL"} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch [$inst getOrient] {
      R0 {}
      R180 { lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1 }
      MX { lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1 }
      MY { lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1 }
      default { error "guide congestion: [$inst getName] is turned [$inst getOrient]" }
    }
    close_gcells [[$box getTechLayer] getName] [expr {$x0 + [$place xMin]}] [expr {$y0 + [$place yMin]}] \
      [expr {$x1 + [$place xMin]}] [expr {$y1 + [$place yMin]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend outline [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# demand: each net counts once in each gcell and layer that its guides run
# through. A guide of one gcell along its layer's direction is a via or a
# pin's access and takes no track across a gcell edge.
set channel [open $::env(GUIDES)]
set boxes 0
while {[gets $channel line] >= 0} {
  if {$line eq "("} {
    array unset covered
    continue
  }
  if {$line eq ")"} {
    foreach key [array names covered] {
      incr demand($key)
    }
    continue
  }
  if {[llength $line] != 5} continue
  lassign $line x0 y0 x1 y1 name
  incr boxes
  if {![info exists capacity($name)]} continue
  set first_column [column_of $x0]
  set last_column [column_of [expr {$x1 - 1}]]
  set first_row [row_of $y0]
  set last_row [row_of [expr {$y1 - 1}]]
  if {[lindex [dict get $layers $name] 0] eq "HORIZONTAL" ? $last_column == $first_column : $last_row == $first_row} continue
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set covered($name,$column,$row) 1
    }
  }
}
close $channel
if {!$boxes} {
  error "guide congestion: $::env(GUIDES) holds no guides"
}

# figures: the fuller direction of each gcell that has tracks
proc microns {values} {
  lmap value $values { format %.3f [expr {double($value) / $::dbu}] }
}
set channel [open $::env(MAP) w]
puts $channel "x0,y0,x1,y1,value (%)"
set full 0
set highest 0.0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set use [dict create HORIZONTAL 0.0 VERTICAL 0.0]
    set room [dict create HORIZONTAL 0.0 VERTICAL 0.0]
    foreach {name figures} $layers {
      set direction [lindex $figures 0]
      if {[info exists closed($name,$column,$row)]} continue
      set tracks [lindex $capacity($name) [expr {$direction eq "HORIZONTAL" ? $row : $column}]]
      dict set room $direction [expr {[dict get $room $direction] + $tracks}]
      if {[info exists demand($name,$column,$row)]} {
        dict set use $direction [expr {[dict get $use $direction] + $demand($name,$column,$row)}]
      }
    }
    set value -1.0
    foreach direction {HORIZONTAL VERTICAL} {
      if {[dict get $room $direction] > 0} {
        set value [expr {max($value, 100.0 * [dict get $use $direction] / [dict get $room $direction])}]
      }
    }
    if {$value < 0} continue
    if {$value >= 100} {
      incr full
    }
    set highest [expr {max($highest, $value)}]
    set corners [microns [list [lindex $xs $column] [lindex $ys $row] [lindex $xs $column+1] [lindex $ys $row+1]]]
    puts $channel [format "%s,%.1f" [join $corners ,] $value]
  }
}
close $channel

# outline, macros, keep-out and the gcells that the global route's own
# report gives as over their adjusted capacity. The router writes no report
# after a route that ends with no gcell over capacity: ROUTE_OVERFLOW=none
# says that its log was read and showed that, and the outline then says so
# for the picture. A report missing for any other reason stops the map.
set channel [open $::env(OUTLINE) w]
puts $channel "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
foreach shape $outline {
  puts $channel [string trim "[lindex $shape 0] [microns [lrange $shape 1 4]] [lindex $shape 5]"]
}
set overflow [expr {[info exists ::env(ROUTE_OVERFLOW)] ? $::env(ROUTE_OVERFLOW) : ""}]
set markers 0
if {[file exists $::env(REPORT)]} {
  if {$overflow eq "none"} {
    error "guide congestion: ROUTE_OVERFLOW=none, but the router wrote the congestion report $::env(REPORT)"
  }
  set report [open $::env(REPORT)]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      puts $channel "marker $x0 $y0 $x1 $y1"
      incr markers
    }
  }
  close $report
  set source "in the report"
} elseif {$overflow eq "none"} {
  puts $channel "overflow none"
  set source "as the route ended, by its log; the router wrote no report"
} else {
  close $channel
  file delete $::env(OUTLINE)
  error "guide congestion: the router's congestion report $::env(REPORT) is missing, and nothing says that the route ended with no gcell over capacity (ROUTE_OVERFLOW=none)"
}
close $channel

puts [format "guide congestion: %d gcells, %d at or over their adjusted tracks by the guides, %.0f%% at most; %d over capacity %s" \
  [expr {$columns * $rows}] $full $highest $markers $source]
