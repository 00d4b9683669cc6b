# functional ECO, netlist: the changed cones of the new synthesis copied into
# the released routed top, the old cones swept

source flow/load.tcl
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# Fill goes now, to leave room for the new cells; the route stage places it
# again.
remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}

# Every new cell is marked, and so is every net whose pins change, so that
# the later stages know what may move and what must be routed again.
proc mark_touched {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [odb::dbBoolProperty_find $net fix_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net fix_touched 1
  }
}

# The database keeps bus brackets in instance names escaped, as the DEF
# writes them; a new register's name from the netlist gets the same form, or
# its pins lose their parasitics at sign-off.
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc new_inst {name master_name} {
  set name [db_name $name]
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "fix netlist: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "fix netlist: $name is already in the database"
  }
  set inst [odb::dbInst_create $::block $master $name]
  odb::dbBoolProperty_create $inst fix_new 1
  return $inst
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "fix netlist: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set term [[find_inst $inst_name] findITerm $pin]
  if {$term eq "NULL"} {
    error "fix netlist: $inst_name has no pin $pin"
  }
  return $term
}

# procedures of the edit that scripts/eco_cones.py writes

# A new register keeps the names of the registers on its own clock, and the
# placement hangs it on the clock net of the nearest one.
# New registers are made as their scan twins at once, as the released
# flops were; the placement stitches them into the chains.
proc fix_register {name master siblings} {
  if {[regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base vt] && [dict exists $::scan_twins $base]} {
    set master [dict get $::scan_twins $base]_ASAP7_75t_$vt
  }
  set inst [new_inst $name $master]
  odb::dbStringProperty_create $inst fix_clock $siblings
  incr ::registers_added
}

proc fix_cell {name master} {
  new_inst $name $master
}

proc fix_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "fix netlist: net $name is already in the database"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  mark_touched $net
}

proc fix_named {name} {
  return [$::block findNet $name]
}

# An input port of the released top meets a buffer before any logic, and
# the new logic reads the buffer's output as the released logic does.
proc fix_port {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    error "fix netlist: no port $name"
  }
  set net [$term getNet]
  set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# The net on a register's, clock gate's or macro's output; an output that
# drove nothing gets a net of its own.
proc fix_pin {inst_name pin} {
  set term [find_iterm $inst_name $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$::block makeNewNetName]]
    $net setSigType SIGNAL
    $term connect $net
  }
  return $net
}

proc fix_connect {inst_name pin net} {
  [find_iterm $inst_name $pin] connect $net
  mark_touched $net
}

proc fix_rewire {inst_name pin net} {
  set term [find_iterm $inst_name $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    mark_touched $old
    lappend ::orphans $old
  }
  $term connect $net
  mark_touched $net
  incr ::ends_rewired
}

proc fix_port_rewire {name net} {
  set term [$::block findBTerm $name]
  set old [$term getNet]
  $term disconnect
  mark_touched $old
  lappend ::orphans $old
  $term connect $net
  mark_touched $net
  incr ::ends_rewired
}

# edit
set registers_added 0
set ends_rewired 0
set orphans {}
source $::env(FIX_EDIT)

# Sweep: a combinational cell whose outputs drive nothing goes, and the
# nets into it are looked at again. Registers, clock gates and macros stay.
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 1
    }
  }
  return 0
}

set sequential_masters {^(DFF|SDF|ASYNC|DHL|DLL|ICG)}
set removed {}
set queue [lmap net $orphans { $net getName }]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_load $net]} continue
  set driver {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} continue
  set master [$driver getMaster]
  if {[$master getType] ne "CORE" || [regexp $sequential_masters [$master getName]]} continue
  set dead 1
  set inputs {}
  foreach term [$driver getITerms] {
    set other [$term getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    if {[$term isOutputSignal] && [has_load $other]} {
      set dead 0
    } elseif {[$term isInputSignal]} {
      lappend inputs $other
    }
  }
  if {!$dead} continue
  lappend removed [$driver getName]
  set outputs {}
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend outputs [$term getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach other $outputs {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      odb::dbNet_destroy $other
    }
  }
  foreach other $inputs {
    mark_touched $other
    lappend queue [$other getName]
  }
}

global_connect
check_supplies fix_netlist

# counts
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    incr added
  }
}
set channel [open $reports/fix_netlist_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "fix netlist: $added cells added, [llength $removed] removed,\
  $registers_added registers added, $ends_rewired ends rewired"

save_stage netlist
