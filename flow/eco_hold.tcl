source $::env(SCRIPTS_DIR)/load.tcl

# Setup, clock balance and hold after the ECO's route, by threshold swaps
#
# In order: capture-clock delays for the worst setup endpoints, the phase
# trees of both modes, the launching registers of hold paths, the port
# registers' mean, and the phase trees again (flow/eco_balance.tcl for all
# but the hold swaps). Every swap changes an LVT cell to its RVT twin, so no
# wire changes.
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
# is undone. The stage reads the ECO's result (5_4_route.odb) and writes
# 5_5_hold.odb, with every wire as the ECO routed it.

source $::env(ETU_ROOT)/flow/eco_common.tcl
source $::env(ETU_ROOT)/flow/eco_swap.tcl
eco_swap_session eco_hold 5_4_route.odb 5_4_route.sdc 5_5_eco_hold.rpt

source $::env(ETU_ROOT)/flow/eco_clocks.tcl
source $::env(ETU_ROOT)/flow/eco_balance.tcl

# setup by capture-clock delays (flow/eco_balance.tcl)
# The floor of the later swaps is then the lower of setup at SS after this
# step and ETU_ECO_SWAP_SETUP_FLOOR.
eco_note "[etu_setup_skew $::env(ETU_ECO_SKEW_TARGET) clk_core {link* local_* cfg_*} $::eco_margin] capture-clock cells swapped to RVT for setup"
set ::eco_floor [expr { min([eco_number [sta::worst_slack -corner $::eco_slow -max] "$::eco_slow setup slack"],
                            [eco_number $::env(ETU_ECO_SWAP_SETUP_FLOOR) "the setup floor"]) }]
eco_note [format "setup floor %.1f ps at %s" $::eco_floor $::eco_slow]

# clock trees (flow/eco_balance.tcl)
# Delaying a tree moves setup and hold between trees and at the ports, whose
# budgets count from the clock's mean arrival and are read again. The swaps
# stay only if setup at SS stays at or above the floor; hold is mended by
# the register swaps below and by the trim stage.
eco_note "[etu_balance_swap $::env(ETU_ECO_FUNC_TARGET) $::env(ETU_ECO_SHIFT_TARGET) $::env(ETU_ECO_BALANCE_LIMIT) $::eco_floor] clock-tree cells swapped to RVT"

set swaps 0
set tried [dict create]
for { set round 1 } { $round <= 5 } { incr round } {
  # A timing update frees the path ends, so their names and slacks are read
  # out first, and every object is found again by name.
  set items {}
  foreach path_end [find_timing_paths -path_delay min -scenes $::eco_fast -slack_max $::eco_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set cells [get_cells -quiet -of_objects $start]
    lappend items [list [get_full_name [get_property $path_end endpoint]] \
                     [eco_number [get_property $path_end slack] "hold slack"] \
                     [get_full_name $start] [expr { [llength $cells] ? [get_full_name [lindex $cells 0]] : "" }]]
  }
  eco_note "round $round: [llength $items] hold endpoints under the margin"
  set progress 0
  foreach item $items {
    lassign $item end_name slack start_name name
    if { $name eq "" } {
      eco_note [format "%s: %.1f ps from port %s, no swap" $end_name $slack $start_name]
      continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if { [dict exists $tried $name] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base] } {
      eco_note [format "%s: %.1f ps from %s (%s), no swap left" $end_name $slack $name $master]
      continue
    }
    dict set tried $name 1
    set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
    set own [get_lib_cells -quiet */$master]
    if { [llength $twin] == 0 || [llength $own] == 0 } {
      eco_note [format "%s: %.1f ps from %s, no RVT twin of %s" $end_name $slack $name $master]
      continue
    }
    replace_cell $cell [lindex $twin 0]
    set hold [eco_hold_slack $::eco_fast [get_pins $end_name]]
    set setup [eco_number [sta::worst_slack -corner $::eco_slow -max] "$::eco_slow setup slack"]
    if { $hold > $slack && $setup >= $::eco_floor } {
      eco_note [format "%s: %.1f to %.1f ps, %s to %s, setup worst %.1f ps" \
        $end_name $slack $hold $name ${base}_ASAP7_75t_R $setup]
      incr swaps
      incr progress
    } else {
      replace_cell [get_cells $name] [lindex $own 0]
      eco_note [format "%s: %s to RVT read %.1f ps hold, setup worst %.1f ps; undone" \
        $end_name $name $hold $setup]
    }
  }
  if { $progress == 0 } {
    break
  }
}
eco_note "$swaps registers swapped to RVT"

# port registers (flow/eco_balance.tcl)
eco_note "[etu_balance_port_swap $::env(ETU_ECO_PORT_TARGET) clk_core {link* local_* cfg_*} $::eco_floor $::eco_margin $::env(ETU_ECO_BALANCE_LIMIT)] port-register tree buffers swapped to RVT"
# The port swaps move the phase trees, and a second choice of tree swaps
# reads them as they then stand.
eco_note "[etu_balance_swap $::env(ETU_ECO_FUNC_TARGET) $::env(ETU_ECO_SHIFT_TARGET) $::env(ETU_ECO_BALANCE_LIMIT) $::eco_floor] clock-tree cells swapped to RVT after the port swaps"
etu_port_report "after the hold stage" clk_core {link* local_* cfg_*}
etu_balance_report "after the port swaps"
close $::eco_log

eco_figures swapped

# results, with every wire as the ECO routed it
write_db $::env(RESULTS_DIR)/5_5_hold.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_hold.sdc
