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

# Every supply pin is on a net of its kind, and every supply net is joined
# to the grid.
proc check_supplies {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set kind [[$term getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open [$inst getName]/[[$term getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins on no supply net, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
