set check $::env(ETU_CHECK_NAME)
set database $::env(ETU_CHECK_DB)
set out $::env(ETU_CHECK_OUT)
set sdc_of [dict create func $::env(ETU_CLOCK_SDC) shift $::env(ETU_CLOCK_SHIFT_SDC)]
set roots $::env(ETU_CLOCK_ROOTS)
set port_patterns $::env(ETU_CLOCK_PORTS)
set root_limit_ps $::env(ETU_CLOCK_ROOT_LIMIT_PS)
set port_limit_ps $::env(ETU_CLOCK_PORT_LIMIT_PS)
set modes {func shift}
set corners {slow fast}
set platform $::env(FLOW_HOME)/platforms/asap7

proc give_up {message} {
  global check root_limit_ps port_limit_ps
  puts "$check: $message"
  puts "$check: FAIL n/a ${root_limit_ps}/${port_limit_ps} ps"
  exit 1
}

if {![file readable $database]} {
  give_up "cannot read database '$database'"
}
dict for {mode sdc} $sdc_of {
  if {![file readable $sdc]} {
    give_up "cannot read $mode constraints '$sdc'"
  }
}
file mkdir $out

# Each mode and corner runs in a session of its own, as sign-off does,
# because OpenSTA mixes corners in the latency of a clock when several are
# loaded, and the two modes' SDCs cannot share a session.
if {![info exists ::env(ETU_CLOCK_CORNER)]} {
  # parasitics
  # A routed database is extracted once, with the flow's rules, and every
  # session reads the SPEF, since placement estimates ignore the real wires.
  read_db $database
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired > 0} {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
      give_up "extraction failed, $message"
    }
    write_spef $out/extracted.spef
    set ::env(ETU_CLOCK_SPEF) $out/extracted.spef
    set parasitics "extracted ([file tail $platform/rcx_patterns.rules])"
  } else {
    set ::env(ETU_CLOCK_SPEF) ""
    set parasitics "placement parasitics"
  }

  set results {}
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(ETU_CLOCK_MODE) $mode
      set ::env(ETU_CLOCK_CORNER) $corner
      set session $out/$mode.$corner
      set status [catch {
        exec $::env(ETU_OPENROAD) -no_init -no_splash -threads $::env(ETU_THREADS) -exit [info script] > $session.log 2>@1
      }]
      foreach line [split [exec cat $session.log] \n] {
        if {[string match "$check: *" $line] && ![string match "$check: FAIL *" $line]} {
          puts $line
        }
      }
      if {$status || ![file readable $session.data]} {
        lappend failed "the $mode session at the $corner corner did not finish, see $session.log"
        continue
      }
      dict set results $mode $corner [exec cat $session.data]
    }
  }

  set worst_root 0.0
  set worst_port 0.0
  set report [open $out/$check.rpt w]
  puts $report "$check: phase-tree roots in each mode and port registers in func"
  puts $report ""
  puts $report "database        $database"
  puts $report "database sha1   [lindex [exec sha1sum $database] 0]"
  puts $report "database time   [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]"
  foreach mode $modes {
    puts $report [format "%-15s %s" "$mode sdc" [dict get $sdc_of $mode]]
  }
  puts $report "timing          clocks propagated, $parasitics, latency from the clock port"

  # roots
  foreach mode $modes {
    foreach corner $corners {
      if {![dict exists $results $mode $corner]} continue
      set data [dict get $results $mode $corner]
      puts $report ""
      puts $report "$mode mode, $corner corner"
      puts $report [format "%-20s %-10s %10s %10s %10s %8s %8s" root clock "mean ps" "min ps" "max ps" sinks macros]
      set means {}
      foreach {root clocks mean low high sinks macros} [dict get $data roots] {
        puts $report [format "%-20s %-10s %10.1f %10.1f %10.1f %8d %8d" $root [join $clocks ,] $mean $low $high $sinks $macros]
        lappend means $mean
      }
      set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
      set worst_root [expr {max($worst_root, $spread)}]
      puts $report [format "%-31s %10.1f" "spread of means" $spread]
      if {[dict get $data others] > 0} {
        puts $report "[dict get $data others] loads of the trees are neither buffers, gates nor clock pins"
      }
      set line [format "%s: %s %s root means %.1f ps apart" $check $mode $corner $spread]
      if {$spread > $root_limit_ps} {
        append line " over the $root_limit_ps ps limit"
      }
      puts $line
    }
  }

  # port registers
  puts $report ""
  puts $report "func mode, port registers"
  puts $report [format "%-6s %-10s %10s %10s %8s  %s" corner clock "mean ps" "worst ps" registers "furthest register"]
  foreach corner $corners {
    if {![dict exists $results func $corner]} continue
    foreach {clock mean deviation registers furthest} [dict get $results func $corner ports] {
      puts $report [format "%-6s %-10s %10.1f %10.1f %8d  %s" $corner $clock $mean $deviation $registers $furthest]
      set worst_port [expr {max($worst_port, $deviation)}]
    }
  }

  puts $report ""
  puts $report "figure: spread of the root means / furthest port register from its clock's mean"
  if {[llength $failed]} {
    foreach message $failed {
      puts $report $message
    }
    set line [format "%s: FAIL n/a %s/%s ps" $check $root_limit_ps $port_limit_ps]
    puts $report $line
    close $report
    foreach message $failed {
      puts "$check: $message"
    }
    puts $line
    exit 1
  }
  set verdict [expr {$worst_root <= $root_limit_ps && $worst_port <= $port_limit_ps ? "PASS" : "FAIL"}]
  set line [format "%s: %s %.1f/%.1f ps %s/%s ps" $check $verdict $worst_root $worst_port $root_limit_ps $port_limit_ps]
  puts $report $line
  close $report
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set mode $::env(ETU_CLOCK_MODE)
set corner $::env(ETU_CLOCK_CORNER)
set process [dict get {slow SS fast FF} $corner]

