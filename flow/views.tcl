# lane views for the top: abstract and the timing view of one corner, from
# the placed or the routed lane

source flow/asap7.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, the fast view would get the
# slow clock to output and hide hold at the top. The kit's typical views
# carry the slow ones' names but for the corner.
switch $corner {
  SS { set libs $slow_libs }
  TT { set libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] }
  FF { set libs $fast_libs }
  default { error "views: unknown corner $corner" }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(SOURCE)

# The functional constraints without their input drivers, which would add
# their own delay into every arc. The top drives the lane pins itself.
proc copy_constraints {file channel} {
  set text [open $file]
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> piece]} {
      copy_constraints $piece $channel
    } elseif {![regexp {^\s*set_driving_cell\y} $line]} {
      puts $channel $line
    }
  }
  close $text
}
set sdc $views/trfe_lane_$corner.sdc
set channel [open $sdc w]
copy_constraints $::env(SDC) $channel
close $channel

# The placed lane's wires are estimated and its clock is ideal. In the
# routed lane the budgets count from the tree's mean arrival, and the wires
# are extracted.
set wires $::env(WIRES)
if {$wires eq "extracted"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
source $rc_script
switch $wires {
  estimated { estimate_parasitics -placement }
  extracted { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing }
  default { error "views: wires $wires, expected estimated or extracted" }
}
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
report_clock_latency -digits 1

write_timing_model -library_name trfe_lane_$corner -cell_name trfe_lane $views/trfe_lane_$corner.lib

# The abstract closes M1 to M5 over the whole lane but for its pins, so the
# top crosses it on M6 and M7 alone.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/trfe_lane.lef

  # Power of one lane for the top's drop estimate: the cells at the default
  # activity and the macros at their Liberty power plus the stated extra.
  source flow/trfe_lane.tcl
  with_output_to_variable text { report_power }
  if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    error "views: no total in the power report"
  }
  set added 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_extra_mw $master]} {
      set added [expr {$added + [dict get $macro_extra_mw $master]}]
    }
  }
  set channel [open $views/trfe_lane_power.txt w]
  puts $channel [format "power_mw %.3f" [expr {1e3 * $total + $added}]]
  close $channel
  puts [format "views: lane power %.3f mW, %.3f mW of it added to the macros" [expr {1e3 * $total + $added}] $added]
}
