# placement density of a routed level: cell area over free row area in each
# bin, with the outline, macros, blockages and pins for its picture

read_db $::env(SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]

# bins of whole rows, about 60 over the die's height
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set rows_per_bin [expr {max(1, round(double([$die dy]) / $row_height / 60))}]
set bin [expr {$rows_per_bin * $row_height}]
set columns [expr {int(ceil(double([$die dx]) / $bin))}]
set bin_rows [expr {int(ceil(double([$die dy]) / $bin))}]

# Adds the area of a box to each bin that it overlaps.
proc spread {name x0 y0 x1 y1} {
  upvar #0 $name sums
  set first_column [expr {max(0, ($x0 - $::die_x) / $::bin)}]
  set last_column [expr {min($::columns - 1, ($x1 - 1 - $::die_x) / $::bin)}]
  set first_row [expr {max(0, ($y0 - $::die_y) / $::bin)}]
  set last_row [expr {min($::bin_rows - 1, ($y1 - 1 - $::die_y) / $::bin)}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set low [expr {$::die_y + $row * $::bin}]
    set height [expr {min($y1, $low + $::bin) - max($y0, $low)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set left [expr {$::die_x + $column * $::bin}]
      set width [expr {min($x1, $left + $::bin) - max($x0, $left)}]
      if {$width > 0 && $height > 0} {
        set key $column,$row
        if {[info exists sums($key)]} {
          set sums($key) [expr {$sums($key) + double($width) * $height}]
        } else {
          set sums($key) [expr {double($width) * $height}]
        }
      }
    }
  }
}

# Macros and placement blockages take their rows out.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free row area, each row less the blocked stretches that cross it
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set cuts {}
  foreach shape $blocked {
    lassign $shape kind bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0} {
      lappend cuts [list $bx0 $bx1]
    }
  }
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut0 cut1
    if {$cut0 > $start} {
      spread free $start $y0 [expr {min($cut0, [$box xMax])}] $y1
    }
    set start [expr {max($start, $cut1)}]
  }
  if {$start < [$box xMax]} {
    spread free $start $y0 [$box xMax] $y1
  }
}

# Standard cells count; fill, decap and taps do not.
array set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  spread cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
}

# coordinates in microns
proc microns {values} {
  lmap value $values { format %.3f [expr {double($value) / $::dbu}] }
}

# figures, for bins with at least a quarter of their area free
set channel [open $::env(MAP) w]
puts $channel "x0,y0,x1,y1,value (%)"
set highest 0.0
set free_area 0.0
foreach key [array names free] {
  set free_area [expr {$free_area + $free($key)}]
  if {$free($key) < 0.25 * $bin * $bin} continue
  lassign [split $key ,] column row
  set used [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
  set value [expr {100.0 * $used / $free($key)}]
  set highest [expr {max($highest, $value)}]
  set x0 [expr {$die_x + $column * $bin}]
  set y0 [expr {$die_y + $row * $bin}]
  set corners [microns [list $x0 $y0 [expr {min($x0 + $bin, [$die xMax])}] [expr {min($y0 + $bin, [$die yMax])}]]]
  puts $channel [format "%s,%.1f" [join $corners ,] $value]
}
close $channel

# outline, macros, blockages and signal pins
set channel [open $::env(OUTLINE) w]
puts $channel "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
foreach shape $blocked {
  puts $channel [string trim "[lindex $shape 0] [microns [lrange $shape 1 4]] [lindex $shape 5]"]
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set box [$term getBBox]
  puts $channel "pin [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}
close $channel

puts [format "density: bins of %.3f um, %d rows; cells on %.1f%% of the free rows, %.1f%% in the fullest bin" \
  [expr {double($bin) / $dbu}] $rows_per_bin [expr {100 * $cell_area / $free_area}] $highest]
