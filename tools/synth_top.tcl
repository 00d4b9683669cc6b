# gatesyn script for the top, with the lanes as black boxes bound to their views

set out $::env(OUT)
source flow/asap7.tcl

set_thread_count $::env(THREADS)

# libraries, standard cells first for the units, then the lane's slow view
read_liberty {*}$slow_libs
read_liberty $::env(LANE_LIB)
set_dont_use $dont_use_cells
read_lef $tech_lef {*}$cell_lefs $::env(LANE_LEF)
set_tie_cells -high [lrange $tie_cells 0 1] -low [lrange $tie_cells 2 3]

# Registers pair one to one with the RTL and keep its polarity, for the
# sign-off's register checks and the equivalence proof.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources; the lane's own text only declares the box
read_rtl -top trfe -include rtl -blackbox trfe_lane {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# A revision's settings may ask synthesis to aim beyond the layout's late
# derate, as the lane's synthesis does.
if {$::env(AIM_DERATE) ne ""} {
  set_timing_derate -late $::env(AIM_DERATE) -cell_delay
}

synthesize -effort high -stages $out/synth_stages

# reports and netlist
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/reports/synth_paths.txt
write_netlist $out/synth.v
