# gatesyn script for one level; the Makefile passes the level in the environment

set top $::env(TOP)
set out $::env(OUT)
source flow/asap7.tcl

set_thread_count $::env(THREADS)

# libraries, standard cells first for the units
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs {*}$::env(EXTRA_LIBS)
set_dont_use $dont_use_cells
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$::env(EXTRA_LEFS)
set_tie_cells -high [lrange $tie_cells 0 1] -low [lrange $tie_cells 2 3]

# Registers pair one to one with the RTL and keep its polarity, so that the
# sign-off's register checks and the equivalence proof can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set rtl_options [list -top $top -include rtl]
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Synthesis aims 5% beyond the layout's late derate, so that placement and
# the clock tree find some room left on the paths that it builds just in time.
set_timing_derate -late 1.10 -cell_delay

synthesize -effort high -stages $out/synth_stages

# reports and netlist
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_estimate > $out/reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/reports/synth_paths.txt
write_netlist $out/synth.v
