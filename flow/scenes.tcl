# timing scenes: every mode at the slow and the fast corner

foreach lib $fast_libs {
  read_liberty $lib
}

# The SRAMs have a typical view only, which serves both corners under the
# constraints' wider derate.
proc read_modes {} {
  foreach {mode sdc} $::modes {
    read_sdc -mode $mode $sdc
  }
}
read_modes

foreach {mode sdc} $modes {
  define_scene ${mode}_SS -mode $mode -liberty [concat $slow_libs $macro_libs]
  define_scene ${mode}_FF -mode $mode -liberty [concat $fast_libs $macro_libs]
}
set scenes [lmap {mode sdc} $modes { list ${mode}_SS ${mode}_FF }]
set scenes [concat {*}$scenes]

# worst setup and hold slack, and setup TNS, of each scene
proc report_scenes {stage} {
  foreach scene $::scenes {
    puts [format "%s: %-9s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# cells by threshold voltage, with fill, taps and macros left out
proc report_thresholds {stage} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {vt count} $counts {
    puts [format "%s: %-2s %6d cells, %4.1f%%" $stage $vt $count [expr {100.0 * $count / $total}]]
  }
  return [expr {double([dict get $counts SL]) / $total}]
}
