# placement: global, scan stitch, design rule repair, detailed

source flow/load.tcl
read_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

source flow/stitch.tcl
global_connect

# port buffers and design rules
estimate_parasitics -placement
buffer_ports

# Inputs under case analysis get no buffer from buffer_ports, so they get one
# here, and repair_design builds the tree behind it.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] in $clock_ports} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name input_[$term getName] -net_name [$term getName]_buffered
}

repair_design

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

# Static drop with the macros' stated power on top of their Liberty power;
# switching activity is the default one, so this is an estimate.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_extra_mw $master]} continue
  with_output_to_variable text { report_power -instances [get_cells [$inst getName]] }
  set liberty [lindex [string trim $text] end-1]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + 1e-3 * [dict get $macro_extra_mw $master]}]
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports/place_ir_$net.csv
}

save_stage place
