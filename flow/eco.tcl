source $::env(SCRIPTS_DIR)/load.tcl

# The stage reads the routed layout of the base variant and writes its own
# folder, which the stock finish then reads as FLOW_VARIANT=eco.
set base_dir [file join [file dirname $::env(RESULTS_DIR)] base]
if { [file normalize $::env(RESULTS_DIR)] eq [file normalize $base_dir] } {
  error "eco: the stage must run with FLOW_VARIANT=eco, not in the base folder"
}
foreach file {5_route.odb 5_route.sdc} {
  if { ![file readable $base_dir/$file] } {
    error "eco: cannot read $base_dir/$file"
  }
}
file delete -force {*}[glob -nocomplain $::env(RESULTS_DIR)/5_route.* $::env(RESULTS_DIR)/5_4_route.* \
  $::env(RESULTS_DIR)/5_5_hold.* $::env(REPORTS_DIR)/5_4_eco*]
load_design ../base/5_route.odb ../base/5_route.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(ETU_ROOT)/flow/eco_common.tcl

# extraction
if { [env_var_exists_and_non_empty RCX_RULES] } {
  set ::eco_rules $::env(RCX_RULES)
} else {
  set ::eco_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
}
if { ![file readable $::eco_rules] } {
  error "eco: cannot read extraction rules $::eco_rules"
}
define_process_corner -ext_model_index 0 X

# extract_parasitics rewrites the wires that it reads and drops the router's
# patches, so it runs in this session only after the results are written.
proc eco_extract { spef } {
  eco_step extract_parasitics -ext_model_file $::eco_rules
  write_spef $spef
  eco_read_spef $spef
}

# before the repair
# flow/eco_extract.tcl extracts the base layout in a process of its own.
eco_read_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
eco_figures before

# cells the repair may use
# The platform's *xp* pattern also bars the hold buffers, so they are freed
# after the flow's list is applied.
set_dont_use $::env(DONT_USE_CELLS)
set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
if { [llength $hold_buffers] == 0 } {
  error "eco: no hold buffer in the libraries"
}
unset_dont_use $hold_buffers

# state before the edits
remove_fillers
if { ![grt::have_routes] } {
  error "eco: the routed database holds no global routes"
}
eco_step global_route -start_incremental

proc eco_inst_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_signal_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend nets $net
  }
  return $nets
}

set inst_before [dict create]
foreach inst [$block getInsts] {
  dict set inst_before [$inst getName] [eco_inst_state $inst]
}
set pins_before [dict create]
foreach net [eco_signal_nets $block] {
  dict set pins_before [$net getName] [eco_net_pins $net]
}

# clock slew
# A resized buffer keeps its nets, so the extraction still holds for them.
source $::env(ETU_ROOT)/flow/eco_clocks.tcl
sta::worst_slack_cmd max
set centred [etu_branch_centre 20.0 20.0 clk_core {link* local_* cfg_*}]
puts "eco: [llength $centred] branch buffers moved to the centre of their loads"
puts "eco: [etu_clock_slew_repair 65.0] clock buffers resized for slew"
puts "eco: [etu_leaf_split 55.0] leaf buffers copied for far registers"
# The branch splits read far loads above 75 ps of slew at SS. At 100 ps,
# in run release-3d6b8cb, clkbuf_3_6_0_clk_group1_regs (BUFx16f after the
# resize) kept nine loads over 38.4 fF of wire, and the wire and buffer to
# its far leaf clkbuf_leaf_5_clk_group1_regs took 72.0 ps, where a near
# leaf takes about 25: its registers, gen_link[6]'s ingress token register
# among them, were the latest port registers, 42.6 ps after the mean.
puts "eco: [etu_branch_split 75.0 20.0 clk_core {link* local_* cfg_*}] branch buffers copied for far leaf buffers"
puts "eco: [etu_branch_registers 55.0] registers on branch nets moved to a leaf buffer"

