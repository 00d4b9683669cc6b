# Floorplan and scan targets of a placed level (exit 1 on a miss, 2 if it cannot run)

set level $::env(LEVEL)
set build $::env(BUILD)

# targets of the specification, by level
set targets {
  trfe_lane {
    utilization 50.0
    height_minus_width 15.33
    pins {
      ring_l_* {west 0.0 0.34}
      ring_r_* {east 0.0 0.34}
      * {south 0.0 1.0}
    }
    facing {
      {ring_r_out\[*\]} {ring_l_in\[*\]}
      {ring_r_in1\[*\]} {ring_l_out\[*\]}
    }
    macros {
      u_coef_a {fakeram_32x46 west}
      u_coef_b {fakeram_32x46 east}
      u_hist {fakeregfile_32x46 any}
    }
    macro_half south
    keepouts {}
    chains {clk 2}
    sync_first_stages {}
    slvt_share 25.0
  }
  trfe {
    aspect {3 2}
    pins {
      adc_* {west 0.0 1.0}
      clk {west 0.0 1.0}
      det_* {east 0.0 1.0}
      apb_* {south 0.0 1.0}
      pclk {south 0.0 1.0}
      presetn {south 0.0 1.0}
      rst_n {south 0.0 1.0}
      scan_* {south 0.0 1.0}
      test_mode {south 0.0 1.0}
    }
    facing {}
    macros {}
    macro_half any
    lanes {
      u_lane0 {north 0 R0}
      u_lane1 {north 1 R0}
      u_lane2 {north 2 R0}
      u_lane5 {south 0 R180}
      u_lane4 {south 1 R180}
      u_lane3 {south 2 R180}
    }
    lane_master trfe_lane
    channel_limit 12.0
    keepouts {{northwest 35.0 35.0}}
    chains {clk 15 pclk 1}
    sync_first_stages {{*u_*sync*.stage\[0\]*} {*u_reset.stage\[0\]*}}
    slvt_share 25.0
  }
}

set failures 0
proc verdict {ok what} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $what"
  if {!$ok} { incr ::failures }
}

if {![dict exists $targets $level]} {
  puts "FAIL no targets are known for $level"
  exit 2
}
set target [dict get $targets $level]

# flow settings and the specification's routing limits
source flow/asap7.tcl
source flow/$level.tcl
proc routing_limits {name} {
  set limits [open signoff/$name.limits.toml]
  set routing [dict create]
  set section ""
  while {[gets $limits line] >= 0} {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
    if {$section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"(\w+)"} $line -> key value]} {
      dict set routing $key $value
    }
  }
  close $limits
  if {![dict exists $routing top_layer] || ![dict exists $routing top_supply_layer]} {
    puts "FAIL signoff/$name.limits.toml names no routing layers"
    exit 2
  }
  return $routing
}
set routing [routing_limits $level]

foreach file [list $build/floorplan.def $build/place.def] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 2
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc level_of {layer} { [$::tech findLayer $layer] getRoutingLevel }

# utilization of the synthesized cells and macros in the floorplan
read_def $build/floorplan.def
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {[dict exists $target utilization]} {
  verdict [expr {abs($utilization - [dict get $target utilization]) <= 1.0}] \
    [format "floorplan utilization %.1f%% (target %.0f%%)" $utilization [dict get $target utilization]]
} else {
  puts [format "floorplan utilization %.1f%%" $utilization]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# the placed design
read_def $build/place.def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [um [$core dx]] [um [$core dy]]]

if {[dict exists $target height_minus_width]} {
  set excess [expr {$die_height - $die_width}]
  verdict [expr {abs($excess - [dict get $target height_minus_width]) <= 1.0}] \
    [format "outline %.2f um taller than wide (target %.2f um)" $excess [dict get $target height_minus_width]]
}
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] wide high
  verdict [expr {[$die dx] * $high == [$die dy] * $wide}] \
    [format "outline %d x %d database units, exactly %d:%d" [$die dx] [$die dy] $wide $high]
}

