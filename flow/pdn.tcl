# power grid: rails, straps and supply pins

source flow/load.tcl
read_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
set below M2
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -extend_to_boundary
  add_pdn_connect -grid core -layers [list $below $layer]
  set below $layer
}

# The core straps run on over the macros and join their supply pins. A
# macro grid with straps of its own would cut them there and leave the
# macros unfed.
define_pdn_grid -name macros -macro -default -halo 0
add_pdn_connect -grid macros -layers [list $macro_supply_layer [lindex $straps 0]]

pdngen

# Macro supply vias
# The macros' M4 supply pins are 96 nm tall, and the via that pdngen fits
# into a pin and a strap takes the pin's height. The macros have no layout,
# so the via's own M4 stands alone in the GDS, and an M4 shape 96 nm tall
# breaks the deck's rule against even multiples of M4's minimum width. Each
# such via is cut down to one row of cuts in an M4 shape of three minimum
# widths, which stays inside the pin.
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m4_width [$m4 getWidth]
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[$params getBottomLayer] ne $m4} continue
  set height [expr {[$params getYCutSize] * [$params getNumCutRows] \
    + [$params getYCutSpacing] * ([$params getNumCutRows] - 1) + 2 * [$params getYBottomEnclosure]}]
  if {$height % (2 * $m4_width) != 0} continue
  $params setNumCutRows 1
  $params setYBottomEnclosure [expr {(3 * $m4_width - [$params getYCutSize]) / 2}]
  $via setViaParams $params
  puts "pdn: [$via getName] cut to one row, M4 [expr {3 * $m4_width}] tall"
}

# The signal wires that reach a macro's pins end 24 nm outside its edge,
# on the same tracks as the supply pins. A supply via at the end of a pin
# then stands nearer to them in the GDS than the deck's 40 nm end-to-end
# spacing. Where a strap covers only the end of a pin, pdngen also takes the
# kit's fixed via, whose M4 is 96 nm tall and cannot be cut down. Vias that
# close to a macro's edge are removed, and every pin keeps its other strap
# crossings.
set block [ord::get_db_block]
set edge_clearance [expr {$m4_width + 40}]
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      if {[[$box getBlockVia] getBottomLayer] ne $m4} continue
      foreach macro $macro_boxes {
        if {[$box xMin] < [$macro xMin] || [$box xMax] > [$macro xMax] \
          || [$box yMin] < [$macro yMin] || [$box yMax] > [$macro yMax]} continue
        if {min([$box xMin] - [$macro xMin], [$macro xMax] - [$box xMax]) < $edge_clearance} {
          puts "pdn: $net via at [$box xMin] [$box yMin] removed beside a macro edge"
          odb::dbSBox_destroy $box
        }
        break
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
