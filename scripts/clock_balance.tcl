set check $::env(ETU_CHECK_NAME)
set database $::env(ETU_CHECK_DB)
set out $::env(ETU_CHECK_OUT)
set sdc $::env(ETU_CLOCK_SDC)
set roots $::env(ETU_CLOCK_ROOTS)
set port_patterns $::env(ETU_CLOCK_PORTS)
set root_limit_ps $::env(ETU_CLOCK_ROOT_LIMIT_PS)
set port_limit_ps $::env(ETU_CLOCK_PORT_LIMIT_PS)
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
if {![file readable $sdc]} {
  give_up "cannot read constraints '$sdc'"
}
file mkdir $out

# Each corner runs in a session of its own, as sign-off does, because
# OpenSTA mixes corners in the latency of a clock when several are loaded.
if {![info exists ::env(ETU_CLOCK_CORNER)]} {
  set results {}
  foreach corner $corners {
    set ::env(ETU_CLOCK_CORNER) $corner
    set status [catch {
      exec $::env(ETU_OPENROAD) -no_init -no_splash -threads $::env(ETU_THREADS) -exit [info script] > $out/$corner.log 2>@1
    }]
    foreach line [split [exec cat $out/$corner.log] \n] {
      if {[string match "$check: *" $line] && ![string match "$check: FAIL *" $line]} {
        puts $line
      }
    }
    if {$status || ![file readable $out/$corner.data]} {
      give_up "the $corner corner did not finish, see $out/$corner.log"
    }
    dict set results $corner [exec cat $out/$corner.data]
  }

  set worst_root 0.0
  set worst_port 0.0
  set report [open $out/$check.rpt w]
  puts $report "$check: phase-tree roots and port registers"
  puts $report ""
  puts $report "database        $database"
  puts $report "database sha1   [lindex [exec sha1sum $database] 0]"
  puts $report "database time   [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]"
  puts $report "constraints     $sdc, clocks propagated, placement parasitics"
  puts $report ""
  puts $report [format "%-6s %-20s %10s %10s %10s %8s %8s" corner root "mean ps" "min ps" "max ps" sinks macros]
  foreach corner $corners {
    set data [dict get $results $corner]
    set means {}
    foreach {root mean low high sinks macros} [dict get $data roots] {
      puts $report [format "%-6s %-20s %10.1f %10.1f %10.1f %8d %8d" $corner $root $mean $low $high $sinks $macros]
      lappend means $mean
    }
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set worst_root [expr {max($worst_root, $spread)}]
    puts $report [format "%-6s %-20s %10.1f" $corner "spread of means" $spread]
  }
  puts $report ""
  puts $report [format "%-6s %-10s %10s %10s %8s  %s" corner clock "mean ps" "worst ps" registers "furthest register"]
  foreach corner $corners {
    set data [dict get $results $corner]
    foreach {clock mean deviation registers furthest} [dict get $data ports] {
      puts $report [format "%-6s %-10s %10.1f %10.1f %8d  %s" $corner $clock $mean $deviation $registers $furthest]
      set worst_port [expr {max($worst_port, $deviation)}]
    }
    if {[dict get $data others] > 0} {
      puts $report "$corner: [dict get $data others] loads of the trees are neither buffers, gates nor clock pins"
    }
  }

  set verdict [expr {$worst_root <= $root_limit_ps && $worst_port <= $port_limit_ps ? "PASS" : "FAIL"}]
  set line [format "%s: %s %.1f/%.1f ps %s/%s ps" $check $verdict $worst_root $worst_port $root_limit_ps $port_limit_ps]
  puts $report ""
  puts $report "figure: spread of the root means / furthest port register from its clock's mean"
  puts $report $line
  close $report
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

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
# flow, test_mode and scan_en are left free. The mode defines only the
# functional clocks, so the muxes still pass nothing else.
set ::etu_test_pins_free 1
read_sdc $sdc
foreach port {test_mode scan_en} {
  catch {unset_case_analysis [get_ports $port]}
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
sta::worst_slack_cmd max

# midpoint of the early and late arrival of the rising edge at a pin, in ps
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\s(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} continue
      set source [expr {$edge eq "^" ? "rise" : "fall"}]
      lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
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
          set arrival [clock_arrival $load]
          if {$arrival eq ""} {
            give_up "no clock arrives at $name"
          }
          lappend arrivals $arrival
        } else {
          incr others
        }
      }
    }
    set frontier $next
  }
  if {[llength $arrivals] == 0} {
    give_up "no register under $root"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  lappend root_rows $root $mean $low $high [llength $arrivals] $macros
  puts [format "%s: %s %s mean %.1f ps over %d registers (%.1f to %.1f)" $check $corner $root $mean [llength $arrivals] $low $high]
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
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} continue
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
  puts [format "%s: %s %s port registers %d, mean %.1f ps, furthest %.1f ps (%s)" \
    $check $corner $clock [llength $entries] $mean $deviation $furthest]
}

set data [open $out/$corner.data w]
puts $data [list roots $root_rows ports $port_rows others $others]
close $data
exit 0
