# lane clock balance and skew of the routed top, on extracted wires

source flow/load.tcl
read_stage route
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/lane_clock.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_lane_balance route-balance
report_clock_skew -digits 1
report_clock_latency -digits 1
