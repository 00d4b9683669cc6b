# Targets of a routed level that the sign-off command does not measure (exit 1 on a miss, 2 if it cannot run)

set level $::env(LEVEL)
set revision [expr {[info exists ::env(REV)] ? $::env(REV) : "base"}]

# targets of the specification, by level and revision
set targets {
  trfe_lane-base {
    utilization 50.0
    slvt_share 25.0
  }
  trfe_lane-drop {
    utilization 54.0
    slvt_share 25.0
  }
  trfe-base {
    pins {
      adc_* west
      clk west
      det_* east
      apb_* south
      pclk south
      presetn south
      rst_n south
      scan_* south
      test_mode south
    }
    lane_master trfe_lane
    channel_limit 12.0
    keepouts {{northwest 35.0 35.0}}
    slvt_share 25.0
    ir_drop_total 3.0
  }
  trfe-drop {
    pins {
      adc_* west
      clk west
      det_* east
      apb_* south
      pclk south
      presetn south
      rst_n south
      scan_* south
      test_mode south
    }
    lane_master trfe_lane
    channel_limit 12.0
    keepouts {{northwest 35.0 35.0}}
    slvt_share 25.0
    ir_drop_total 3.0
  }
}

set failures 0
proc verdict {ok what} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $what"
  if {!$ok} { incr ::failures }
}
proc cannot {what} {
  puts "FAIL $what"
  exit 2
}

if {![dict exists $targets $level-$revision]} {
  cannot "no targets are known for $level in the $revision revision"
}
set target [dict get $targets $level-$revision]
set needed {LAYOUT SYNTH REPORT THREADS}
if {[dict exists $target lane_master]} {
  lappend needed LANE_VIEWS LANE_REPORT
}
foreach name $needed {
  if {![info exists ::env($name)]} {
    cannot "$name is not set"
  }
}
set layout $::env(LAYOUT)
set synthesized $::env(SYNTH)
set report $::env(REPORT)
foreach file [list $layout $synthesized $report signoff/$level.limits.toml] {
  if {![file readable $file]} {
    cannot "$file is missing"
  }
}

# kit, level settings and the slow corner's views
source flow/asap7.tcl
source flow/$level.tcl
set_thread_count $::env(THREADS)
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  cannot "$layout holds [$block getName], not $level"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [um [$core dx]] [um [$core dy]]]

# utilization
# The specification's figure is that of the synthesized cells and macros
# in the core, which the outline was sized for and keeps. Buffers, the
# clock tree and the larger scan flops come later, so the routed figure is
# only printed.
set synthesized_area 0.0
set channel [open $synthesized]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\w+)\s+\S+\s*\($} $line -> name]} continue
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [$master getType] eq "CORE_WELLTAP"} continue
  set synthesized_area [expr {$synthesized_area + [area $master]}]
}
close $channel
set routed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set routed_area [expr {$routed_area + [area $master]}]
}
set synthesized_share [expr {100.0 * $synthesized_area / $core_area}]
set routed_share [expr {100.0 * $routed_area / $core_area}]
if {$synthesized_area == 0.0} {
  cannot "$synthesized holds no cell of the kit"
}
if {[dict exists $target utilization]} {
  verdict [expr {abs($synthesized_share - [dict get $target utilization]) <= 1.0}] \
    [format "utilization %.1f%% of synthesized cells and macros (target %.0f%%), %.1f%% routed" \
      $synthesized_share [dict get $target utilization] $routed_share]
} else {
  puts [format "utilization %.1f%% of synthesized cells and macros, %.1f%% routed, lanes included" \
    $synthesized_share $routed_share]
}

# threshold voltages of the logic cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$cells && $share <= [dict get $target slvt_share]}] \
  [format "SLVT %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells $share [dict get $target slvt_share]]

# pin edges
proc edge_of {box} {
  lassign [lmap value $box { um $value }] x0 y0 x1 y1
  set gaps [list west $x0 east [expr {$::die_width - $x1}] south $y0 north [expr {$::die_height - $y1}]]
  set edge [lindex [lsort -real -index 1 [lmap {side gap} $gaps { list $side $gap }]] 0]
  if {[lindex $edge 1] > 0.01} { return inside }
  lindex $edge 0
}
if {[dict exists $target pins]} {
  set misplaced {}
  set counted 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set want ""
    dict for {pattern side} [dict get $target pins] {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    if {$want eq ""} {
      lappend misplaced "$name (no edge given)"
      continue
    }
    incr counted
    set pins [$term getBPins]
    if {![llength $pins]} {
      lappend misplaced "$name (no pin)"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set side [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        if {$side ne $want} {
          lappend misplaced "$name ($side, not $want)"
        }
      }
    }
  }
  verdict [expr {$counted && ![llength $misplaced]}] \
    "pin edges of $counted ports: [llength $misplaced] misplaced [lrange $misplaced 0 4]"
}

# channels between the lanes, along each row and across the band
if {[dict exists $target lane_master]} {
  set rows [dict create north {} south {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $target lane_master]} continue
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 > [$die yMin] + [$die dy] / 2 ? "north" : "south"}]
    dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set lanes [expr {[llength [dict get $rows north]] + [llength [dict get $rows south]]}]
  verdict [expr {$lanes == 6}] "$lanes lanes found, 6 expected"
  set limit [dict get $target channel_limit]
  dict for {row boxes} $rows {
    set previous ""
    foreach box [lsort -integer -index 0 $boxes] {
      if {$previous ne ""} {
        set gap [um [expr {[lindex $box 0] - [lindex $previous 2]}]]
        verdict [expr {$gap >= 0 && $gap <= $limit}] \
          [format "channel from %s to %s %.3f um (at most %.1f)" [lindex $previous 4] [lindex $box 4] $gap $limit]
      }
      set previous $box
    }
  }
  if {[llength [dict get $rows north]] && [llength [dict get $rows south]]} {
    set north [tcl::mathfunc::min {*}[lmap box [dict get $rows north] { lindex $box 1 }]]
    set south [tcl::mathfunc::max {*}[lmap box [dict get $rows south] { lindex $box 3 }]]
    set band [um [expr {$north - $south}]]
    verdict [expr {$band >= 0 && $band <= $limit}] [format "band between the rows %.3f um (at most %.1f)" $band $limit]
  }
}

