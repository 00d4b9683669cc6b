# top placement: global, scan stitch, port buffers, timing repair, detailed

source flow/load.tcl
read_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

source flow/stitch.tcl
global_connect

# port buffers
estimate_parasitics -placement
buffer_ports

# Inputs under case analysis get no buffer from buffer_ports, though
# scan_en and test_mode reach every lane and most of the top's flops. Each
# gets one here, and repair_design builds the tree behind it.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] in $clock_ports} continue
  set net [$term getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set first [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[llength [$net getITerms]] == 1 && [string match BUF* [$first getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name input_[$term getName] \
    -net_name [$term getName]_buffered
}

# design rules, then setup at the slow corner with ideal clocks, on a
# legal placement so that the repair sees the wires that stay
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Synthesis and repair lean on SLVT, beyond the specification's share of
# 25%. All spare slack goes back into higher thresholds and smaller cells
# first, and a second repair then buys back a margin on the late paths.
repair_timing -recover_power 100
repair_timing -setup -setup_margin $setup_margin

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
check_supplies place

# reports
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/place_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_checks -path_delay max -from [all_inputs] -digits 1 > $reports/place_inputs.txt
report_checks -path_delay max -to [all_outputs] -digits 1 > $reports/place_outputs.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_wns -digits 1
report_tns -digits 1
report_design_area

# An endpoint or port without a constraint stops the flow here.
check_setup -verbose > $reports/place_constraints.txt
if {[file size $reports/place_constraints.txt]} {
  error "place: constraints leave gaps, see $reports/place_constraints.txt"
}

# Utilization of the west column, over its rows outside the keep-out, and
# of the rest of the top's rows in the band and channels.
set dbu [$block getDbUnitsPerMicron]
set column [dict create rows 0.0 cells 0.0]
set rest [dict create rows 0.0 cells 0.0]
set lane_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  [$inst getBBox] xMin
}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  if {[$box xMax] <= $lane_west} { dict set column rows [expr {[dict get $column rows] + $area}] } \
  else { dict set rest rows [expr {[dict get $rest rows] + $area}] }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[lindex [$inst getLocation] 0] < $lane_west} { dict set column cells [expr {[dict get $column cells] + $area}] } \
  else { dict set rest cells [expr {[dict get $rest cells] + $area}] }
}
foreach {name part} [list "west column" $column "band and channels" $rest] {
  puts [format "place: %s, %.0f um2 of cells in %.0f um2 of rows, %.1f%%" $name \
    [dict get $part cells] [dict get $part rows] [expr {100.0 * [dict get $part cells] / [dict get $part rows]}]]
}

# cells by threshold voltage
set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "place: %-2s %6d cells, %4.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}

# Static drop, an estimate: the top's cells at the slow corner with the
# default activity, and each lane at the power of its own placed database,
# the macros' stated power included. The grid is fed along every M7 strap,
# as the sign-off feeds it over the supply pins.
set channel [open $::env(LANE_POWER)]
set text [read $channel]
close $channel
if {![regexp {power_mw\s+(\S+)} $text -> lane_mw]} {
  error "place: no lane power in $::env(LANE_POWER)"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * $lane_mw}]
  }
}
puts [format "place: drop estimate with %.1f mW in each lane" $lane_mw]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $reports/place_ir_$net.csv
}

save_stage place