# useful skew at the barrier's edge registers
# The clock-tree step delays the barrier's edge registers for setup from
# local_out_ready (flow/cts.tcl, step 5), which puts them at the late end of
# clk_core's port registers. The ECO takes that delay out ahead of its
# repair, and the high-fanout nets on those paths are split below instead.
set skew_removed 0
foreach inst [$block getInsts] {
  if {[string match clkdelay_skew_* [$inst getName]]} {
    etu_buffer_remove $inst
    incr skew_removed
  }
}
puts "eco: $skew_removed useful-skew buffers removed ahead of the barrier's clock gate"

# high-fanout nets on setup paths under the margin
# The repair below does not buffer a net such as that of place6872 (63 loads
# in about 19 by 12 um on the local_out_ready paths), whose wire alone takes
# some 70 ps. A buffer driving more than 32 loads whose output has less setup
# slack at SS than the ECO's margin has its loads split, by halving the
# longer side of their box until each part has at most 16, and each part is
# driven by a BUFx6f at its loads' centre; the parts' buffers load the
# original net, and the legalisation below places them.
proc eco_split_parts {loads} {
  if {[llength $loads] <= 16} {
    return [list $loads]
  }
  set xs [lmap it $loads {lindex [$it getAvgXY] 1}]
  set ys [lmap it $loads {lindex [$it getAvgXY] 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach it $loads x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] $it]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split_parts [lrange $sorted 0 [expr {$half - 1}]]] [eco_split_parts [lrange $sorted $half end]]]
}

proc eco_split_net {net master} {
  set block [ord::get_db_block]
  set loads {}
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} {
      lappend loads $it
    }
  }
  set parts [eco_split_parts $loads]
  foreach part $parts {
    set name eco_split_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_out]
    set xs {}
    set ys {}
    foreach it $part {
      lappend xs [lindex [$it getAvgXY] 1]
      lappend ys [lindex [$it getAvgXY] 2]
      $it disconnect
      $it connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
  }
  return [llength $parts]
}

sta::worst_slack_cmd max
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set split_nets 0
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set count 0
  foreach it [$net getITerms] {
    if {[$it isInputSignal]} { incr count }
  }
  if {$count <= 32} continue
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {![string is double -strict $slack] || $slack >= $::env(ETU_ECO_SETUP_MARGIN)} continue
  set parts [eco_split_net $net $split_master]
  puts [format "eco: %s drives %d loads at %.1f ps of setup, split into %d parts" [$inst getName] $count $slack $parts]
  incr split_nets
  incr split_buffers $parts
}
puts "eco: $split_nets high-fanout nets split, with $split_buffers buffers"

# functional trees and port registers
# Both are measured on the extraction and edited ahead of the repair, so that
# the repair sees the clocks as they will be routed. An earlier ECO trimmed
# the port registers' leaves after the repair, on placement estimates, and
# lost 47.3 ps of setup once routed. The new nets have no parasitics until
# the closing extraction; they are short, since each buffer sits at the pin
# that it drives or is driven by. The port patterns are those of the
# clock-balance check.
puts "eco: [etu_func_balance] buffers added or removed on the functional clock inputs"
puts "eco: [etu_port_balance clk_core {link* local_* cfg_*}] buffers after early clock gates"