set cell_area 0.0
set slvt 0
set cells 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[$master isSequential] && [$inst findITerm SI] eq "NULL" && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "placed utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]
if {[dict exists $target lanes]} {
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set filled [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
  verdict [expr {$filled <= 100.0 * $place_density}] \
    [format "top rows %.1f%% full, %.0f um2 of cells in %.0f um2 (at most the flow's density of %.0f%%)" \
      $filled $cell_area $row_area [expr {100.0 * $place_density}]]
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$share <= [dict get $target slvt_share]}] \
  [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells $share [dict get $target slvt_share]]

# pins: edge and stretch of each port, and neighbours that face each other
proc edge_of {box} {
  set box [lmap value $box { um $value }]
  lassign $box x0 y0 x1 y1
  set gaps [list west $x0 east [expr {$::die_width - $x1}] south $y0 north [expr {$::die_height - $y1}]]
  set edge [lindex [lsort -real -index 1 [lmap {side gap} $gaps { list $side $gap }]] 0]
  if {[lindex $edge 1] > 0.01} { return {inside 0} }
  set side [lindex $edge 0]
  if {$side in {west east}} {
    return [list $side [expr {($y0 + $y1) / 2 / $::die_height}]]
  }
  return [list $side [expr {($x0 + $x1) / 2 / $::die_width}]]
}
set misplaced {}
set pin_y [dict create]
set top_level [level_of [dict get $routing top_layer]]
set pins_too_high {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[level_of [[$box getTechLayer] getName]] > $top_level} {
    lappend pins_too_high $name
  }
  if {[$term getSigType] in {POWER GROUND}} continue
  lassign [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] side along
  dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
  set ruled 0
  dict for {pattern rule} [dict get $target pins] {
    if {[string match $pattern $name]} {
      lassign $rule want from to
      if {$side ne $want || $along < $from || $along > $to} {
        lappend misplaced "$name ($side, [format %.2f $along])"
      }
      set ruled 1
      break
    }
  }
  if {!$ruled} {
    lappend misplaced "$name (no edge given)"
  }
}
verdict [expr {![llength $misplaced]}] "pin sides and stretches: [llength $misplaced] misplaced [lrange $misplaced 0 4]"
verdict [expr {![llength $pins_too_high]}] "pins at or below [dict get $routing top_layer]: [llength $pins_too_high] above [lrange $pins_too_high 0 4]"
foreach {one other} [dict get $target facing] {
  set apart {}
  foreach name [dict keys $pin_y $one] {
    regexp {\[(\d+)\]$} $name -> index
    set partner [string map [list {\[*\]} "\[$index\]"] $other]
    if {![dict exists $pin_y $partner] || [dict get $pin_y $name] != [dict get $pin_y $partner]} {
      lappend apart $name
    }
  }
  verdict [expr {[dict size [dict filter $pin_y key $one]] && ![llength $apart]}] \
    "[string map {\\ {}} $one] level with [string map {\\ {}} $other]: [llength $apart] apart"
}

# supply pins and straps
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        dict set supply_layers [[$via getTopLayer] getName] 1
      } else {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set too_high [lmap layer [dict keys $supply_layers] {
  if {[level_of $layer] <= $top_level} continue
  set layer
}]
verdict [expr {![llength $too_high]}] "supply wires at or below [dict get $routing top_layer]: [llength $too_high] layers above"
verdict [expr {[info exists supply_pin_layers] && [dict keys $supply_pin_layers] eq [list [dict get $routing top_supply_layer]]}] \
  "supply pins on [dict get $routing top_supply_layer]: [expr {[info exists supply_pin_layers] ? [dict keys $supply_pin_layers] : {none}}]"
set strap_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      dict lappend strap_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set shorted {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $strap_boxes $layer]} continue
      foreach strap [dict get $strap_boxes $layer] {
        lassign $strap a0 b0 a1 b1
        if {[$box xMin] < $a1 && $a0 < [$box xMax] && [$box yMin] < $b1 && $b0 < [$box yMax]} {
          lappend shorted [$term getName]
        }
      }
    }
  }
}
verdict [expr {![llength $shorted]}] "signal pins clear of supply straps: [llength $shorted] on a strap [lrange $shorted 0 4]"
set highest [lindex [split $signal_layers -] end]
verdict [expr {[level_of $highest] <= $top_level}] "flow routes signals up to $highest (limit [dict get $routing top_layer])"

