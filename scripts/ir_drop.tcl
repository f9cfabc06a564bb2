set check $::env(ETU_CHECK_NAME)
set mode $::env(ETU_IR_MODE)
set database $::env(ETU_CHECK_DB)
set out $::env(ETU_CHECK_OUT)
set limit_pct $::env(ETU_IR_LIMIT_PCT)
set scale $::env(ETU_IR_SCALE)
set pad $::env(ETU_IR_PAD)
set activity [expr {[info exists ::env(ETU_IR_ACTIVITY)] ? $::env(ETU_IR_ACTIVITY) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
set supply 0.7

proc give_up {message} {
  global check limit_pct
  puts "$check: $message"
  puts "$check: FAIL n/a ${limit_pct}%"
  exit 1
}

if {![file readable $database]} {
  give_up "cannot read database '$database'"
}
if {$mode ni {func shift}} {
  give_up "unknown mode '$mode'"
}
if {$activity ne "" && ![file readable $activity]} {
  give_up "cannot read activity file '$activity'"
}
if {![info exists ::env(PYTHON_EXE)]} {
  give_up "no PYTHON_EXE to draw the map"
}
file mkdir $out

# typical libraries
source $platform/liberty_suppressions.tcl
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_*VT_TT_nldm_*]]
if {[llength $libraries] != 15} {
  give_up "expected 15 typical standard-cell libraries, found [llength $libraries]"
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing views
# A cell without a Liberty view draws no current in the analysis, so every
# logic cell must have one.
set physical_only {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $physical_only && ![string match DECAP* [$master getName]]} {
    dict set used [$master getName] 1
  }
}
set no_view {}
foreach master [dict keys $used] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend no_view $master
  }
}
if {[llength $no_view]} {
  give_up "no typical Liberty view for [join $no_view {, }]"
}

# supply connections
# Cells added after the grid keep open supply pins until global_connect
# runs. They are connected here, in memory only, and counted in the report.
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      break
    }
  }
}
global_connect

# bumps over the die
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set bumps(VDD) {}
set bumps(VSS) {}
for {set i 0} {25.0 + 50 * $i < $die_width} {incr i} {
  for {set j 0} {25.0 + 50 * $j < $die_height} {incr j} {
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps($net) [list [expr {25.0 + 50 * $i}] [expr {25.0 + 50 * $j}]]
  }
}

# Every bump must land on an M9 strap of its own net. PDNSim would otherwise
# move the feed to the nearest node of the top layer that it finds, which
# hides a missing strap.
foreach net {VDD VSS} {
  if {[llength $bumps($net)] == 0} {
    give_up "no $net bump over the die"
  }
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    give_up "no net $net"
  }
  set straps {}
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set sources [open $out/$mode.$net.vsrc w]
  foreach bump $bumps($net) {
    lassign $bump x y
    set left [expr {round(($x - $pad / 2.0) * $dbu)}]
    set right [expr {round(($x + $pad / 2.0) * $dbu)}]
    set bottom [expr {round(($y - $pad / 2.0) * $dbu)}]
    set top [expr {round(($y + $pad / 2.0) * $dbu)}]
    set landed 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      close $sources
      give_up "no M9 strap of $net under the bump at ($x, $y)"
    }
    puts $sources "$x,$y,$pad,[expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $sources
}

# constraints and parasitics
# OpenSTA passes no clock edge through a clock gate whose enable or test
# enable is held at 1, which would leave every clock tree behind the gates
# without power. The mode's own case analysis on test_mode and scan_en is
# left out; func holds scan_en low again once the port budgets are set.
set ::etu_test_pins_free 1
read_sdc $::env(ETU_ROOT)/constraints/$mode.sdc
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# activity
if {$activity ne ""} {
  set scope $::env(ETU_IR_SCOPE)
  if {[string match *.saif $activity]} {
    read_saif -scope $scope $activity
  } else {
    read_vcd -scope $scope $activity
  }
  set activity_note "annotated from $activity (scope $scope)"
} elseif {$mode eq "func"} {
  # The sustained workload puts a new flit on every link and local bus each
  # cycle, taken as random data. Configuration, reset and test pins are still.
  set_power_activity -input -activity 0.0 -duty 0.5
  set busy [get_ports -filter "direction == input" {link* local_*}]
  set_power_activity -input_ports $busy -activity 0.5 -duty 0.5
  set activity_note "link and local inputs 0.5 a cycle, other inputs still, propagated by OpenSTA"
} else {
  set_power_activity -input -activity 0.0 -duty 0.5
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5
  set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  if {[llength $scan_cells] == 0} {
    give_up "no scan flop (SDFH*) in the database"
  }
  set scan_outputs [get_pins -of_objects $scan_cells -filter "direction == output"]
  set_power_activity -pins $scan_outputs -activity 0.5 -duty 0.5
  set activity_note "[llength $scan_cells] scan flop outputs 0.5 a shift cycle, scan_in 0.5, other inputs still"
}