# scan inputs in shift
# The flow's constraints hold scan_in still in func and so leave it without
# hold checks, and no repair sees the shift-mode hold from each scan_in pin
# to its chain's first flop. Sign-off read -46.6 ps at SS and -32.9 ps at FF
# there on the route of run route-a644eb6. Each scan_in net takes one
# HB4xp67 after its port buffer, against a shift budget of 2,250 ps.
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set drive_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set scan_delays 0
set scan_repeaters 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "eco: [$bterm getName] has no port buffer"
  }
  set net [[$buffer findITerm Y] getNet]
  set name eco_scan_hold_[llength [$block getInsts]]
  set cell [odb::dbInst_create $block $hold_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  set sink $buffer
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set sink [$load getInst]
      $load disconnect
      $load connect $output
    }
  }
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output

  # At the port buffer the HB4xp67 drove the whole wire to the first flop
  # (487 ps of slew at SS), so it goes beside the flop. Added after the
  # repair, the wire from the port buffer to it read 378.0 ps at SS in run
  # eco-f795e8c. Added ahead of the repair and estimated on its placement
  # (run eco-f5a88a9), the wire from port_buffer_scan_in_2 to the hold cell,
  # 177 um, read 245 ps and passed the slew repair's 256 ps, but the route
  # made it 341.4 ps. So a wire longer than 100 um now takes BUFx4 repeaters
  # on its path, along x and then y, one for each further 100 um.
  lassign [$sink getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lassign [$buffer getLocation] bx by
  set dbu [$block getDbUnitsPerMicron]
  set length [expr { abs($x - $bx) + abs($y - $by) }]
  set repeaters [expr { int(ceil($length / (100.0 * $dbu))) - 1 }]
  set driven [$cell findITerm A]
  for { set i $repeaters } { $i >= 1 } { incr i -1 } {
    # the point at i/(repeaters+1) of the way, on the x leg first
    set along [expr { $length * $i / ($repeaters + 1) }]
    set dx [expr { abs($x - $bx) }]
    if { $along <= $dx } {
      set rx [expr { $bx + ($x > $bx ? 1 : -1) * $along }]
      set ry $by
    } else {
      set rx $x
      set ry [expr { $by + ($y > $by ? 1 : -1) * ($along - $dx) }]
    }
    set repeater_name eco_scan_drive_[llength [$block getInsts]]
    set repeater [odb::dbInst_create $block $drive_master $repeater_name]
    set repeater_net [odb::dbNet_create $block ${repeater_name}_out]
    $driven disconnect
    $driven connect $repeater_net
    [$repeater findITerm Y] connect $repeater_net
    [$repeater findITerm A] connect $net
    $repeater setLocation [expr { int($rx) }] [expr { int($ry) }]
    $repeater setPlacementStatus PLACED
    set driven [$repeater findITerm A]
    incr scan_repeaters
  }
  incr scan_delays
}
puts "eco: $scan_delays scan inputs delayed for shift hold, with $scan_repeaters repeaters"

proc eco_estimate_net { net } {
  set sta_net [sta::find_net [$net getName]]
  if { $sta_net eq "" || $sta_net eq "NULL" } {
    error "eco: no timing net for [$net getName]"
  }
  est::estimate_parasitic_net $sta_net
}

# parasitics for the repair
# Nets that the edits above and the repair below make or change are read on
# their placement estimate, and all others on the extraction. Without an
# estimate the resizer left such nets with pin loads only (EST-0027; the
# libraries hold no wire load model): in run release-9cc91f3 the slew
# repair did not see the wire ahead of a scan-input hold cell, which ended
# at 345.8 ps at SS. The estimate of the whole design readies the
# estimator, so that it estimates each net that the repair changes; the
# extraction then replaces it on every net that it holds, and the nets that
# the edits above made or changed are estimated again one by one. Made
# ahead of the edits, the estimate stopped the repair with EST-0104, since
# the edits through the database left nets marked for an update that the
# repair does not make; est::estimate_parasitic_net stopped on signal 11
# with no estimate made before it.
#
# Clock nets are estimated on M5, as the clock-tree step estimates them
# (flow/cts.tcl), not on the platform's 51 ohm/um. On the base route of run
# release-f2e2bdb the platform's figure read the wire and buffer from the
# input of clkbuf_3_5_0_clk_group0_regs to a far leaf buffer at 79.1 ps and
# to a near one at 58.6 ps, where the extraction reads 66.3 and 41.2 ps and
# M5 53.2 and 43.1 ps. A branch split (flow/eco_clocks.tcl) changes the
# parent net of a quarter of a tree, and the platform's figure put those
# registers about 30 ps late for the repair.
set_wire_rc -clock -layer M5
eco_step estimate_parasitics -placement
eco_read_spef $::env(OBJECTS_DIR)/5_4_eco_before.spef
set edited_nets 0
foreach net [eco_signal_nets $block] {
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net] } {
    eco_estimate_net $net
    incr edited_nets
  }
}
# A moved cell keeps its nets' pins, so its nets are estimated too.
set moved_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $inst_before $name] } {
    continue
  }
  if { [lrange [dict get $inst_before $name] 1 2] eq [lrange [eco_inst_state $inst] 1 2] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set moved_nets [$net getName] $net
    }
  }
}
dict for {name net} $moved_nets {
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [eco_net_pins $net] } {
    eco_estimate_net $net
    incr edited_nets
  }
}
puts "eco: $edited_nets nets of the edits estimated on their placement"
eco_port_budgets

