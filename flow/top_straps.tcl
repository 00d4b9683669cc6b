# M5 straps of the top, fitted to the stretches between the lanes

# Each set is {centre pitch count}: the centre of its first ground strap, the
# pitch of its pairs and their number, with a pair at both ends of the
# stretch.
proc m5_strap_sets {block} {
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round($::site_width * $dbu)}]
  set halo [expr {round($::macro_halo * $dbu)}]
  set core [$block getCoreArea]

  # lane columns, north and south lane together
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
  set merged {}
  foreach column [lsort -integer -index 0 $columns] {
    lassign $column x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }

  # Stretches of rows between the lanes, and the band over each lane, all
  # a halo clear of the lanes and the die edges and snapped inwards to the
  # sites. At the edges the halo holds the via stacks' M4 pads clear of the
  # west and east pins.
  set stretches {}
  set west [expr {[$core xMin] + $halo}]
  set target $::m5_strap_pitch
  foreach column $merged {
    lassign $column x0 x1
    lappend stretches [list $west [expr {$x0 - $halo}] $target]
    lappend stretches [list [expr {$x0 + $halo}] [expr {min($x1, [$core xMax]) - $halo}] $::m5_strap_pitch]
    set west [expr {$x1 + $halo}]
    set target $::m5_channel_strap_pitch
  }

  set width [expr {round($::m5_strap_width * $dbu)}]
  set pair [expr {2 * $width + round($::m5_strap_spacing * $dbu)}]
  set sets {}
  foreach stretch $stretches {
    lassign $stretch from to target
    set from [expr {(($from - [$core xMin] + $site - 1) / $site) * $site + [$core xMin]}]
    set to [expr {(($to - [$core xMin]) / $site) * $site + [$core xMin]}]
    set span [expr {$to - $from - $pair}]
    if {$span < 0} continue
    set count [expr {int(ceil(double($span) / ($target * $dbu))) + 1}]
    set pitch [expr {$count > 1 ? $span / ($count - 1) : round($target * $dbu)}]
    lappend sets [list [expr {double($from - [$core xMin] + $width / 2) / $dbu}] [expr {double($pitch) / $dbu}] $count]
  }
  return $sets
}
