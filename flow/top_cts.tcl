# top clock tree: the top's registers on one tree from clk, the six lanes on
# a branch of their own balanced against their insertion delay, pclk on the
# APB side; port budgets against the tree, timing repair at both corners

source flow/load.tcl
read_stage place
source flow/scenes.tcl
source flow/lane_clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# tool settings that the database carries to the later stages
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# lane clock pins off the tree
# The tree builder puts the lanes on a macro tree and pads the registers
# against their insertion delay only coarsely (80 ps too late in a trial).
# The lanes come off the net here and get their own branch once the
# register tree stands.
set lane_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend lane_pins $term
  }
}
foreach term $lane_pins {
  $term disconnect
}
puts "cts: [llength $lane_pins] lane clock pins taken off [$clock_net getName]"

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# lane branch
# A buffer beside the clock pin feeds a tree of the six lane pins alone,
# which the tree builder balances among themselves.
set dbu [$block getDbUnitsPerMicron]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set root [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers end]] clock_lanes_root]
set lane_net [odb::dbNet_create $block clock_lanes]
$lane_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $lane_net
foreach term $lane_pins {
  $term connect $lane_net
}
$root setLocation [expr {$port_x + 2 * $dbu}] $port_y
$root setPlacementStatus PLACED
clock_tree_synthesis -clk_nets [$lane_net getName] -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -no_inverters -max_skew $lane_max_skew -max_slew $clock_max_slew
global_connect

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_lane_balance cts-tree

# register tree delayed for the lanes
balance_lanes cts -placement
global_connect
detailed_placement

# The lane branch and the delay stages are set by hand, so the repairs
# below leave them as they stand.
foreach inst [$block getInsts] {
  if {[string match clock_delay_* [$inst getName]] || [string match *clock_lanes* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# port budgets against the tree
read_modes
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_lane_balance cts-balanced
report_scenes cts-tree

# design rules, then setup and hold at both corners in both modes
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
report_scenes cts-setup

# Synthesis and setup repair lean on SLVT. Spare slack goes back into
# higher thresholds first, and setup repair then buys back its margin.
if {[report_thresholds cts-setup] > 0.8 * $slvt_limit} {
  repair_timing -recover_power 100
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies cts

# reports
estimate_parasitics -placement
report_scenes cts
report_lane_balance cts
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_skew -digits 1 >> $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_design_area
if {[report_thresholds cts] > $slvt_limit} {
  error "cts: SLVT share over [expr {100 * $slvt_limit}]%"
}

save_stage cts