# libraries
source $platform/liberty_suppressions.tcl
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT SLVT} {
    set library [lindex [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${date}.lib*] 0]
    if {$library eq ""} {
      give_up "no $process library for $group $flavour"
    }
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $database

set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  give_up "no clock tree in '$database'"
}

# constraints
# OpenSTA passes no clock edge through an ICG whose enable is held at 1, so
# with test_mode held low the capture gates would stop every clock. As in the
# flow, test_mode and scan_en are left free. Each mode's SDC defines only its
# own clocks, so the muxes still pass only those.
set ::etu_test_pins_free 1
read_sdc [dict get $sdc_of $mode]
foreach port {test_mode scan_en} {
  catch {unset_case_analysis [get_ports $port]}
}
set_propagated_clock [all_clocks]
if {$::env(ETU_CLOCK_SPEF) ne ""} {
  read_spef $::env(ETU_CLOCK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# midpoint of the early and late arrival of the rising edge at a pin, in ps,
# and the clocks that reach it
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set clocks {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\s(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} continue
      set source [expr {$edge eq "^" ? "rise" : "fall"}]
      lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [list [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}] $clocks]
}

# trees
# From each mux output the clock nets are followed through buffers,
# inverters and clock gates down to clock pins. SRAM clock pins are counted
# apart, since they are hung on the tree early on purpose.
set root_rows {}
set others 0
foreach root $roots {
  set cell [get_cells -quiet "$root.u_cell"]
  if {[llength $cell] == 0} {
    set cell [get_cells -quiet "$root/u_cell"]
  }
  if {[llength $cell] != 1} {
    give_up "no clock mux cell $root.u_cell"
  }
  set frontier [get_pins -of_objects $cell -filter "direction == output"]
  set arrivals {}
  set root_clocks {}
  set macros 0
  set visited {}
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] == 0} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $visited $name]} continue
        dict set visited $name 1
        set inst [get_cells -of_objects $load]
        set master [get_property $inst ref_name]
        set library_cell [get_lib_cells -of_objects $inst]
        if {[string match ICG* $master] || [$library_cell is_buffer] || [$library_cell is_inverter]} {
          lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
        } elseif {[get_property $load is_register_clock]} {
          if {$master in {fakeregfile_128x64 fakeram_256x64}} {
            incr macros
            continue
          }
          set found [clock_arrival $load]
          if {$found eq ""} {
            give_up "no $mode clock arrives at $name"
          }
          lassign $found arrival clocks
          lappend arrivals $arrival
          foreach clock $clocks {
            if {$clock ni $root_clocks} {
              lappend root_clocks $clock
            }
          }
        } else {
          incr others
        }
      }
    }
    set frontier $next
  }
  if {[llength $arrivals] == 0} {
    give_up "no register under $root in $mode"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set root_clocks [lsort $root_clocks]
  lappend root_rows $root $root_clocks $mean $low $high [llength $arrivals] $macros
  puts [format "%s: %s %s %s from %s mean %.1f ps over %d registers (%.1f to %.1f)" \
    $check $mode $corner $root [join $root_clocks ,] $mean [llength $arrivals] $low $high]
}

if {$mode ne "func"} {
  set data [open $out/$mode.$corner.data w]
  puts $data [list roots $root_rows ports {} others $others]
  close $data
  exit 0
}

# port registers
set inputs [get_ports -quiet -filter "direction == input" $port_patterns]
set outputs [get_ports -quiet -filter "direction == output" $port_patterns]
if {[llength $inputs] + [llength $outputs] == 0} {
  give_up "no port matches '$port_patterns'"
}
set port_clock_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    dict set port_clock_pins [get_full_name $pin] $pin
  }
}
set by_clock {}
dict for {name pin} $port_clock_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set found [clock_arrival $pin]
  if {$found eq ""} continue
  set arrival [lindex $found 0]
  dict lappend by_clock [get_name $clocks] [list $name $arrival]
}
if {[dict size $by_clock] == 0} {
  give_up "no clocked register on a port path"
}
set port_rows {}
dict for {clock entries} $by_clock {
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $entries]}]
  set deviation -1.0
  set furthest ""
  foreach entry $entries {
    lassign $entry name arrival
    if {abs($arrival - $mean) > $deviation} {
      set deviation [expr {abs($arrival - $mean)}]
      set furthest $name
    }
  }
  lappend port_rows $clock $mean $deviation [llength $entries] $furthest
  puts [format "%s: %s %s %s port registers %d, mean %.1f ps, furthest %.1f ps (%s)" \
    $check $mode $corner $clock [llength $entries] $mean $deviation $furthest]
}

set data [open $out/$mode.$corner.data w]
puts $data [list roots $root_rows ports $port_rows others $others]
close $data
exit 0
