# Procedures that the swap stages after the ECO's route share
# (flow/eco_hold.tcl, flow/eco_trim.tcl), beside flow/eco_common.tcl.

# Session of a swap stage after the ECO's route (flow/eco_hold.tcl,
# flow/eco_trim.tcl): loads a routed result of the ECO variant with the
# ECO's extraction at each corner and the port budgets read again, opens
# the stage's report, and sets the corners, the hold margin and the setup
# floor: the lower of setup at SS as loaded and ETU_ECO_SWAP_SETUP_FLOOR.
proc eco_swap_session { stage odb sdc report } {
  foreach file [list $odb $sdc] {
    if { ![file readable $::env(RESULTS_DIR)/$file] } {
      error "$stage: cannot read $::env(RESULTS_DIR)/$file"
    }
  }
  load_design $odb $sdc
  set_thread_count $::env(NUM_CORES)
  set_propagated_clock [all_clocks]
  eco_read_spef $::env(OBJECTS_DIR)/5_4_eco_after.spef
  eco_port_budgets
  set ::eco_stage $stage
  set ::eco_slow [lindex $::env(CORNERS) 0]
  set ::eco_fast [lindex $::env(CORNERS) end]
  set ::eco_margin [eco_number $::env(ETU_ECO_SWAP_MARGIN) "the swap margin"]
  set ::eco_floor [expr { min([eco_number [sta::worst_slack -corner $::eco_slow -max] "$::eco_slow setup slack"],
                              [eco_number $::env(ETU_ECO_SWAP_SETUP_FLOOR) "the setup floor"]) }]
  set ::eco_log [open $::env(REPORTS_DIR)/$report w]
  eco_note [format "margin %.1f ps at %s, setup floor %.1f ps at %s" \
              $::eco_margin $::eco_fast $::eco_floor $::eco_slow]
}

# a line in the swap stage's log and report
proc eco_note { line } {
  puts "$::eco_stage: $line"
  puts $::eco_log $line
}

# worst hold slack at a pin, ps
proc eco_hold_slack { corner pin } {
  set ends [find_timing_paths -path_delay min -scenes $corner -to $pin \
              -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    error "$::eco_stage: no hold path to [get_full_name $pin]"
  }
  return [eco_number [get_property [lindex $ends 0] slack] "hold slack at [get_full_name $pin]"]
}
