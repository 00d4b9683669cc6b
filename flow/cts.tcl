# clock tree: tree on the registers, SRAM clocks hung on it, port budgets
# against the tree, timing repair at both corners in both modes

source flow/load.tcl
read_stage place
source flow/scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set reports $build/reports
set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a branch of their own, clocked well
# ahead of the registers. Their clock pins come off the net here and go onto
# the register tree once it stands.
set sram_pins {}
foreach term [$clock_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend sram_pins $term
  }
}
foreach term $sram_pins {
  $term disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off $clock_net"

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own beside the nearest ungated leaf buffer,
# fed from that buffer's input, and sized so that its clock pins arrive
# nearest the registers' mean at the slow corner.
proc ungated_leaves {net} {
  set leaves {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      set master [[$term getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set out [[[$term getInst] findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[ungated_leaves $out]
      }
    }
  }
  return $leaves
}

proc arrival_gap {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2 - [mean_clock_arrival clk $scene]}
}

set ::clock_tree_built 1
set leaf_nets [lsort -unique [ungated_leaves $clock_net]]
set db [ord::get_db]
foreach inst [lsort -unique [lmap term $sram_pins { $term getInst }]] {
  set pins [lmap term $sram_pins { if {[$term getInst] ne $inst} continue; set term }]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best {}
  foreach net $leaf_nets {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      lassign [[$term getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance [$term getInst]]
      }
    }
  }
  set leaf [lindex $best 1]
  set feed [[$leaf findITerm A] getNet]
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clock_buffer_$name]
  set net [odb::dbNet_create $block clock_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach term $pins {
    $term connect $net
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  $buffer setLocation [expr {($x + $leaf_x) / 2}] $y
  $buffer setPlacementStatus PLACED

  set pin [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
  set sizes {}
  foreach size $clock_buffers {
    $buffer swapMaster [$db findMaster $size]
    estimate_parasitics -placement
    lappend sizes [list [expr {abs([arrival_gap $pin [lindex $scenes 0]])}] $size]
  }
  lassign [lindex [lsort -real -index 0 $sizes] 0] gap size
  $buffer swapMaster [$db findMaster $size]
  puts [format "cts: %s clocked by %s (%s) beside %s, %.1f ps from the mean" \
    [$inst getName] [$buffer getName] $size [$leaf getName] $gap]
}
global_connect
detailed_placement

# port budgets against the tree
read_modes
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_scenes cts-tree

# design rules, then setup and hold at both corners in both modes
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
report_scenes cts-setup

# Synthesis leans on SLVT, and setup repair adds more. Spare slack goes
# back into higher thresholds first, and setup repair then buys back its
# margin.
if {[report_thresholds cts-setup] > 0.8 * $slvt_limit} {
  repair_timing -recover_power 100
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies cts

# reports
estimate_parasitics -placement
report_scenes cts
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_skew -digits 1 >> $reports/cts_skew.txt
report_clock_latency -digits 1 >> $reports/cts_skew.txt
report_design_area
if {[report_thresholds cts] > $slvt_limit} {
  error "cts: SLVT share over [expr {100 * $slvt_limit}]%"
}

save_stage cts
