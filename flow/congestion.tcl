# congestion map of a level's global route, as figures per gcell

source flow/asap7.tcl
set level $::env(LEVEL)
source flow/$level.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# The map needs the router's own grid, so the nets are routed again here
# with the level's layers and adjustments.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion
gui::dump_heatmap Routing $::env(MAP)

# outline and macros, for the picture drawn from the map
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open [file rootname $::env(MAP)]_outline.txt w]
set die [$block getDieArea]
puts $channel [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel [format "macro %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
}
close $channel
