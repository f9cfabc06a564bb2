set check $::env(ETU_CHECK_NAME)
set database $::env(ETU_CHECK_DB)
set out $::env(ETU_CHECK_OUT)
set sdc $::env(ETU_CAPTURE_SDC)
set gates $::env(ETU_CAPTURE_GATES)
set corners {slow fast}
set platform $::env(FLOW_HOME)/platforms/asap7

proc give_up {message} {
  global check
  puts "$check: $message"
  puts "$check: FAIL n/a 0 ps"
  exit 1
}

if {![file readable $database]} {
  give_up "cannot read database '$database'"
}
if {![file readable $sdc]} {
  give_up "cannot read constraints '$sdc'"
}
file mkdir $out

# Each corner runs in a session of its own, as sign-off does.
if {![info exists ::env(ETU_CAPTURE_CORNER)]} {
  set worst_gate ""
  set report [open $out/$check.rpt w]
  puts $report "$check: capture mode (test_mode 1, scan_en 0), clocks propagated"
  puts $report ""
  puts $report "database        $database"
  puts $report "database sha1   [lindex [exec sha1sum $database] 0]"
  puts $report "constraints     $sdc"
  puts $report ""
  puts $report [format "%-6s %-8s %14s %14s %s" corner check "gates ps" "design ps" parasitics]
  foreach corner $corners {
    set ::env(ETU_CAPTURE_CORNER) $corner
    set status [catch {
      exec $::env(ETU_OPENROAD) -no_init -no_splash -threads $::env(ETU_THREADS) -exit [info script] > $out/$corner.log 2>@1
    }]
    if {$status || ![file readable $out/$corner.data]} {
      give_up "the $corner corner did not finish, see $out/$corner.log"
    }
    set data [exec cat $out/$corner.data]
    foreach side {setup hold} {
      set gate [dict get $data $side gate]
      set design [dict get $data $side design]
      puts $report [format "%-6s %-8s %14.1f %14.1f %s" $corner $side $gate $design [dict get $data parasitics]]
      if {$worst_gate eq "" || $gate < $worst_gate} {
        set worst_gate $gate
      }
    }
  }
  set verdict [expr {$worst_gate >= 0 ? "PASS" : "FAIL"}]
  set line [format "%s: %s %.1f ps 0 ps" $check $verdict $worst_gate]
  puts $report ""
  puts $report "figure: worst slack of the capture gates' enable and clock-gating checks"
  puts $report $line
  close $report
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set corner $::env(ETU_CAPTURE_CORNER)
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

# parasitics
# The flow's SPEF of this corner when there is one, else the placement
# estimate, which the report names.
set spef [file rootname $database].$corner.spef
if {![file readable $spef]} {
  set spef [file rootname $database].spef
}
if {[file readable $spef]} {
  read_spef $spef
  set parasitics "spef [file tail $spef]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# gate enables
set gate_pins {}
foreach gate $gates {
  set cell [get_cells -quiet "$gate.u_cell"]
  if {[llength $cell] != 1} {
    give_up "no capture gate cell $gate.u_cell"
  }
  lappend gate_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
}

set data [dict create parasitics $parasitics]
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -to $gate_pins -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    give_up "no $side path ends at a capture gate at $corner"
  }
  dict set data $side gate [expr {[get_property [lindex $paths 0] slack] * 1.0}]
  dict set data $side design [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  report_checks -to $gate_pins -path_delay $delay -format full_clock_expanded -digits 1 > $out/$corner.$side.rpt
}
set file [open $out/$corner.data w]
puts $file $data
close $file
