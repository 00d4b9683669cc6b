# start of every stage: kit, level settings and timing views

source flow/asap7.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl

set_thread_count $::env(THREADS)

foreach lib [concat $slow_libs $macro_libs $::env(EXTRA_LIBS)] {
  read_liberty $lib
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

proc read_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(SDC)
  source $::rc_script
  set_dont_use $::dont_use_cells
}