# macros: masters, orientation, side of their pins, half, grid, halo
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set boxes {}
dict for {prefix rule} [dict get $target macros] {
  lassign $rule master facing
  set found [dict filter $macros script {name inst} {
    expr {[string match $prefix.* $name] || [string match $prefix/* $name]}
  }]
  if {[dict size $found] != 1} {
    verdict 0 "macro $prefix: [dict size $found] found"
    continue
  }
  set inst [lindex [dict values $found] 0]
  dict unset macros [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set bounds [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend boxes [list [$inst getName] $bounds]
  set ok [expr {[[$inst getMaster] getName] eq $master && $orient in {R0 MY MX R180}}]
  if {$facing eq "west"} { set ok [expr {$ok && $orient in {R0 MX}}] }
  if {$facing eq "east"} { set ok [expr {$ok && $orient in {MY R180}}] }
  lassign $bounds x0 y0 x1 y1
  set inside [expr {$x0 >= [lindex $core_box 0] && $y0 >= [lindex $core_box 1] && $x1 <= [lindex $core_box 2] && $y1 <= [lindex $core_box 3]}]
  set half_ok 1
  if {[dict get $target macro_half] eq "south"} {
    set half_ok [expr {$y1 <= ([lindex $core_box 1] + [lindex $core_box 3]) / 2}]
  }
  set on_grid [expr {abs(fmod($x0 + 1e-6, [lindex $macro_grid 0])) < 2e-6 && abs(fmod($y0 + 1e-6, [lindex $macro_grid 1])) < 2e-6}]
  verdict [expr {$ok && $inside && $half_ok && $on_grid && [$inst isFixed]}] \
    [format "macro %s: %s %s at %.3f %.3f, pins %s, inside %d, %s half %d, on grid %d, fixed %d" \
      [$inst getName] [[$inst getMaster] getName] $orient $x0 $y0 $facing $inside [dict get $target macro_half] $half_ok $on_grid [$inst isFixed]]
}

# lanes: row, order, orientation, channels, band and their own layers
if {[dict exists $target lanes]} {
  set rows [dict create]
  dict for {name place} [dict get $target lanes] {
    lassign $place row index orient
    if {![dict exists $macros $name]} {
      verdict 0 "lane $name: not found"
      continue
    }
    set inst [dict get $macros $name]
    dict unset macros $name
    set box [$inst getBBox]
    set bounds [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend boxes [list $name $bounds]
    dict set rows $row $index $inst
    lassign $bounds x0 y0 x1 y1
    set in_row [expr {$row eq "north" ? $y0 >= $die_height / 2 : $y1 <= $die_height / 2}]
    set inside [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $die_width && $y1 <= $die_height}]
    set ok [expr {[[$inst getMaster] getName] eq [dict get $target lane_master] && [$inst getOrient] eq $orient}]
    verdict [expr {$ok && $in_row && $inside && [$inst isFixed]}] \
      [format "lane %s: %s %s at %.3f %.3f, %s row %d, inside %d, fixed %d (target %s, place %d of the %s row from the west)" \
        $name [[$inst getMaster] getName] [$inst getOrient] $x0 $y0 $row $in_row $inside [$inst isFixed] $orient $index $row]
  }

  set limit [dict get $target channel_limit]
  dict for {row places} $rows {
    set previous ""
    foreach index [lsort -integer [dict keys $places]] {
      set inst [dict get $places $index]
      if {$previous ne ""} {
        set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
        verdict [expr {$gap >= 0 && $gap <= $limit}] \
          [format "channel from %s east to %s %.3f um (at most %.1f)" [$previous getName] [$inst getName] $gap $limit]
      }
      set previous $inst
    }
  }
  if {[dict exists $rows north] && [dict exists $rows south]} {
    set north [tcl::mathfunc::min {*}[lmap inst [dict values [dict get $rows north]] { [$inst getBBox] yMin }]]
    set south [tcl::mathfunc::max {*}[lmap inst [dict values [dict get $rows south]] { [$inst getBBox] yMax }]]
    set band [um [expr {$north - $south}]]
    verdict [expr {$band >= 0 && $band <= $limit}] [format "band between the rows %.3f um (at most %.1f)" $band $limit]
  }

  # The abstract must keep every pin and obstruction of the lane to the
  # lane's own layers.
  set lane_master [[ord::get_db] findMaster [dict get $target lane_master]]
  set lane_top [dict get [routing_limits [dict get $target lane_master]] top_layer]
  set used {}
  foreach term [$lane_master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach box [$lane_master getObstructions] {
    dict set used [[$box getTechLayer] getName] 1
  }
  set above [lmap layer [dict keys $used] {
    if {[$tech findLayer $layer] eq "NULL" || [[$tech findLayer $layer] getType] ne "ROUTING"} continue
    if {[level_of $layer] <= [level_of $lane_top]} continue
    set layer
  }]
  verdict [expr {[llength [dict keys $used]] && ![llength $above]}] \
    "lane abstract on [lsort [dict keys $used]], at or below $lane_top: [llength $above] layers above"
}

verdict [expr {![dict size $macros]}] "no macro beyond the planned ones: [dict keys $macros]"
set overlaps 0
foreach one $boxes {
  foreach other $boxes {
    if {[lindex $one 0] eq [lindex $other 0]} continue
    lassign [lindex $one 1] a0 b0 a1 b1
    lassign [lindex $other 1] c0 d0 c1 d1
    if {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1} { incr overlaps }
  }
}
verdict [expr {$overlaps == 0}] "macros overlap nothing: [expr {$overlaps / 2}] overlaps"

# keep-outs: macro halos and the level's own areas
set keepouts {}
foreach entry $boxes {
  lassign [lindex $entry 1] x0 y0 x1 y1
  lappend keepouts [list "halo of [lindex $entry 0]" [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
set own_keepouts {}
foreach area [dict get $target keepouts] {
  lassign $area corner width height
  switch $corner {
    northwest { lappend own_keepouts [list "keep-out $corner" 0 [expr {$die_height - $height}] $width $die_height] }
    northeast { lappend own_keepouts [list "keep-out $corner" [expr {$die_width - $width}] [expr {$die_height - $height}] $die_width $die_height] }
  }
}
lappend keepouts {*}$own_keepouts
foreach area $keepouts {
  lassign $area what k0 l0 k1 l1
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] < $k1 - 1e-6 && $k0 < [um [$box xMax]] - 1e-6 && [um [$box yMin]] < $l1 - 1e-6 && $l0 < [um [$box yMax]] - 1e-6} {
      lappend intruders [$inst getName]
    }
  }
  verdict [expr {![llength $intruders]}] "$what free of cells: [llength $intruders] inside [lrange $intruders 0 2]"
}

# A keep-out of the level's own needs a placement blockage and a routing
# blockage on every routing layer over all of it, and holds no wire or pin.
proc covers {box area} {
  lassign $area k0 l0 k1 l1
  expr {[um [$box xMin]] <= $k0 + 1e-6 && [um [$box yMin]] <= $l0 + 1e-6 && [um [$box xMax]] >= $k1 - 1e-6 && [um [$box yMax]] >= $l1 - 1e-6}
}
proc overlaps {box area} {
  lassign $area k0 l0 k1 l1
  expr {[um [$box xMin]] < $k1 - 1e-6 && $k0 < [um [$box xMax]] - 1e-6 && [um [$box yMin]] < $l1 - 1e-6 && $l0 < [um [$box yMax]] - 1e-6}
}
foreach area $own_keepouts {
  set what [lindex $area 0]
  set area [lrange $area 1 end]
  set placement 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $area]} { set placement 1 }
  }
  verdict $placement "$what under a placement blockage"

  set open {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [covers $box $area]} { set blocked 1 }
    }
    if {!$blocked} { lappend open [$layer getName] }
  }
  verdict [expr {![llength $open]}] "$what blocked on every routing layer: open on [llength $open] [lrange $open 0 4]"

  set wires {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[overlaps $box $area]} { dict set wires [$net getName] 1 }
      }
    }
    if {[$net getWire] ne "NULL"} {
      set wire_box [[$net getWire] getBBox]
      if {$wire_box ne "NULL" && [overlaps $wire_box $area]} { dict set wires [$net getName] 1 }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlaps $box $area]} { dict set wires "pin [$term getName]" 1 }
      }
    }
  }
  verdict [expr {![dict size $wires]}] "$what free of wires and pins: [dict size $wires] [lrange [dict keys $wires] 0 4]"
}

# scan chains, traced from each scan input through buffers and inverters
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return [$term getName] }
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$term getInst] findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return ""
}
proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc next_links {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName]] }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$term getMTerm] getName] -> index]} {
        lappend found [list block $inst $index]
      } elseif {[repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

verdict [expr {![llength $plain_flops]}] "every flop a scan flop: [llength $plain_flops] plain [lrange $plain_flops 0 2]"
set chained [dict create]
set chain_counts [dict create]
set broken {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
  set net [$term getNet]
  set length 0
  set domains {}
  set blocks {}
  set last ""
  while 1 {
    set links [next_links $net]
    if {[llength $links] != 1} {
      lappend broken "chain $index after $length flops ($last): [llength $links] next links [lmap link $links { if {[lindex $link 0] eq {flop}} { [lindex $link 1] getName } else { lindex $link 1 } }]"
      break
    }
    lassign [lindex $links 0] kind what inner
    if {$kind eq "port"} {
      if {$what ne "scan_out\[$index\]"} { lappend broken "chain $index ends on $what" }
      break
    }
    # A hardened block's chain is its own; the trace goes on at its output.
    if {$kind eq "block"} {
      set through "[$what getName]/scan_in\[$inner\]"
      if {[dict exists $chained $through]} {
        lappend broken "chain $index meets $through twice"
        break
      }
      dict set chained $through $index
      dict set domains [clock_root [[$what findITerm clk] getNet]] 1
      set last $through
      lappend blocks [$what getName]
      set net [[$what findITerm "scan_out\[$inner\]"] getNet]
      continue
    }
    if {[dict exists $chained [$what getName]]} {
      lappend broken "chain $index meets [$what getName] twice"
      break
    }
    dict set chained [$what getName] $index
    dict set domains [clock_root [[$what findITerm CLK] getNet]] 1
    set last [$what getName]
    incr length
    set net [[$what findITerm QN] getNet]
  }
  foreach pattern [dict get $target sync_first_stages] {
    if {[string match $pattern [string map {\\ {}} $last]]} {
      lappend broken "chain $index ends on the synchronizer stage $last"
    }
  }
  if {[dict size $domains] != 1} { lappend broken "chain $index spans the clocks [dict keys $domains]" }
  dict incr chain_counts [lindex [dict keys $domains] 0]
  puts "chain $index: $length flops[expr {[llength $blocks] ? " and the chain of $blocks" : ""}], clock [dict keys $domains], ends on $last"
}
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  incr scan_flops
  if {![dict exists $chained [$inst getName]]} { lappend unchained [$inst getName] }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [[$inst getMaster] getMTerms] {
    if {![string match {scan_in\[*\]} [$term getName]]} continue
    incr scan_flops
    if {![dict exists $chained "[$inst getName]/[$term getName]"]} { lappend unchained "[$inst getName]/[$term getName]" }
  }
}
verdict [expr {![llength $broken]}] "chains whole, in one clock each, ending on a scan output: [lrange $broken 0 3]"
verdict [expr {![llength $unchained]}] "every scan flop and block chain on a chain: [llength $unchained] of $scan_flops off [lrange $unchained 0 2]"
dict for {clock count} [dict get $target chains] {
  set have [expr {[dict exists $chain_counts $clock] ? [dict get $chain_counts $clock] : 0}]
  verdict [expr {$have == $count}] "$count chains clocked by $clock: $have found"
}

if {$failures} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: every target met"
exit 0
