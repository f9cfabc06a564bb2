# Procedures that the ECO stages share (flow/eco.tcl, flow/eco_hold.tcl).

proc eco_memory_mb { field } {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  if { ![regexp "$field:\\s+(\\d+) kB" $text -> kilobytes] } {
    error "eco: no $field in /proc/self/status"
  }
  return [expr { $kilobytes / 1024 }]
}

# runs one step and logs its wall time and memory
proc eco_step { args } {
  puts "eco: start [join $args]"
  set name [lindex $args 0]
  if { $name eq "tee" } {
    set name [lindex $args end 0]
  }
  set start [clock milliseconds]
  set result [uplevel 1 $args]
  puts [format "eco: done %s, %.1f s, memory %d MB, peak %d MB" $name \
    [expr { ([clock milliseconds] - $start) / 1000.0 }] [eco_memory_mb VmRSS] [eco_memory_mb VmHWM]]
  return $result
}

# Each corner reads the SPEF on its own. One read for both corners left the
# fast corner's hold 6 ps away from sign-off.
proc eco_read_spef { spef } {
  if { ![file readable $spef] } {
    error "eco: cannot read $spef"
  }
  foreach corner $::env(CORNERS) {
    eco_step read_spef -corner $corner $spef
  }
}

proc eco_number { value what } {
  if { ![string is double -strict $value] || abs($value) >= 1e20 } {
    error "eco: cannot read $what (got '$value')"
  }
  return $value
}

# worst slack and TNS in ps for each corner, then design rule counts
proc eco_figures { label } {
  set report $::env(REPORTS_DIR)/5_4_eco.rpt
  set lines {}
  foreach corner $::env(CORNERS) {
    foreach {check flag} {setup -max hold -min} {
      set worst [eco_number [sta::worst_slack -corner $corner $flag] "$corner $check slack"]
      set total [eco_number [sta::total_negative_slack -corner $corner $flag] "$corner $check TNS"]
      lappend lines [format "%s %s %s worst %.1f tns %.1f" $label $corner $check $worst $total]
      report_checks -path_delay [string range $flag 1 end] -scenes $corner -fields {slew cap fanout} \
        -digits 1 >> $::env(REPORTS_DIR)/5_4_eco_${label}_paths.rpt
    }
  }
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  foreach {name count} [list setup_endpoints $setup_count hold_endpoints $hold_count \
                          slew $slew_count capacitance $cap_count] {
    if { ![string is integer -strict $count] } {
      error "eco: cannot read the $name violation count (got '$count')"
    }
    lappend lines "$label violations $name $count"
  }
  report_check_types -max_slew -max_capacitance -violators -digits 1 \
    > $::env(REPORTS_DIR)/5_4_eco_${label}_drv.rpt
  # every hold endpoint within 20 ps at the fast corner, so that the change
  # that the route brings can be read endpoint by endpoint
  report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -slack_max 20 \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 \
    > $::env(REPORTS_DIR)/5_4_eco_${label}_hold_ends.rpt

  set channel [open $report a]
  foreach line $lines {
    puts "eco: $line"
    puts $channel $line
  }
  close $channel
}

# The port budgets of the functional constraints count from the register
# nearest the mean arrival of each clock (at_mean_arrival), which the SDC
# picks when it is read. The written SDC that the ECO loads names the
# register picked on the base layout, while sign-off reads the constraints
# again on the final one. In run eco-f5a88a9 sign-off's pick came 9.3 ps
# later at SS than the written one, and setup from local_in_valid to
# u_local_in.ready_reg, which the ECO had read at +9.9 ps, missed by 0.04
# ps. This reads the port environment of constraints/func.sdc again on the
# clock trees as they stand; each budget replaces the one that it repeats.
proc eco_port_budgets {} {
  set file $::env(ETU_ROOT)/constraints/func.sdc
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "# port environment\n" $text]
  set end [string first "# asynchronous inputs and outputs" $text]
  if { $start < 0 || $end <= $start } {
    error "eco: no port environment section in $file"
  }
  array unset ::clock_arrival::chosen
  uplevel #0 [string range $text $start [expr { $end - 1 }]]
  puts "eco: port budgets from [join [array names ::clock_arrival::chosen] {, }]"
}
