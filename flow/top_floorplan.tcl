# top floorplan: outline from the lane size, lanes, PLL keep-out, pins and taps

source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC)
source $rc_script

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc dbu {value} { expr {round($value * $::dbu)} }
proc um {value} { expr {double($value) / $::dbu} }
proc snap_down {value step} { expr {($value / $step) * $step} }

# lanes, found by their master
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    dict set lanes [$inst getName] $inst
  }
}
if {[lsort [dict keys $lanes]] ne [lsort [dict keys $lane_places]]} {
  error "floorplan: lanes [lsort [dict keys $lanes]], expected [lsort [dict keys $lane_places]]"
}
set master [[lindex [dict values $lanes] 0] getMaster]
set lane_width [$master getWidth]
set lane_height [$master getHeight]

# outline, in database units
# The height snaps to a pair of rows, so that 1.5 times it is a whole number
# of sites as well.
set row_pair [dbu [expr {2 * $row_height}]]
set die_height [snap_down [expr {2 * $lane_height + [dbu $channel_limit]}] $row_pair]
set die_width [expr {round($die_aspect * $die_height)}]

puts [format "floorplan: lane %.3f x %.3f um, die %.3f x %.3f um" \
  [um $lane_width] [um $lane_height] [um $die_width] [um $die_height]]

initialize_floorplan -site $site -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]]
source $tracks_script

# lanes in two rows
# A lane's M5 pins must land on the top's M5 tracks and its M4 pins on the
# M4 tracks. From a wanted corner, on_track moves the lane down or up along
# one axis to the nearest place where a pin of that layer does so.
proc on_track {inst orient axis wanted direction} {
  set master [$inst getMaster]
  set layer [expr {$axis eq "x" ? "M5" : "M4"}]
  set size [expr {$axis eq "x" ? [$master getWidth] : [$master getHeight]}]
  set centre ""
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        break
      }
      if {$centre ne ""} break
    }
    if {$centre ne ""} break
  }
  if {$centre eq ""} {
    error "floorplan: [$master getName] has no pin on $layer"
  }
  set pin_at [expr {$orient eq "R180" ? $size - $centre : $centre}]
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set off [expr {($wanted + $pin_at - $first) % $pitch}]
  if {$direction eq "down"} {
    return [expr {$wanted - $off}]
  }
  return [expr {$wanted + ($pitch - $off) % $pitch}]
}

# Each row starts at the column and steps east by a lane and a channel, and
# every step snaps west, so no channel grows beyond the limit. The north row
# snaps down from the north edge, and the south row up from the south edge.
set slots [dict create]
dict for {name place} $lane_places {
  dict set slots [lrange $place 0 1] $name
}
set band_bottom 0
set band_top $die_height
foreach row {north south} {
  set x [expr {$die_width - [dbu $east_margin] - 3 * $lane_width - 2 * [dbu $channel_limit]}]
  foreach index {0 1 2} {
    set name [dict get $slots [list $row $index]]
    set orient [lindex [dict get $lane_places $name] 2]
    set inst [dict get $lanes $name]
    set x [on_track $inst $orient x $x down]
    if {$row eq "north"} {
      set y [on_track $inst $orient y [expr {$die_height - $lane_height}] down]
      set band_top [expr {min($band_top, $y)}]
    } else {
      set y [on_track $inst $orient y 0 up]
      set band_bottom [expr {max($band_bottom, $y + $lane_height)}]
    }
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at %.3f %.3f" $name $orient [um $x] [um $y]]
    set x [expr {$x + $lane_width + [dbu $channel_limit]}]
  }
}
set column [tcl::mathfunc::min {*}[lmap inst [dict values $lanes] { [$inst getBBox] xMin }]]
puts [format "floorplan: column %.3f um, band %.3f um high from %.3f um" \
  [um $column] [um [expr {$band_top - $band_bottom}]] [um $band_bottom]]

