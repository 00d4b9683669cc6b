# Flat timing of the routed top with every routed lane inside it

source flow/asap7.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

set failures {}
proc fail {what} {
  lappend ::failures $what
  puts "flat: $::corner $::mode FAIL $what"
}

# inputs
set sdc constraints/trfe.$mode.sdc
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(LANE_NETLIST) $::env(LANE_SPEF) $sdc]
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    puts "flat: $corner $mode FAIL input $file is missing or empty"
    exit 2
  }
}
file mkdir $reports
set prefix $reports/flat_${mode}_$corner

# One corner a session, so that no clock latency of the other corner
# leaks into this one's.
switch $corner {
  SS { set libs $slow_libs }
  FF { set libs $fast_libs }
  default {
    puts "flat: $corner $mode FAIL unknown corner"
    exit 2
  }
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# netlists, with the lanes kept as hierarchy
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier trfe

# The linker gives every lane after the first a module of its own name.
set lanes [lsort [lmap cell [get_cells -filter "ref_name =~ trfe_lane*" *] { get_full_name $cell }]]
if {[llength $lanes] != 6} {
  fail "[llength $lanes] lane instances found, 6 expected: $lanes"
}

# parasitics: every lane's own under its instance, then the top's
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
read_spef $::env(TOP_SPEF)

# A driver that loads nothing, such as an unused SRAM output bit, an
# adder's spare output or an unused input port, has no wire to extract.
proc loaded {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  if {![llength $object]} { return 1 }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} { return 0 }
  set others [lmap pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] eq [get_full_name $object]} continue
    set pin
  }]
  set ports [lmap port [get_ports -quiet -of_objects $net] {
    if {[get_full_name $port] eq [get_full_name $object]} continue
    set port
  }]
  expr {[llength $others] + [llength $ports] > 0}
}

