# hand-off constraints of a routed level in one mode, as the timer reads them

source flow/load.tcl
set ::clock_tree_built 1
read_stage final
regexp {\.(\w+)\.sdc$} $::env(SDC) -> mode
set out $build/handoff
file mkdir $out

# The project's SDC sources the sign-off command's helper for the port
# budgets. The written copy holds their values instead, so it reads alone.
write_sdc -digits 3 $out/$level.$mode.sdc
puts "handoff: $level $mode written to $out"
