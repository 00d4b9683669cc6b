# top global route: routes on the gcell grid, congestion, repair on the
# routed wires with the SLVT share held, lane clock balance

source flow/load.tcl
read_stage cts
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/lane_clock.tcl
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
report_lane_balance global-route
global_route -start_incremental

# The routed clock wires move the lanes against the top's registers, so the
# delay chain in front of the register tree is set again on them.
balance_lanes global-route -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin

# Setup repair on the routed wires reaches for SLVT again. Spare slack goes
# back into higher thresholds, and the repair then buys back its margin.
if {[report_thresholds global-route-setup] > 0.8 * $slvt_limit} {
  repair_timing -recover_power 100
  repair_timing -setup -setup_margin $route_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
check_placement -verbose
check_supplies global_route

# reports
estimate_parasitics -global_routing
report_scenes global-route-repaired
report_lane_balance global-route-repaired
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/global_route_setup.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/global_route_setup_ends.txt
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
