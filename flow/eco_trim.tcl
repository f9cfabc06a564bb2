source $::env(SCRIPTS_DIR)/load.tcl

# Hold after the ECO's hold stage, by threshold swaps on the data path
#
# The ECO's hold stage (flow/eco_hold.tcl) swaps only the launching
# register of a hold path to its RVT twin. In run eco-3ee8794 that left
# u_schedule.head_data[36] to the SI pin of u_schedule.u_bank1.fail_reg at
# -7.3 ps at FF, with an LVT hold buffer (HB4xp67) between them, and seven
# smaller misses. This stage reads the ECO's routed result as the hold stage
# left it (5_5_hold.odb) on the ECO's extraction
# and tries, for each endpoint under the margin at FF and then at SS, the RVT twin of each
# LVT cell on its worst hold path, launching register and buffers alike,
# whose pins and outline are those of the LVT cell, so that no wire
# changes. A swap stays only if it raises that endpoint's slack, leaves
# setup at SS at or above the lower of its value before the stage and the
# floor, and leaves the total negative hold slack at FF (and at SS in the
# second pass) no lower than before it, so that it makes no new miss larger than its gain; otherwise
# it is undone. The stage writes the ECO's results again, never
# its wires.

source $::env(ETU_ROOT)/flow/eco_common.tcl
source $::env(ETU_ROOT)/flow/eco_swap.tcl
eco_swap_session eco_trim 5_5_hold.odb 5_5_hold.sdc 5_6_eco_trim.rpt

set swaps 0
# FF first; then SS, where a delayed capture clock can also leave a hold
# path short. The total negative hold slack of each corner read so far may
# not fall.
set guarded {}
foreach corner [list $::eco_fast $::eco_slow] {
  lappend guarded $corner
  set tried [dict create]
  for { set round 1 } { $round <= 5 } { incr round } {
    # A timing update frees the path ends, so the names are read out first.
    set items {}
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $::eco_margin \
                        -group_path_count 1000 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        foreach cell [get_cells -quiet -of_objects $pin] {
          set name [get_full_name $cell]
          if { $name ni $cells } {
            lappend cells $name
          }
        }
      }
      set end_cells [get_cells -quiet -of_objects [get_property $path_end endpoint]]
      set end_name [expr { [llength $end_cells] ? [get_full_name [lindex $end_cells 0]] : "" }]
      lappend items [list [get_full_name [get_property $path_end endpoint]] \
                       [eco_number [get_property $path_end slack] "hold slack"] \
                       [lsearch -all -inline -not -exact $cells $end_name]]
    }
    eco_note "$corner round $round: [llength $items] hold endpoints under the margin"
    set progress 0
    foreach item $items {
      lassign $item end_name slack cells
      foreach name $cells {
        if { [dict exists $tried $name] } {
          continue
        }
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if { ![regexp {^(.*)_ASAP7_75t_L$} $master -> base] } {
          continue
        }
        dict set tried $name 1
        set twin [get_lib_cells -quiet */${base}_ASAP7_75t_R]
        set own [get_lib_cells -quiet */$master]
        if { [llength $twin] == 0 || [llength $own] == 0 } {
          eco_note [format "%s: %s has no RVT twin" $end_name $name]
          continue
        }
        set tns_before [lmap scene $guarded {eco_number [sta::total_negative_slack -corner $scene -min] "$scene hold TNS"}]
        replace_cell $cell [lindex $twin 0]
        set hold [eco_hold_slack $corner [get_pins $end_name]]
        set setup [eco_number [sta::worst_slack -corner $::eco_slow -max] "$::eco_slow setup slack"]
        set worst [eco_number [sta::worst_slack -corner $corner -min] "$corner hold slack"]
        set tns [lmap scene $guarded {eco_number [sta::total_negative_slack -corner $scene -min] "$scene hold TNS"}]
        set kept [expr { $hold > $slack && $setup >= $::eco_floor }]
        foreach after $tns before $tns_before {
          if { $after < $before } {
            set kept 0
          }
        }
        if { $kept } {
          eco_note [format "%s: %.1f to %.1f ps, %s to %s, setup worst %.1f ps, hold worst %.1f ps" \
            $end_name $slack $hold $name ${base}_ASAP7_75t_R $setup $worst]
          set slack $hold
          incr swaps
          incr progress
        } else {
          replace_cell [get_cells $name] [lindex $own 0]
          eco_note [format "%s: %s to RVT read %.1f ps hold, setup worst %.1f ps, hold worst %.1f ps; undone" \
            $end_name $name $hold $setup $worst]
        }
        if { $slack >= $::eco_margin } {
          break
        }
      }
    }
    if { $progress == 0 } {
      break
    }
  }
}
eco_note "$swaps cells swapped to RVT"
close $::eco_log

eco_figures trimmed

# results, with every wire as the ECO routed it
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_verilog $::env(RESULTS_DIR)/5_route.v -remove_cells [find_physical_only_masters]
