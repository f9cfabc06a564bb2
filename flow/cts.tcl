# The port budgets in the SDC count from the mean clock arrival at the
# registers, which only exists once the tree is built, so the SDC is sourced
# again here with ::clock_tree_built set and timing is repaired in both
# corners against those budgets. SKIP_CTS_REPAIR_TIMING keeps the stock step
# from repairing against the ideal budgets first.
set_wire_rc -clock -layer M5

# port delays
# OpenSTA keeps a delay with a reference pin beside one without it, so the
# ideal delays of the placement SDC are removed first.
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
set ::clock_tree_built 1
source $::env(ETU_ROOT)/flow/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_cfg balance
# The tree builder balances each clock on its own. The clk_cfg tree has 70
# registers and the clk_core trees 13,000, and in shift the clk_cfg tree
# carries scan_clk3 beside the phase-3 tree of clk_core, so its root is
# delayed by a buffer chain after the clock mux until the mean arrivals at
# the slow corner agree.
proc mean_arrival_ps {clock} {
  return [expr {[mean_clock_arrival $clock slow] * 1.0}]
}

proc delay_root {driver master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$driver getNet]
  lassign [[$driver getInst] getLocation] x y
  set buffer [odb::dbInst_create $block $master $name]
  set input [odb::dbNet_create $block ${name}_in]
  $input setSigType CLOCK
  $driver disconnect
  $driver connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set cfg_driver [[ord::get_db_block] findITerm u_clock_mux_cfg.u_cell/Y]
set cfg_gap [expr {[mean_arrival_ps clk_core] - [mean_arrival_ps clk_cfg]}]
puts "cts: clk_core minus clk_cfg [format %.1f $cfg_gap] ps before balancing"
set count 0
while {$cfg_gap > 6.0 && $count < 40} {
  delay_root $cfg_driver BUFx4_ASAP7_75t_L clkdelay_cfg_$count
  incr count
  estimate_parasitics -placement
  set cfg_gap [expr {[mean_arrival_ps clk_core] - [mean_arrival_ps clk_cfg]}]
}
puts "cts: clk_core minus clk_cfg [format %.1f $cfg_gap] ps after $count buffers"

# port delays again, from the balanced tree
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
source $::env(ETU_ROOT)/flow/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# hold repair
# The platform's *xp* pattern bars the hold buffers HB1xp67 to HB4xp67,
# which give far more delay for their area than the plain buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_hold.rpt
