# top views for chip integration: the timing view of one corner and, at the
# slow corner, the abstract

source flow/asap7.tcl
source flow/trfe.tcl
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# One corner a session, as for the lane, with the lane's own view of the
# same corner. The kit's typical views carry the slow ones' names but for
# the corner.
switch $corner {
  SS { set libs $slow_libs }
  TT { set libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }] }
  FF { set libs $fast_libs }
  default { error "top views: unknown corner $corner" }
}
foreach lib [concat $libs $macro_libs [list $::env(LANE_LIB)]] {
  read_liberty $lib
}
read_db $::env(SOURCE)

# The functional constraints without their input drivers, whose delay the
# model would otherwise add into every arc from an input.
proc copy_constraints {file channel} {
  set text [open $file]
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> piece]} {
      copy_constraints $piece $channel
    } elseif {![regexp {^\s*set_driving_cell\y} $line]} {
      puts $channel $line
    }
  }
  close $text
}
file mkdir $out/views
set sdc $out/views/trfe_$corner.sdc
set channel [open $sdc w]
copy_constraints $::env(SDC) $channel
close $channel

# The budgets count from the tree's mean arrival, on the parasitics that
# are handed over with the view.
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)
report_parasitic_annotation
puts [format "top views: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
report_clock_latency -digits 1

write_timing_model -library_name trfe_$corner -cell_name trfe $out/trfe_$corner.lib

# Abstract
# Every layer that the top routes on is closed over the whole die but for
# the pins. The keep-out's blockages above those layers would close the
# chip's own layers over the whole die as well, so they are taken out
# before the abstract is written and added to it as they stand.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  regexp {^\w+-(\w+)$} $signal_layers -> highest
  set highest_level [[$tech findLayer $highest] getRoutingLevel]
  set upper {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] <= $highest_level} continue
    lappend upper [format "    LAYER %s ;\n     RECT  %g %g %g %g ;" [$layer getName] \
      {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
    odb::dbObstruction_destroy $obstruction
  }
  set lef $out/trfe.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {[llength $upper] && ![regsub {\n  END\nEND trfe\n} $text "\n[join $upper \n]\n  END\nEND trfe\n" text]} {
    error "top views: no end of the obstructions in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts "top views: abstract with [llength $upper] obstructions above $highest"
}
puts "top views: $corner written to $out"
