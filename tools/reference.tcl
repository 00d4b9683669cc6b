# gatesyn script: the RTL as the reference of the equivalence check

set top $::env(TOP)
set out $::env(OUT)
source flow/asap7.tcl

set_thread_count $::env(THREADS)
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs {*}$::env(EXTRA_LIBS)

set rtl_options [list -top $top -include rtl]
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# The stitched chains drive the scan outputs, which the RTL ties off.
remove_ports scan_out
write_reference -findings $out/ref.found $out/ref.v
