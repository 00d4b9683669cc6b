# global route: routes on the gcell grid, congestion, repair on the routed
# wires

source flow/load.tcl
read_stage cts
set ::clock_tree_built 1
source flow/scenes.tcl
set_wire_rc -clock -layer $clock_wire_layer
set reports $build/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# A route with overflow stops the stage, and the congestion report says
# where.
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose

# setup and hold on the routed wires
estimate_parasitics -global_routing
report_scenes global-route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
check_placement -verbose
check_supplies global_route

# reports
estimate_parasitics -global_routing
report_scenes global-route-repaired
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt
report_clock_skew -digits 1 > $reports/global_route_skew.txt
report_clock_latency -digits 1 >> $reports/global_route_skew.txt
report_design_area
if {[report_thresholds global-route] > $slvt_limit} {
  error "global route: SLVT share over [expr {100 * $slvt_limit}]%"
}
write_guides $build/global_route.guide

save_stage global_route
