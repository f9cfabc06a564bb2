set top $::env(ETU_VIEWS_TOP)
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# netlist ports
set ports {}
set stream [open $::env(ETU_VIEWS_PORTS)]
foreach line [split [string trim [read $stream]] "\n"] {
  dict set ports [lindex $line 0] [lindex $line 1]
}
close $stream

set supplies {}
foreach {name type} $::env(ETU_VIEWS_SUPPLIES) {
  dict set supplies $name $type
}

# abstract
read_lef $::env(TECH_LEF)
read_lef $::env(ETU_VIEWS_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "lef: no macro $top in $::env(ETU_VIEWS_LEF)"
} else {
  dict for {name direction} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "lef: port $name of the netlist has no pin"
    } elseif {[string tolower [$mterm getIoType]] ne $direction} {
      fail "lef: pin $name is [$mterm getIoType], the netlist has $direction"
    } elseif {[llength [$mterm getMPins]] == 0} {
      fail "lef: pin $name has no shape"
    }
  }
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[dict exists $supplies $name]} {
      continue
    }
    if {![dict exists $ports $name]} {
      fail "lef: pin $name is not a port of the netlist"
    }
  }
  dict for {name type} $supplies {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "lef: no supply pin $name"
      continue
    }
    if {[$mterm getSigType] ne $type} {
      fail "lef: supply pin $name has USE [$mterm getSigType], expected $type"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $::env(ETU_VIEWS_SUPPLY_LAYER)} {
          incr shapes
        }
      }
    }
    if {$shapes == 0} {
      fail "lef: supply pin $name has no shape on $::env(ETU_VIEWS_SUPPLY_LAYER)"
    } else {
      puts "views-check: supply pin $name ($type) has $shapes shapes on $::env(ETU_VIEWS_SUPPLY_LAYER)"
    }
  }
  puts "views-check: [llength [$master getMTerms]] pins of $top read from $::env(ETU_VIEWS_LEF)"
}

# timing models
foreach corner {slow fast} {
  set path $::env(ETU_VIEWS_[string toupper $corner]_LIB)
  if {![file exists $path]} {
    fail "liberty: no $corner view $path"
    continue
  }
  read_liberty $path
  set library [sta::find_liberty ${top}_$corner]
  if {$library eq "NULL" || $library eq ""} {
    fail "liberty: no library ${top}_$corner in $path"
    continue
  }
  set cell [$library find_liberty_cell $top]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "liberty: no cell $top in $path"
    continue
  }
  dict for {name direction} $ports {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL" || $port eq ""} {
      fail "liberty: port $name of the netlist is missing from the $corner view"
    } elseif {[sta::liberty_port_direction $port] ne $direction} {
      fail "liberty: port $name is [sta::liberty_port_direction $port] in the $corner view, the netlist has $direction"
    }
  }
  set count 0
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend members [$bits next]
      }
      $bits finish
    }
    foreach member $members {
      incr count
      set name [$member name]
      if {![dict exists $ports $name] && ![dict exists $supplies $name]} {
        fail "liberty: port $name of the $corner view is not a port of the netlist"
      }
    }
  }
  $iterator finish
  puts "views-check: $count ports of $top read from $path"
}

if {$failures > 0} {
  error "views-check: $failures failures in the abstract and the timing models"
}
puts "views-check: abstract and timing models pass"
