# scan: every flop swapped for its scan twin

source flow/load.tcl
read_stage pdn

# The stock scan insertion fails on ASAP7, so the swap is done on the
# database. The twin has more pins than the flop, which swapMaster refuses,
# so it is made anew under the flop's name, on the flop's D, CLK and QN nets.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} continue
  if {![dict exists $scan_twins $base]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $base]} {
      lappend plain [$inst getName]
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}
global_connect
if {[llength $plain]} {
  error "scan: flops with no scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped to their scan twins, scan inputs open until the stitch"

save_stage scan