# Nets whose extracted wire is much longer than their pins' bounding box
# asks: the base route took a detour there, and the route of this stage,
# which lays every wire again, need not take it. In run release-9cc91f3 the
# net from u_config.gen_clock[5].enable read 20.2 fF of wire on the base
# route, where its Steiner estimate reads 11.5 fF, and 6.5 fF in all after
# the ECO's route, which took 30 ps from the hold path through it. For the
# hold repair such nets are read on their placement estimate, the faster
# case; setup is repaired on the extraction first. A net counts as a detour
# when its extracted wire holds more than the given ratio times the
# bounding box's half perimeter in the flow's signal wire capacitance, plus
# the given excess.
proc eco_detour_nets { block ratio excess_um } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set scene [sta::find_scene [lindex $::env(CORNERS) 0]]
  set unit_f_per_um [expr { [est::wire_signal_capacitance $scene] * 1e-6 }]
  if { $unit_f_per_um <= 0 } {
    error "eco: no signal wire capacitance"
  }
  set nets {}
  foreach net [eco_signal_nets $block] {
    if { [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set box_um [expr { double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu }]
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net eq "" || $sta_net eq "NULL" } {
      error "eco: no timing net for [$net getName]"
    }
    set wire_um [expr { [$sta_net wire_capacitance $scene max] / $unit_f_per_um }]
    if { $wire_um > $ratio * $box_um + $excess_um } {
      lappend nets $net
    }
  }
  return $nets
}

# repair
# The repair runs on the extraction as read once; the nets added above have
# none. Reading the extraction again after such edits stopped repair_design
# with EST-0104, and a repair on placement estimates after the port-register
# trims passed at +5 ps but read -47.3 ps of setup and -19.6 ps of hold once
# routed and extracted. The setup margin also covers the change that the route of the
# changed nets below brings.
set ::env(SETUP_SLACK_MARGIN) $::env(ETU_ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ETU_ECO_HOLD_MARGIN)
set detours [eco_detour_nets $block 2.0 20.0]
eco_step repair_design_helper
eco_step repair_timing_helper -setup
foreach net $detours {
  eco_estimate_net $net
}
puts "eco: [llength $detours] nets with a detour read on their placement for the hold repair"
eco_step repair_timing_helper -hold
# The hold buffers load nets that the slew repair has passed.
eco_step repair_design_helper
eco_figures repaired
etu_port_report repaired clk_core {link* local_* cfg_*}

if { [env_var_exists_and_non_empty ETU_ECO_PREVIEW] } {
  puts "eco: preview ends after the repair, on extraction and estimates"
  exit 0
}

# shift trees
# The scan clocks pass only the shift inputs of the muxes, so these buffers
# leave functional timing as repaired.
puts "eco: [etu_shift_balance] buffers on the shift inputs"

# legalisation of new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $inst_before $name]
       && [dict get $inst_before $name] eq [eco_inst_state $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
eco_step detailed_placement
# strong clock buffers off shared rails (flow/eco_clocks.tcl), each to free
# sites, fixed while the rest is legalised again; a move can land beside
# another strong buffer, so the pairs are read again after each round
set apart {}
for {set round 0} {$round < 4} {incr round} {
  set moved [etu_strong_apart 1.0 4]
  if {[llength $moved] == 0} break
  lappend apart {*}$moved
}
set apart [lsort -unique $apart]
puts "eco: [llength $apart] strong clock buffers moved off a shared rail"
if {[llength $apart]} {
  eco_step detailed_placement
  foreach inst $apart {
    $inst setPlacementStatus PLACED
  }
}
set shared [etu_strong_pairs 1.0]
if {[llength $shared]} {
  puts "eco: [llength $shared] pairs of strong clock buffers still share a rail: [lmap pair $shared {lmap inst $pair {$inst getName}}]"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
set changed_insts 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $inst_before $name] && [dict get $inst_before $name] eq [eco_inst_state $inst] } {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [eco_signal_nets $block] {
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net] } {
    dict set changed_nets $name $net
  }
}

