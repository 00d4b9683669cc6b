# scan chains, stitched by place after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock domain of a flop is the port that its clock comes from, through
# clock gates, buffers and inverters.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# The database escapes the brackets of a name (stage\[0\]), which the
# patterns are not written for.
proc first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $root]} {
    error "stitch: [$inst getName] is clocked from '$root', which has no chains"
  }
  dict lappend domains $root $inst
}

# Each domain's flops are shared out west to east over its chains. A chain
# runs north up the west half of its share in bands and comes back south in
# the east half, so that both its ends lie near the south edge.
set band [expr {round(4.0 * $dbu)}]
dict for {root chains} $scan_chains {
  if {![dict exists $domains $root]} {
    error "stitch: no scan flops clocked from $root"
  }
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $root] {
    list $inst {*}[$inst getLocation]
  }]]
  set share [expr {double([llength $flops]) / [llength $chains]}]
  set first 0
  foreach chain $chains {
    set last [expr {round($share * ([lsearch $chains $chain] + 1)) - 1}]
    set group [lrange $flops $first $last]
    set first [expr {$last + 1}]

    set middle [lindex [lsort -integer [lmap flop $group { lindex $flop 1 }]] [expr {[llength $group] / 2}]]
    set up {}
    set down {}
    foreach flop $group {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      if {$x < $middle} {
        lappend up [list $inst [expr {$row % 2 ? -$x : $x}] $row]
      } else {
        lappend down [list $inst [expr {$row % 2 ? $x : -$x}] $row]
      }
    }
    set order [concat \
      [lsort -integer -index 2 [lsort -integer -index 1 $up]] \
      [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $down]]]
    set order [lmap entry $order { lindex $entry 0 }]

    # no chain may end on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [first_stage [lindex $order $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "stitch: chain $chain holds synchronizers only"
    }
    set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]

    # scan input, flop to flop on QN, scan output
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_in_$chain]
      $input connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $qn connect $net
      }
    }
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads [lmap term [$tied getITerms] { if {[$term isOutputSignal]} continue; set term }]
      if {![llength $loads]} {
        foreach term [$tied getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts "stitch: chain $chain of $root holds [llength $order] flops"
  }
}
