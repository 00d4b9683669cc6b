# floorplan: outline, macros, pins and taps

source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC)
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# core size from the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

if {[info exists die_aspect]} {
  set core_width [expr {sqrt($core_area / $die_aspect)}]
} else {
  set excess $die_height_minus_width
  set core_width [expr {(sqrt($excess * $excess + 4.0 * $core_area) - $excess) / 2.0}]
}
set core_height [expr {$core_area / $core_width}]
set core_width [snap_up $core_width $site_width]
set core_height [snap_up $core_height $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# macros, found by master and placed in rows around the block's centre
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
set rows {}
set block_height 0.0
foreach row $macro_rows {
  set row_width 0.0
  set row_height_um 0.0
  set members {}
  foreach {prefix master orient} $row {
    set found [dict filter $macros script {name inst} {
      expr {[string match $prefix.* $name] || [string match $prefix/* $name]}
    }]
    if {[dict size $found] != 1} {
      error "floorplan: [dict size $found] macros under $prefix, one expected"
    }
    set inst [lindex [dict values $found] 0]
    if {[[$inst getMaster] getName] ne $master} {
      error "floorplan: [$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set row_width [expr {$row_width + [snap_up [expr {$width + $macro_spacing}] [lindex $macro_grid 0]]}]
    set row_height_um [expr {max($row_height_um, $height)}]
    lappend members [list $inst $width $orient]
    dict unset macros [$inst getName]
  }
  lappend rows [list $row_width [snap_up $row_height_um [lindex $macro_grid 1]] $members]
  set block_height [expr {$block_height + [snap_up $row_height_um [lindex $macro_grid 1]]}]
}
if {[dict size $macros]} {
  error "floorplan: no place given for [dict keys $macros]"
}

set centre_x [expr {$core_margin + [lindex $macro_centre 0] * $core_width}]
set centre_y [expr {$core_margin + [lindex $macro_centre 1] * $core_height}]
set y [snap_up [expr {$centre_y - $block_height / 2}] [lindex $macro_grid 1]]
foreach row $rows {
  lassign $row row_width row_height_um members
  set x [snap_up [expr {$centre_x - $row_width / 2}] [lindex $macro_grid 0]]
  foreach member $members {
    lassign $member inst width orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
    set x [snap_up [expr {$x + $width + $macro_spacing}] [lindex $macro_grid 0]]
  }
  set y [expr {$y + $row_height_um + $macro_spacing}]
}

# pins, spread over their stretch of an edge on tracks that no strap covers
set straps_at [dict create]
foreach {layer width spacing pitch offset} $straps {
  set span [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL" ? $die_width : $die_height}]
  set at [expr {$core_margin + $offset}]
  while {$at < $span} {
    dict lappend straps_at $layer [list $at [expr {$width / 2 + $spacing}]]
    dict lappend straps_at $layer [list [expr {$at + $width + $spacing}] [expr {$width / 2 + $spacing}]]
    set at [expr {$at + $pitch}]
  }
}

set placed {}
foreach {edge from to patterns} $pin_groups {
  set layer [dict get $pin_layers $edge]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {south north}} {
    set tracks [lmap track [$grid getGridX] { expr {double($track) / $dbu} }]
    set length $die_width
  } else {
    set tracks [lmap track [$grid getGridY] { expr {double($track) / $dbu} }]
    set length $die_height
  }
  set free {}
  foreach track $tracks {
    if {$track < $from * $length || $track > $to * $length} continue
    if {[dict exists $straps_at $layer]} {
      set clear 1
      foreach strap [dict get $straps_at $layer] {
        lassign $strap centre keepout
        if {abs($track - $centre) < $keepout} { set clear 0 }
      }
      if {!$clear} continue
    }
    lappend free $track
  }

  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap term [$block getBTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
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
    error "floorplan: $count pins on the $edge edge, [llength $free] free tracks"
  }

  set layer_width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  set depth 0.240
  set index 0
  foreach name $names {
    set slot [expr {$count > 1 ? round($index * ([llength $free] - 1.0) / ($count - 1)) : [llength $free] / 2}]
    set along [lindex $free $slot]
    switch $edge {
      south { set location [list $along [expr {$depth / 2}]]; set size [list $layer_width $depth] }
      north { set location [list $along [expr {$die_height - $depth / 2}]]; set size [list $layer_width $depth] }
      west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $layer_width] }
      east  { set location [list [expr {$die_width - $depth / 2}] $along]; set size [list $depth $layer_width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$term getName]]} {
    error "floorplan: [$term getName] is in no pin group"
  }
}

# keep-outs: no cells and no routing on any layer
foreach area $keepouts {
  lassign [lmap value $area { expr {round($value * $dbu)} }] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
  }
}

# taps, with rows cut around the macros' halos
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_pitch_um \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
