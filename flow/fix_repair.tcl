# functional ECO, repair: slew, capacitance, setup and hold of the new logic
# at both corners, every released cell and net held

source flow/load.tcl
read_stage placement
set ::clock_tree_built 1
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $build/reports

proc is_new {inst} {
  return [expr {[odb::dbBoolProperty_find $inst fix_new] ne "NULL"}]
}

proc mark_touched {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [odb::dbBoolProperty_find $net fix_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net fix_touched 1
  }
}

# The new nets have no wires yet, so every net is timed on a global route.
# On placement estimates alone, one trial read +21 ps of setup here and
# -27 ps on the routed wires.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/fix_repair_congestion.rpt
estimate_parasitics -global_routing
report_scenes fix-placement

# Released cells and the nets between them are held, so the repair works
# on the new logic and the nets that it reaches alone.
set masters [dict create]
set held_cells {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [odb::dbBoolProperty_find $net fix_touched] ne "NULL"} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

# Clock nets and the new leaf buffers stay as placed, the buffers at the
# size of the released leaf buffer beside them. Changed by setup repair,
# they moved the parent net's other leaves, and with them hold on the
# released port paths, and the repair was taken back for it.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_cells $net
  }
}
foreach inst [$block getInsts] {
  if {![is_new $inst]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
      lappend clock_cells $inst $net
    }
  }
}

# A released end that misses hold on the global route would stop hold
# repair at its held net, and setup repair of the new logic is then taken
# back for the hold that it costs. The nets into such ends are let go so
# that hold repair can pad them. Most are ADC captures: the port delays
# refer to the mean clock arrival at the registers, which the new
# registers' own leaves bring a few picoseconds earlier.
set hold_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
foreach path $hold_ends {
  set pin [get_property $path endpoint]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL" || ![$net isDoNotTouch]} continue
  $net setDoNotTouch 0
  mark_touched $net
  set held_nets [lsearch -all -inline -not -exact $held_nets $net]
  puts "fix repair: [get_full_name $pin] misses hold by [format %.1f [get_property $path slack]] ps, its net is let go"
}

if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $route_setup_margin

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach object $clock_cells {
  $object setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Cells that the repair added or resized move; the released ones stay.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  lappend changed $inst
  if {![is_new $inst]} {
    odb::dbBoolProperty_create $inst fix_new 1
  }
}
detailed_placement
global_route -end_incremental

# The incremental session leaves the new logic's nets where they first fell,
# about 150 gcell edges over their adjusted tracks. A second pass of the
# router over all nets takes that to about 110 before the route stage, which
# then ends near 80 instead of 200, and the routed wires give 10 ps more
# setup. On the final revision's released top that pass once ended short
# of tracks, so it may leave overflow, which the route stage resolves.
global_route -allow_congestion -congestion_report_file $reports/fix_repair_congestion.rpt
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies fix_repair

foreach inst [$block getInsts] {
  if {![is_new $inst]} continue
  foreach term [$inst getITerms] {
    mark_touched [$term getNet]
  }
}
puts "fix repair: [llength $changed] cells added or resized"

estimate_parasitics -global_routing
report_scenes fix-repair
report_checks -scenes func_SS -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/fix_repair_setup.txt
report_checks -scenes func_FF -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/fix_repair_hold.txt

save_stage repair
