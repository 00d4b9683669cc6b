# floorplan of the final revision: the base's frozen floorplan under the new netlist

source flow/load.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $level
read_sdc $::env(SDC)
source $rc_script

# Outline, rows, tracks, pins, macros and keep-outs come from the base. The
# base's other cells and its nets would meet cells of the same names in the
# new netlist, so only the fixed cells other than taps are kept, and the
# taps are made again below by the base's own command.
set frozen $::env(FROZEN_DEF)
set source [open $frozen]
set text [read $source]
close $source
set kept {}
set section ""
set statement ""
set fixed {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(COMPONENTS|NETS|SPECIALNETS)\s+\d+\s*;} $line -> section]} continue
  if {[regexp {^\s*END\s+(COMPONENTS|NETS|SPECIALNETS)\s*$} $line]} {
    if {$section eq "COMPONENTS"} {
      lappend kept "COMPONENTS [llength $fixed] ;" {*}$fixed "END COMPONENTS"
    }
    set section ""
    continue
  }
  if {$section eq ""} {
    lappend kept $line
    continue
  }
  if {$section ne "COMPONENTS"} continue
  append statement " " [string trim $line]
  if {![string match "*;" $statement]} continue
  if {[regexp {\+ (FIXED|FIRM)\M} $statement] && [lindex $statement 2] ne $tap_cell} {
    lappend fixed $statement
  }
  set statement ""
}
set floorplan $build/frozen_floorplan.def
set target [open $floorplan w]
puts $target [join $kept "\n"]
close $target
read_def -floorplan_initialize $floorplan
set block [ord::get_db_block]

# Every port and every macro must have found its frozen place.
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  error "eco floorplan: no place in $frozen for [join $unplaced {, }]"
}
set die [$block getDieArea]
puts [format "eco floorplan: die %.3f x %.3f um, %d ports and %d macros from %s" \
  [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}] [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}] [llength [$block getBTerms]] \
  [llength [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]] $frozen]

# taps, as the base placed them
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_pitch_um \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
