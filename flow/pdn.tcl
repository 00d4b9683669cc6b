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

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