proc eco_unroute { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

dict for {name net} $changed_nets {
  eco_unroute $net
}
puts "eco: [dict size $changed_nets] nets with new guides, $changed_insts new, resized or moved cells"
# Pin access is computed again for the new, resized and moved cells before
# their guides are made, as the flow does before its global route. The
# first ECO that routed from the base route's wires, without this step,
# stopped twice on a scan pin without an access point (DRT-1231), and each
# stop cost a new route. Ahead of global_route -end_incremental, pin_access
# makes the global router take the wires off every net, so the detailed
# route below lays the whole design again from the guides. Run after it
# (commit 6a0a48b), pin_access kept 64,291 nets' wires, but the detailed
# route still worked over the whole die (18 minutes an iteration) and
# stopped twice more on DRT-1231 at untouched scan pins, each stop starting
# it again; runs/eco_incremental.rst has the trial.
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
eco_step pin_access {*}$access_args
eco_step global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# Every net keeps its guides, so the route follows the base route's paths,
# but as said above its wires are laid again, and the skews that the repair
# read move with them (24,427 nets changed length by over 2% in run
# eco-f795e8c). An earlier ECO extracted in this session first, then routed:
# the detailed router read the rewritten wires, reached 2 million violations
# in its first iteration and crashed.

# detailed route with the flow's settings, on its own fixed thread count
set_thread_count $::env(ETU_ECO_ROUTE_THREADS)
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt] $route_args]

# An incremental route can stop on a pin without an access point (DRT-1231)
# on a net the repair never touched. That net's wires are removed and the
# route is run again.
proc eco_pin_nets { block message } {
  set nets [dict create]
  foreach token [regexp -all -inline {[^\s()'",]+} $message] {
    set net NULL
    set slash [string last / $token]
    if { $slash > 0 } {
      set inst [$block findInst [string range $token 0 [expr { $slash - 1 }]]]
      if { $inst ne "NULL" } {
        set iterm [$inst findITerm [string range $token [expr { $slash + 1 }] end]]
        if { $iterm ne "NULL" } {
          set net [$iterm getNet]
        }
      }
    }
    if { $net eq "NULL" } {
      set bterm [$block findBTerm $token]
      if { $bterm ne "NULL" } {
        set net [$bterm getNet]
      }
    }
    if { $net eq "NULL" } {
      set net [$block findNet $token]
    }
    if { $net ne "NULL" } {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

set route_tries 0
while { [catch { eco_step tee -variable route_log [list detailed_route {*}$route_args] } message] } {
  set access_errors [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $route_log]
  if { $access_errors eq "" || [incr route_tries] > 3 } {
    error "eco: detailed_route failed ($message)"
  }
  set retry_nets [eco_pin_nets $block [join $access_errors]]
  if { [dict size $retry_nets] == 0 } {
    error "eco: no net found for [join $access_errors]"
  }
  dict for {name net} $retry_nets {
    puts "eco: pin without access point on $name, its wires are removed"
    eco_unroute $net
  }
}
unset route_log

set route_violations [drt::detailed_route_num_drvs]
if { ![string is integer -strict $route_violations] || $route_violations != 0 } {
  error "eco: detailed_route left $route_violations violations, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

# fill and supplies
eco_step filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# results
# extract_parasitics drops the router's patches, which left 22,198 M2
# min-area and 14,039 V1 enclosure errors, so the results are written first.
# The swap stages after it (flow/eco_hold.tcl, flow/eco_trim.tcl) read this
# result and write their own, so that each can run again alone.
write_db $::env(RESULTS_DIR)/5_4_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_route.sdc

# after the repair
eco_extract $::env(OBJECTS_DIR)/5_4_eco_after.spef
eco_figures after

# The scan chain list stays valid, because the repair buffers scan nets but
# never reorders a chain. Gate-level simulation looks for it beside the netlist.
if { [file exists $base_dir/scan_chains.txt] } {
  file copy -force $base_dir/scan_chains.txt $::env(RESULTS_DIR)/scan_chains.txt
}
