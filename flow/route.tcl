# detailed route: fill, routing on the global route's guides, antennas

source flow/load.tcl
read_stage global_route
set ::clock_tree_built 1
source flow/scenes.tcl
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

# Decap cells carry M1 obstructions, so the rows are filled before the
# router runs rather than after it, where a decap could land on a wire.
# Each gap takes fill of its neighbours' threshold implant.
set fillers {}
foreach vt $vt_flavours {
  foreach cell $filler_cells {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies route

read_guides $build/global_route.guide
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "route: $antennas antenna violations"

save_stage route

# Timing on extracted wires, after the database is written, because the
# extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes route
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
report_clock_skew -digits 1 > $reports/route_skew.txt
report_clock_latency -digits 1 >> $reports/route_skew.txt
