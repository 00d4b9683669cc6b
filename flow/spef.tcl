# parasitics of a routed level for the hand-off, one file a corner

source flow/asap7.tcl
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

# A Liberty file sets the units of the kit's wire and via values.
read_liberty [lindex $slow_libs 0]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# The extraction rules hold no via resistance, so the cuts take the kit's
# values. The settings are sign-off's, so the chip's timing repeats
# sign-off's. The router's own extractor read 10% more capacitance on the
# lane's nets.
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The rules hold a single model, so every corner has the same parasitics.
# They are written once for each corner all the same, since a chip's timer
# reads them by corner.
foreach corner {SS TT FF} {
  write_spef $out/${level}_$corner.spef
}
puts "spef: $level written to $out"