# Names that a report lists, one a line, under its heading
proc listed {text heading} {
  set names {}
  set inside 0
  foreach line [split $text \n] {
    if {[regexp $heading $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    } elseif {$inside && [string trim $line] ne ""} {
      set inside 0
    }
  }
  return $names
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open $prefix.annotation.txt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation count in the timer's report"
  set missing 0
  set partial 0
}
set unannotated [lmap name [listed $annotation {^Found \d+ unannotated drivers}] {
  if {![loaded $name]} continue
  set name
}]
set partial_names [listed $annotation {^Found \d+ partially unannotated drivers}]
puts "flat: $corner $mode parasitics: $missing drivers without, [llength $unannotated] of them loaded, $partial in part"
if {[llength $unannotated] || $partial} {
  fail "parasitics missing on [llength $unannotated] loaded nets and partial on $partial, such as\
    [lrange [concat $unannotated $partial_names] 0 4] (see $prefix.annotation.txt)"
}

# Port budgets count from the tree's mean arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# unconstrained endpoints, but for input ports that drive nothing
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set channel [open $prefix.unconstrained.txt w]
puts $channel $unconstrained
close $channel
set endpoints [listed $unconstrained {unconstrained endpoints}]
set open_inputs [lmap name $endpoints {
  if {[loaded $name]} continue
  set name
}]
set endpoints [lmap name $endpoints {
  if {$name in $open_inputs} continue
  set name
}]
puts "flat: $corner $mode [llength $endpoints] unconstrained endpoints, and [llength $open_inputs] inputs that drive nothing"
if {[llength $endpoints]} {
  fail "[llength $endpoints] unconstrained endpoints, such as [lrange $endpoints 0 4] (see $prefix.unconstrained.txt)"
}

# registers and macros by level
set registers [dict create top {}]
foreach lane $lanes {
  dict set registers $lane {}
}
foreach cell [all_registers] {
  set name [get_full_name $cell]
  set level top
  foreach lane $lanes {
    if {[string match $lane/* $name]} { set level $lane }
  }
  dict lappend registers $level $cell
}
proc level {pin} {
  foreach lane $::lanes {
    if {[string match $lane/* [get_full_name $pin]]} { return $lane }
  }
  return top
}

# Kind of a path by the levels at its ends
proc kind {end} {
  set from [level [get_property $end startpoint]]
  set to [level [get_property $end endpoint]]
  if {$from eq "top" && $to eq "top"} { return top }
  if {$from eq "top"} { return top-lane }
  if {$to eq "top"} { return lane-top }
  if {$from eq $to} { return lane }
  return lane-lane
}

proc one_line {end} {
  format "%8.1f ps  %-9s %s -> %s" [get_property $end slack] [kind $end] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Worst slack over a set of paths; a set with no path gives nothing.
proc worst {ends} {
  set slacks [lmap end $ends { get_property $end slack }]
  if {![llength $slacks]} { return "" }
  tcl::mathfunc::min {*}$slacks
}

set lane_cells [concat {*}[lmap lane $lanes { dict get $registers $lane }]]
set top_cells [dict get $registers top]
foreach {side check} {max setup min hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violators [llength [lmap end [find_timing_paths -path_delay $side -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $end slack] >= 0} continue
    set end
  }]]
  puts [format "flat: %s %-5s %-5s worst %8.1f ps  tns %10.1f ps  %d violating endpoints" \
    $corner $mode $check $wns $tns $violators]
  if {$wns < 0} {
    fail [format "%s slack %.1f ps, %d endpoints" $check $wns $violators]
  }

  # worst slack by the levels that a path joins
  set groups [list \
    inputs   [list -from [all_inputs]] \
    outputs  [list -to [all_outputs]] \
    top      [list -from $top_cells -to $top_cells] \
    top-lane [list -from $top_cells -to $lane_cells] \
    lane-top [list -from $lane_cells -to $top_cells]]
  foreach lane $lanes {
    set others [concat {*}[lmap other $lanes { if {$other eq $lane} continue; dict get $registers $other }]]
    lappend groups "$lane inside" [list -from [dict get $registers $lane] -to [dict get $registers $lane]]
    lappend groups "$lane-lane" [list -from [dict get $registers $lane] -to $others]
  }
  set crossing {}
  foreach {group options} $groups {
    set ends [find_timing_paths -path_delay $side {*}$options -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    set slack [worst $ends]
    if {[string match {*-*} $group]} {
      lappend crossing {*}$ends
    }
    if {$slack eq ""} {
      puts [format "flat: %s %-5s %-5s %-15s no path" $corner $mode $check $group]
    } else {
      puts [format "flat: %s %-5s %-5s %-15s %8.1f ps" $corner $mode $check $group $slack]
    }
  }

  # the ten worst paths, and the ten worst that cross a lane edge
  set worst_ends [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack] 0 9]
  set crossing [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $crossing] 0 9]
  foreach {title ends} [list "worst $check paths" $worst_ends "worst $check paths across a lane edge" $crossing] {
    puts "flat: $corner $mode $title"
    foreach end $ends {
      puts "flat:   [one_line $end]"
    }
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $prefix.$check.txt
  report_checks -path_delay $side -through [get_pins -of_objects [get_cells $lanes]] -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 > $prefix.$check.lanes.txt
}

# clock tree across the levels
with_output_to_variable skew { report_clock_skew -digits 1 }
with_output_to_variable latency { report_clock_latency -digits 1 }
set channel [open $prefix.skew.txt w]
puts $channel $skew
puts $channel $latency
close $channel
set figures [dict create]
set edges ""
foreach line [split "$skew\n$latency" \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set edges ""
  } elseif {[regexp {^(\w+) -> \w+$} $line -> edges]} {
  } elseif {[regexp {^\s*(\S+) setup skew$} $line -> value]} {
    dict set figures $clock skew $value
  } elseif {$edges eq "rise" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
    dict set figures $clock insertion "$early to $late"
  }
}
dict for {clock values} $figures {
  if {![dict exists $values skew] || ![dict exists $values insertion]} {
    fail "no skew or insertion delay of $clock in the timer's report"
    continue
  }
  puts "flat: $corner $mode clock $clock setup skew [dict get $values skew] ps, insertion [dict get $values insertion] ps"
}

if {[llength $failures]} {
  puts "flat: $corner $mode FAIL, [llength $failures] problems"
  exit 1
}
puts "flat: $corner $mode PASS"
exit 0
