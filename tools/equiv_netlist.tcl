# laypnr script: the netlist of a layout stage and the job file for eqcheck

source flow/load.tcl
read_db $build/$::env(STAGE).odb

# Scan outputs are left out on both sides, and taps carry no logic.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    $term disconnect
    odb::dbBTerm_destroy $term
  }
}
write_verilog -remove_cells [list $tap_cell] $build/equiv/in/netlist.v

set job [open $build/equiv/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap lib [concat $slow_libs $macro_libs] { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 900"
puts $job "report_json: 'report.json'"
close $job