# instance power
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage cell_power
if {![string is double -strict $cell_power] || $cell_power <= 0} {
  give_up "no power from OpenSTA"
}
utl::redirectFileBegin $out/$mode.power.rpt
report_power
report_activity_annotation
utl::redirectFileEnd

# macro estimates
# PDNSim adds a power set on an instance to the power that OpenSTA gives it,
# so each SRAM carries its Liberty power plus the estimate.
set macro_mw {fakeregfile_128x64 3.0 fakeram_256x64 4.0}
set macro_count 0
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_power [expr {$macro_power + $watts}]
    incr macro_count
  }
}
if {$macro_count != 10} {
  give_up "expected ten SRAM macros, found $macro_count"
}
set total_power [expr {$cell_power + $macro_power}]

# grid analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst_pct 0.0
set rows {}
foreach net {VDD VSS} {
  utl::redirectFileBegin $out/$mode.$net.psm.log
  set status [catch {
    analyze_power_grid -net $net -vsrc $out/$mode.$net.vsrc -voltage_file $out/$mode.$net.voltage.csv
  } message]
  utl::redirectFileEnd
  if {$status} {
    give_up "analyze_power_grid on $net failed: $message"
  }

  set voltages [open $out/$mode.$net.voltage.csv]
  gets $voltages
  set worst_drop -1.0
  set worst_place ""
  set placed {}
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    dict set placed $name 1
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_place "$name at ($x, $y)"
    }
  }
  close $voltages
  if {$worst_drop < 0} {
    give_up "no instance voltage for $net"
  }

  # An instance that the grid does not reach draws no current at all.
  set kind [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  set missing 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq $kind} {
        if {![dict exists $placed [$inst getName]]} {
          incr missing
        }
        break
      }
    }
  }
  if {$missing} {
    give_up "$missing instances have no node on the $net grid"
  }

  # static drop is linear in current
  set drop_mv [expr {$worst_drop * 1e3}]
  set scaled_mv [expr {$drop_mv * $scale}]
  set scaled_pct [expr {100.0 * $scaled_mv / ($supply * 1e3)}]
  set worst_pct [expr {max($worst_pct, $scaled_pct)}]
  lappend rows [list $net $drop_mv $scaled_mv $scaled_pct $worst_place]
  puts [format "%s: %s %.2f mV at 1.0x, %.2f mV (%.2f%%) at %.2fx, worst at %s" \
    $check $net $drop_mv $scaled_mv $scaled_pct $scale $worst_place]
}

# drop map
set map $out/$mode.map.png
set status [catch {
  exec $::env(PYTHON_EXE) $::env(ETU_ROOT)/scripts/ir_map.py --die $die_width $die_height --scale $scale \
    $out $mode $map 2>@1
} message]
if {$status} {
  regsub {\s*child process exited abnormally$} $message {} message
  give_up "no map, $message"
}
puts "$check: map $map"

set verdict [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}]

# report
set report [open $out/$check.rpt w]
puts $report "$check: static IR drop, $mode mode"
puts $report ""
puts $report "database        $database"
puts $report "database sha1   [lindex [exec sha1sum $database] 0]"
puts $report "database time   [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]"
puts $report "activity        $activity_note"
puts $report [format "cell power      %.2f mW (OpenSTA, typical, internal %.2f, switching %.2f, leakage %.2f)" \
  [expr {$cell_power * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts $report [format "macro estimate  %.2f mW over %d SRAMs, on top of their Liberty power" [expr {$macro_power * 1e3}] $macro_count]
puts $report [format "total power     %.2f mW" [expr {$total_power * 1e3}]]
puts $report "open supply pins $open_supply instances, connected for this analysis"
puts $report "feeds           $pad um square pads on the 50 um bump array, M9 nodes of the rail under each"
puts $report "M8, M9          8.4e-3 and 8.9e-3 per um (0.336 and 0.356 ohm per square)"
puts $report "map             $map"
puts $report ""
puts $report [format "%-5s %10s %10s %8s  %s" rail "1.0x mV" "${scale}x mV" "${scale}x %" "worst instance"]
foreach row $rows {
  lassign $row net drop_mv scaled_mv scaled_pct place
  puts $report [format "%-5s %10.2f %10.2f %8.2f  %s" $net $drop_mv $scaled_mv $scaled_pct $place]
}
puts $report ""
puts $report [format "%s: %s %.2f%% %s%%" $check $verdict $worst_pct $limit_pct]
close $report

puts [format "%s: %s %.2f%% %s%%" $check $verdict $worst_pct $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
