# ECO on the routed database: slew and capacitance repair on extracted wires

source flow/load.tcl
read_stage route
set ::clock_tree_built 1
source flow/scenes.tcl
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The timer leaves nets under case analysis untimed, so the repairs of the
# flow never saw slew on the scan enable's tree, which the sign-off checks
# in every mode. The functional mode drops its case analysis here while the
# repair runs, and a small margin covers the two extractions' difference.
set eco_slew_margin 5
set eco_cap_margin 5

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.txt

# Only new and resized cells may move.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Release 1.1 keeps the final revision's slack at sign-off at least at
# release 1.0's. The lane's latest paths run through the correction stage,
# and this extraction reads them about 7 ps below the sign-off, so the lane
# gets 40 ps of setup margin here, without new SLVT cells. Spare slack then
# goes back into smaller cells. The top's closest hold ends are the APB
# inputs at the fast corner, which get 10 ps.
set eco_setup_margin [dict get {trfe_lane 40 trfe 0} $level]
set eco_hold_margin [dict get {trfe_lane 0 trfe 10} $level]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}
if {$eco_setup_margin > 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_vt_swap
  repair_timing -recover_power 100 -setup_margin $eco_setup_margin
}
if {$eco_hold_margin > 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# The repairs find no threshold to give back at the lane, where synthesis
# built the correction stage largely from SLVT cells: the stage goes back
# to LVT cell by cell where the paths keep vt_recovery_floor of setup slack
# (flow/vt_recovery.tcl). The lane's worst path reads about 42 ps here, so
# a floor of 60 ps leaves it and the lane's sign-off slack as they were.
set vt_recovery_floor [dict get {trfe_lane 60 trfe 0} $level]
if {$vt_recovery_floor > 0} {
  source flow/vt_recovery.tcl
  vt_recovery $vt_recovery_floor
}

# A threshold swap keeps the cell's outline, pins and wires, so only new
# and resized cells move and get new wires.
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name]} {
    set before [dict get $masters $name]
    if {$before eq $master} {
      continue
    }
    if {[regsub {_(R|L|SL)$} $before {}] eq [regsub {_(R|L|SL)$} $master {}]} {
      incr swapped
      continue
    }
  }
  lappend changed $inst
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added or resized, $swapped threshold swaps"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net at a changed cell are routed again.
set touched [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"

set fillers {}
foreach vt $vt_flavours {
  foreach cell $filler_cells {
    lappend fillers [regsub {_R$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies eco
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/eco_antennas.txt]
puts "eco: $antennas antenna violations"

save_stage eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes eco
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.txt