# Neighbours in a row, and the two rows, stay within the channel limit.
proc gap {one other axis} {
  set a [$one getBBox]
  set b [$other getBBox]
  if {$axis eq "x"} {
    return [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
  }
  return [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
}
dict for {name place} $lane_places {
  lassign $place row index
  dict for {other other_place} $lane_places {
    lassign $other_place other_row other_index
    if {$row eq $other_row && $other_index == $index + 1} {
      set axis x
    } elseif {$row eq "north" && $other_row eq "south" && $other_index == $index} {
      set axis y
    } else {
      continue
    }
    set apart [gap [dict get $lanes $name] [dict get $lanes $other] $axis]
    if {$apart < 0 || $apart > [dbu $channel_limit]} {
      error [format "floorplan: %s and %s %.3f um apart" $name $other [um $apart]]
    }
  }
  set box [[dict get $lanes $name] getBBox]
  if {[$box xMax] > $die_width} {
    error "floorplan: $name reaches beyond the east edge"
  }
}

# PLL keep-out: no cells and no wires of any kind
set keepout_bottom [expr {$die_height - [dbu $keepout_size]}]
set keepout [list 0 $keepout_bottom [dbu $keepout_size] $die_height]
create_blockage -region [lmap value $keepout { um $value }]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# Rows under the keep-out start at its east side instead, so that no tap
# lands there, away from the grid.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom} continue
  set row_site [$row getSite]
  set step [$row_site getWidth]
  set start [expr {(([dbu $keepout_size] + $step - 1) / $step) * $step}]
  odb::dbRow_create $block [$row getName]_east $row_site $start [$box yMin] [$row getOrient] \
    [$row getDirection] [expr {([$box xMax] - $start) / $step}] $step
  odb::dbRow_destroy $row
}

# pins, spread over their stretch on free tracks
set stretches [dict create \
  band          [list [expr {$band_bottom + [dbu 0.5]}] [expr {$band_top - [dbu 0.5]}]] \
  below_keepout [list [expr {$keepout_bottom - [dbu 6.0]}] [expr {$keepout_bottom - [dbu 4.0]}]] \
  column        [list [dbu 2.0] [expr {$column - [dbu 2.0]}]]]

# M5 straps of the top's grid, which south pins keep clear of
source flow/top_straps.tcl
set straps {}
set core_west [[$block getCoreArea] xMin]
foreach strap_set [m5_strap_sets $block] {
  lassign $strap_set centre pitch count
  for {set index 0} {$index < $count} {incr index} {
    set ground [expr {$core_west + [dbu [expr {$centre + $index * $pitch}]]}]
    lappend straps $ground [expr {$ground + [dbu [expr {$m5_strap_width + $m5_strap_spacing}]]}]
  }
}
set strap_keepout [dbu [expr {$m5_strap_width / 2 + $m5_strap_spacing}]]

set placed {}
foreach {edge stretch patterns} $pin_groups {
  lassign [dict get $stretches $stretch] from to
  set layer [$tech findLayer [dict get $pin_layers $edge]]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
  set free {}
  foreach track $tracks {
    if {$track < $from || $track > $to} continue
    if {$edge in {south north} && [$layer getName] eq "M5"} {
      set clear 1
      foreach strap $straps {
        if {abs($track - $strap) < $strap_keepout} { set clear 0 }
      }
      if {!$clear} continue
    }
    lappend free $track
  }

  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap term [$block getBTerms] {
      if {![string match $pattern [$term getName]]} continue
      $term getName
    }]]
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    foreach name $matched {
      if {[dict exists $placed $name]} {
        error "floorplan: $name is in two pin groups"
      }
      dict set placed $name $edge
      lappend names $name
    }
  }
  set count [llength $names]
  if {$count > [llength $free]} {
    error "floorplan: $count pins in $stretch on the $edge edge, [llength $free] free tracks"
  }

  set width [um [$layer getWidth]]
  set index 0
  foreach name $names {
    set slot [expr {$count > 1 ? round($index * ([llength $free] - 1.0) / ($count - 1)) : [llength $free] / 2}]
    set along [um [lindex $free $slot]]
    switch $edge {
      south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
      west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      east  { set location [list [expr {[um $die_width] - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
    incr index
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$term getName]]} {
    error "floorplan: [$term getName] is in no pin group"
  }
}

# taps, with rows cut around the lanes and the keep-out
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_pitch_um \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
