# functional ECO, routing: the touched nets again on the released wires,
# then fill

source flow/load.tcl
read_stage repair
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]
set reports $build/reports

# The earlier stages marked every net whose pins changed or moved. Their
# wires and guides go inside the incremental route, so that the global
# router routes them again and they alone.
set touched {}
foreach net [$block getNets] {
  set mark [odb::dbBoolProperty_find $net fix_touched]
  if {$mark eq "NULL"} continue
  odb::dbProperty_destroy $mark
  lappend touched $net
}
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
global_route -end_incremental -congestion_report_file $reports/fix_route_congestion.rpt

# A touched net with two pins or more that got no guide would stay open.
set unrouted {}
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "fix route: [llength $unrouted] touched nets without guides, such as [lrange $unrouted 0 4]"
}
puts "fix route: [llength $touched] nets routed again"

foreach inst [$block getInsts] {
  set mark [odb::dbBoolProperty_find $inst fix_new]
  if {$mark ne "NULL"} {
    odb::dbProperty_destroy $mark
  }
}

set fillers {}
foreach vt $vt_flavours {
  foreach cell $filler_cells {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies fix_route

detailed_route -output_drc $reports/fix_route_drc.rpt -verbose 1

# A marker that the detailed router leaves goes by routing its nets again
# from new guides. On the final revision two new nets kept an M4 spacing
# marker through every pass of the first route.
for {set pass 0} {$pass < 2} {incr pass} {
  set channel [open $reports/fix_route_drc.rpt]
  set markers [read $channel]
  close $channel
  set names {}
  foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $markers] {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  set names [lsort -unique $names]
  if {![llength $names]} break
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "fix route: no signal net $name for a marker"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
  }
  global_route -end_incremental
  puts "fix route: [llength $names] nets at markers routed again: [join $names { }]"
  detailed_route -output_drc $reports/fix_route_drc.rpt -verbose 1
}

set antennas [check_antennas -report_file $reports/fix_route_antennas.txt]
puts "fix route: $antennas antenna violations"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes fix-route

# Setup left short on the routed wires is closed by threshold swaps alone,
# which keep every outline, pin and wire. The new logic's extra load on the
# released nets took up to 10 ps from the period's paths in the base.
if {[worst_slack -max] < $route_setup_margin} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $route_setup_margin
  report_scenes fix-swap
}
report_thresholds fix-route

save_stage route
report_checks -scenes func_SS -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/fix_route_setup.txt
report_checks -scenes func_FF -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/fix_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/fix_route_electrical.txt

# A negative slack on the routed wires fails the stage.
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
    error "fix route: $scene has a negative slack on the routed wires, see $reports/fix_route_setup.txt"
  }
}
