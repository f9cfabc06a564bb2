source $::env(SCRIPTS_DIR)/load.tcl

# Hold after the ECO's route, by threshold swaps
#
# The ECO's route lays every wire again after its repair, and the skews that
# the repair read move with them: in run release-9cc91f3 two SI paths ended
# at -5.9 ps at FF, and in run eco-f5a88a9, whose repair read each net that
# it changed on its placement estimate, one ended at -2.3 ps. Each further
# repair with new cells needs a new route, which moves the wires again. This
# stage reads the routed and extracted result of the ECO and mends hold
# paths that end within the margin at the fast corner without any new wire:
# the launching register takes its RVT twin, whose pins and outline are
# those of the LVT cell (the libraries differ only in the threshold
# implant), so that every wire stays as routed. A swap stays only if it
# raises the path's slack and leaves setup at the slow corner at or above
# the lower of its value before the stage and the given floor; otherwise it
# is undone. The stage rewrites the ECO's results, never its wires.

foreach file {5_route.odb 5_route.sdc} {
  if { ![file readable $::env(RESULTS_DIR)/$file] } {
    error "eco_hold: cannot read $::env(RESULTS_DIR)/$file"
  }
}
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
source $::env(ETU_ROOT)/flow/eco_common.tcl
eco_read_spef $::env(OBJECTS_DIR)/5_4_eco_after.spef
eco_port_budgets

set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set margin [eco_number $::env(ETU_ECO_SWAP_MARGIN) "the swap margin"]
set floor [expr { min([eco_number [sta::worst_slack -corner $slow -max] "$slow setup slack"],
                      [eco_number $::env(ETU_ECO_SWAP_SETUP_FLOOR) "the setup floor"]) }]

proc eco_hold_slack { corner pin } {
  set ends [find_timing_paths -path_delay min -scenes $corner -to $pin \
              -group_path_count 1 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    error "eco_hold: no hold path to [get_full_name $pin]"
  }
  return [eco_number [get_property [lindex $ends 0] slack] "hold slack at [get_full_name $pin]"]
}

set log [open $::env(REPORTS_DIR)/5_4_eco_swaps.rpt w]
proc eco_hold_note { log line } {
  puts "eco_hold: $line"
  puts $log $line
}
eco_hold_note $log [format "margin %.1f ps at %s, setup floor %.1f ps at %s" $margin $fast $floor $slow]

# functional trees (flow/eco_clocks.tcl)
# Delaying a tree moves setup and hold between trees and at the ports, whose
# budgets count from the clock's mean arrival and are read again. The swaps
# stay only if setup at SS stays at or above the floor; hold is mended by
# the register swaps below.
source $::env(ETU_ROOT)/flow/eco_clocks.tcl
set func_swapped [etu_func_swap $::env(ETU_ECO_FUNC_TARGET)]
if { [llength $func_swapped] } {
  eco_port_budgets
  set func_setup [eco_number [sta::worst_slack -corner $slow -max] "$slow setup slack"]
  if { $func_setup < $floor } {
    eco_hold_note $log [format "functional tree swaps read setup %.1f ps under the floor %.1f ps; undone" $func_setup $floor]
    etu_swap_undo $func_swapped
    set func_swapped {}
    eco_port_budgets
  }
}
eco_hold_note $log "[llength $func_swapped] functional-tree buffers swapped to RVT"

set swaps 0
set tried [dict create]
for { set round 1 } { $round <= 5 } { incr round } {
  # A timing update frees the path ends, so their names and slacks are read
  # out first, and every object is found again by name.
  set items {}
  foreach path_end [find_timing_paths -path_delay min -scenes $fast -slack_max $margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set cells [get_cells -quiet -of_objects $start]
    lappend items [list [get_full_name [get_property $path_end endpoint]] \
                     [eco_number [get_property $path_end slack] "hold slack"] \
                     [get_full_name $start] [expr { [llength $cells] ? [get_full_name [lindex $cells 0]] : "" }]]
  }
  eco_hold_note $log "round $round: [llength $items] hold endpoints under the margin"
  set progress 0
  foreach item $items {
    lassign $item end_name slack start_name name
    if { $name eq "" } {
      eco_hold_note $log [format "%s: %.1f ps from port %s, no swap" $end_name $slack $start_name]
      continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if { [dict exists $tried $name] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base] } {
      eco_hold_note $log [format "%s: %.1f ps from %s (%s), no swap left" $end_name $slack $name $master]
      continue
    }
    dict set tried $name 1
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    set own [get_lib_cells -quiet */$master]
    if { [llength $twin] == 0 || [llength $own] == 0 } {
      eco_hold_note $log [format "%s: %.1f ps from %s, no RVT twin of %s" $end_name $slack $name $master]
      continue
    }
    replace_cell $cell [lindex $twin 0]
    set hold [eco_hold_slack $fast [get_pins $end_name]]
    set setup [eco_number [sta::worst_slack -corner $slow -max] "$slow setup slack"]
    if { $hold > $slack && $setup >= $floor } {
      eco_hold_note $log [format "%s: %.1f to %.1f ps, %s to %s, setup worst %.1f ps" \
        $end_name $slack $hold $name ${base}_ASAP7_75t_R $setup]
      incr swaps
      incr progress
    } else {
      replace_cell [get_cells $name] [lindex $own 0]
      eco_hold_note $log [format "%s: %s to RVT read %.1f ps hold, setup worst %.1f ps; undone" \
        $end_name $name $hold $setup]
    }
  }
  if { $progress == 0 } {
    break
  }
}
eco_hold_note $log "$swaps registers swapped to RVT"

# shift trees (flow/eco_clocks.tcl)
eco_hold_note $log "[etu_shift_swap $::env(ETU_ECO_SHIFT_TARGET)] shift-tree buffers swapped to RVT"
eco_hold_note $log "[etu_port_swap $::env(ETU_ECO_PORT_TARGET) clk_core {link* local_* cfg_*} $floor $margin] port-register tree buffers swapped to RVT"
close $log

eco_figures swapped

# results, with every wire as the ECO routed it
write_db $::env(RESULTS_DIR)/5_route.odb
write_verilog $::env(RESULTS_DIR)/5_route.v -remove_cells [find_physical_only_masters]