# keep-outs: no cell, signal wire or pin over any part
proc overlaps {x0 y0 x1 y1 area} {
  lassign $area k0 l0 k1 l1
  expr {[um $x0] < $k1 - 1e-6 && $k0 < [um $x1] - 1e-6 && [um $y0] < $l1 - 1e-6 && $l0 < [um $y1] - 1e-6}
}
if {[dict exists $target keepouts]} {
  foreach keepout [dict get $target keepouts] {
    lassign $keepout corner width height
    switch $corner {
      northwest { set area [list 0 [expr {$die_height - $height}] $width $die_height] }
      northeast { set area [list [expr {$die_width - $width}] [expr {$die_height - $height}] $die_width $die_height] }
    }
    set what [format "keep-out %s %.0f x %.0f um" $corner $width $height]

    set intruders {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $area]} {
        lappend intruders [$inst getName]
      }
    }
    verdict [expr {![llength $intruders]}] "$what free of cells: [llength $intruders] inside [lrange $intruders 0 2]"

    set wired {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set bounds [$wire getBBox]
      if {$bounds eq "NULL" || ![overlaps [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax] $area]} continue
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $area]} {
          lappend wired [$net getName]
          break
        }
      }
    }
    foreach term [$block getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $area]} {
            lappend wired "pin [$term getName]"
          }
        }
      }
    }
    verdict [expr {![llength $wired]}] "$what free of signal wires and pins: [llength $wired] inside [lrange $wired 0 2]"
  }
}

# clock skew and insertion delay at the slow corner, on extracted wires
set ::clock_tree_built 1
read_sdc [lindex $modes 1]
source $rc_script
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
# A lane counts with the insertion delay of its timing view.
with_output_to_variable skew { report_clock_skew -include_internal_latency -digits 1 }
with_output_to_variable latency { report_clock_latency -include_internal_latency -digits 1 }
puts $skew
puts $latency
set figures [dict create]
set edges ""
foreach line [split "$skew\n$latency" \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set edges ""
  } elseif {[regexp {^(\w+) -> \w+$} $line -> edges]} {
  } elseif {[regexp {^\s*(\S+) setup skew$} $line -> value]} {
    dict set figures $clock skew $value
  } elseif {$edges eq "rise" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
    dict set figures $clock insertion "$early to $late"
  }
}
foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
  if {![dict exists $figures $clock skew] || ![dict exists $figures $clock insertion]} {
    verdict 0 "the timer reports no skew or insertion delay of $clock"
    continue
  }
  puts "clock $clock at the slow corner: setup skew [dict get $figures $clock skew] ps,\
    insertion [dict get $figures $clock insertion] ps"
}

# static IR drop: each level's share of the specification's 3% per rail,
# from the level's whole sign-off run, which must be of this layout
proc read_text {file} {
  if {![file readable $file]} {
    cannot "$file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
proc ir_figure {file} {
  if {![regexp {"ir_drop_pct":\s*([-0-9.eE+]+)} [read_text $file] -> figure]} {
    verdict 0 "static IR drop: $file holds no ir_drop_pct"
    return ""
  }
  return $figure
}
set def [file rootname $layout].def
if {![file readable $def]} {
  cannot "$def is missing"
}
set sum [lindex [exec sha256sum $def] 0]
if {![regexp {"[^"]*final\.def":\s*"([0-9a-f]+)"} [read_text $report] -> judged]} {
  cannot "$report names no final.def among its inputs"
}
verdict [expr {$judged eq $sum}] "$report is of $def: [expr {$judged eq $sum ? {same} : {another}}] DEF"
if {![regexp {\n\s*ir_drop_pct\s*=\s*([0-9.]+)} [read_text signoff/$level.limits.toml] -> limit]} {
  cannot "signoff/$level.limits.toml gives no ir_drop_pct"
}
set drop [ir_figure $report]
if {$drop ne ""} {
  verdict [expr {$drop <= $limit}] [format "static IR drop %.3f%% (at most %.1f%%)" $drop $limit]
}
if {[dict exists $target ir_drop_total]} {
  set lane_drop [ir_figure $::env(LANE_REPORT)]
  set total [dict get $target ir_drop_total]
  if {$drop ne "" && $lane_drop ne ""} {
    verdict [expr {$drop + $lane_drop <= $total}] \
      [format "static IR drop of lane and top together %.3f%% (at most %.1f%%)" [expr {$drop + $lane_drop}] $total]
  }
}

if {$failures} {
  puts "check_targets: $failures targets missed"
  exit 1
}
puts "check_targets: every target met"
exit 0
