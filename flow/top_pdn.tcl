# top power grid: rails, straps over the lanes and supply pins on M7

source flow/load.tcl
read_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell grid
# The M5 straps come in sets fitted to the channels, the west column and the
# band (flow/top_straps.tcl). The lanes' obstructions cut them, so they serve
# the top's own rows alone. M6 and M7 run on over the lanes.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
source flow/top_straps.tcl
foreach strap_set [m5_strap_sets [ord::get_db_block]] {
  lassign $strap_set centre pitch count
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $pitch -offset $centre -number_of_straps $count
}
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

# The lanes' supply pins are their M5 straps, which the M6 straps cross. A
# lane grid with straps of its own would cut the top's straps over it.
define_pdn_grid -name lanes -macro -cells $lane_master -halo 0
add_pdn_connect -grid lanes -layers {M5 M6}

pdngen

# The top's core is the whole die, so pdngen also makes pins of the rails
# and the M6 straps where they meet the die edge. Each supply pin is made
# again from its M7 shapes alone, so the M7 straps are the only feed.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer $supply_pin_layer]
foreach net {VDD VSS} {
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer} {
          lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $term]
      foreach box $kept {
        odb::dbBox_create $pin $pin_layer {*}$box
      }
      $pin setPlacementStatus FIRM
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
