# finish: final checks of the routed lane, its database, DEF and netlist

source flow/load.tcl
read_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "route"}]
set reports $build/reports

check_placement -verbose
check_supplies finish

set antennas [check_antennas -report_file $reports/finish_antennas.txt]
drt::check_drc -output_file $reports/finish_drc.rpt
set markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
puts "finish: $antennas antenna violations, $markers router markers"
if {$antennas || $markers} {
  error "finish: the routed lane breaks design rules, see $reports/finish_drc.rpt"
}

save_stage final

# Netlist without the cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

report_design_area

# views for the GDS merge
set channel [open $build/final_views.txt w]
puts $channel "tech $layer_tech"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $channel "lef $lef"
}
foreach gds $cell_gds {
  puts $channel "gds $gds"
}
foreach pattern $empty_cells {
  puts $channel "empty $pattern"
}
close $channel
