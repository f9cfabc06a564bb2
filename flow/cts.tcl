# Clock tree: after the tree is built
#
# The trees are balanced by hand in three steps, with the placement SDC still
# loaded and every clock propagated, and the SDC is then sourced once with
# ::clock_tree_built set, so that the port budgets count from the mean clock
# arrival at the registers. Timing is then repaired in both corners against
# those budgets. SKIP_CTS_REPAIR_TIMING keeps the stock step from repairing
# against the ideal budgets first.
set_wire_rc -clock -layer M5
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::etu_buffer_master BUFx4_ASAP7_75t_L

# cells that serve no path
# The tree builder hangs dummy loads (clkload*) on its branches to even out
# their capacitance. They drive nothing, and the balancing below evens out
# the arrivals instead, so they are removed, together with any buffer or
# inverter whose output has no load.
proc etu_remove_idle_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match clkload* [$inst getName]] && ![regexp {^(BUF|INV|HB)} $master]} continue
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set used 1
        }
      }
      if {$used} continue
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set found 1
    }
  }
  puts "cts: $removed cells without a load removed"
}
etu_remove_idle_cells

# rising-edge clock arrival at a pin at the slow corner, midway between early
# and late, in ps
proc etu_arrival_ps {pin_name clock} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    error "cts: no rising $clock edge at $pin_name"
  }
  return [expr {[dict get $times $clock slow] * 1e12}]
}

proc etu_mean_ps {clock} {
  return [expr {[mean_clock_arrival $clock slow] * 1.0}]
}

proc etu_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Puts count buffers between a driver pin and its net, at the driver.
proc etu_delay_driver {driver count prefix} {
  global etu_buffer_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $etu_buffer_master]
  lassign [[$driver getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[llength [$block getInsts]]
    set net [$driver getNet]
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
}

# Puts count buffers between a load pin and its net, at the load.
proc etu_delay_load {load count prefix} {
  global etu_buffer_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $etu_buffer_master]
  lassign [[$load getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[llength [$block getInsts]]
    set net [$load getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $load disconnect
    $load connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

set block [ord::get_db_block]
set ::etu_muxes {
  core0 u_clock_mux_core0.u_cell clk_core
  core1 u_clock_mux_core1.u_cell clk_core
  core2 u_clock_mux_core2.u_cell clk_core
  core3 u_clock_mux_core3.u_cell clk_core
  cfg u_clock_mux_cfg.u_cell clk_cfg
}

# register clock pins below a mux output, through buffers, inverters and
# clock gates; macros are left out
proc etu_tree_sinks {root {pin Y}} {
  set block [ord::get_db_block]
  set frontier [list [[$block findInst $root] findITerm $pin]]
  set sinks {}
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      set net [$driver getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
          if {[string match ICG* [$master getName]] && [[$load getMTerm] getName] ne "CLK"} continue
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next $output
            }
          }
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
          lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# slow-corner arrival of every register clock pin, by db pin name
proc etu_register_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "" || $iterm eq "NULL"} continue
      dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $arrivals
}

# {name {mux_ps tree_ps}} for the five muxes, the tree measured from the mux
# output to the mean of its registers
proc etu_trees {label} {
  set arrivals [etu_register_arrivals]
  set result {}
  foreach {name mux clock} $::etu_muxes {
    set total 0.0
    set count 0
    foreach sink [etu_tree_sinks $mux] {
      if {[dict exists $arrivals $sink]} {
        set total [expr {$total + [dict get $arrivals $sink]}]
        incr count
      }
    }
    if {$count == 0} {
      error "cts: no register below $mux"
    }
    set at_mux [etu_arrival_ps $mux/Y $clock]
    set tree [expr {$total / $count - $at_mux}]
    dict set result $name [list $at_mux $tree]
    puts [format "cts: %s: %-5s mux %.1f ps, tree %.1f ps, %d registers" $label $name $at_mux $tree $count]
  }
  return $result
}

# the input of a mux that a scan clock port reaches, through buffers
proc etu_shift_input {mux} {
  foreach iterm [[[ord::get_db_block] findInst $mux] getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_clk* [$bterm getName]]} {
          return $iterm
        }
      }
      set upstream "NULL"
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^(BUF|HB)} [[[$other getInst] getMaster] getName]]} {
          set upstream [[[$other getInst] findITerm A] getNet]
        }
      }
      set net $upstream
    }
  }
  error "cts: no scan clock reaches $mux"
}

proc etu_chain_count {gap} {
  return [expr {max(1, int($gap / 30.0))}]
}

# 1. early leaves of clk_core
# The tree builder balances gated branches against free ones coarsely: on the
# first routed layout the local output's gated port registers came 62 ps
# before the mean. The registers of each leaf driver (the buffer or clock
# gate that drives register clock pins) that arrive on average more than
# 12 ps before the clock's mean get buffers ahead of them, about one for each
# 25 ps. Where the driver feeds only registers the chain goes on its input;
# where it also feeds the tree below it, the chain drives its registers
# alone. Late leaves are reported only.
proc etu_leaf_groups {clock} {
  set groups {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    error "cts: no register of $clock"
  }
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $corners slow]} continue
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} continue
    dict lappend groups [[$driver getInst] getName] [list $iterm [expr {[dict get $corners slow] * 1e12}]]
  }
  return $groups
}

proc etu_leaf_spread {clock label} {
  set groups [etu_leaf_groups $clock]
  set all {}
  dict for {leaf members} $groups {
    foreach member $members {
      lappend all [lindex $member 1]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set low [expr {[tcl::mathfunc::min {*}$all] - $mean}]
  set high [expr {[tcl::mathfunc::max {*}$all] - $mean}]
  puts [format "cts: %s: %s %d registers on %d leaves, mean %.1f ps, from %.1f to %+.1f ps" \
    $label $clock [llength $all] [dict size $groups] $mean $low $high]
  return [list $mean $groups]
}

# Moves the given load pins behind a chain of count buffers, at the first
# load.
proc etu_delay_group {loads count prefix} {
  global etu_buffer_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $etu_buffer_master]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set net [[lindex $loads 0] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

etu_update
etu_trees "as built"
lassign [etu_leaf_spread clk_core "before leaf balancing"] mean groups
set delayed 0
set added 0
dict for {leaf members} $groups {
  set times [lmap member $members {lindex $member 1}]
  set early [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$early <= 12.0} continue
  set count [expr {max(1, round($early / 25.0))}]
  set inst [$block findInst $leaf]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
    puts "cts: leaf $leaf ($master) is neither a buffer nor a clock gate, left as it is"
    continue
  }
  set loads [lmap member $members {lindex $member 0}]
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set others [expr {[llength [$output_net getITerms]] - 1 - [llength $loads]}]
  if {$others == 0} {
    etu_delay_load [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] $count clkdelay_leaf
  } else {
    etu_delay_group $loads $count clkdelay_group
  }
  incr delayed
  incr added $count
}
puts "cts: $delayed early leaves delayed by $added buffers"
etu_update
etu_leaf_spread clk_core "after leaf balancing"

# 2. the clk_cfg tree
# scan_clk3 feeds the phase-3 tree of clk_core and the clk_cfg tree through
# their muxes alike, so the clk_cfg tree (65 registers) must take as long
# from its mux as the phase-3 tree (about 3,400) takes from its own. Its root is
# delayed by a buffer chain after its mux until the two agree.
set trees [etu_trees "after leaf balancing"]
for {set round 0} {$round < 6} {incr round} {
  set gap [expr {[lindex [dict get $trees core3] 1] - [lindex [dict get $trees cfg] 1]}]
  if {$gap <= 12.0} break
  etu_delay_driver [$block findITerm u_clock_mux_cfg.u_cell/Y] [etu_chain_count $gap] clkdelay_cfg_tree
  etu_update
  set trees [etu_trees "clk_cfg tree round $round"]
}

# 3. the functional clk_cfg input
# In func, clk_core reaches its muxes through its capture gate and a buffer
# tree, and clk_cfg passes only its capture gate. The difference is made up
# on the functional clk_cfg input, between the capture gate and the mux,
# which scan_clk3 does not pass.
for {set round 0} {$round < 8} {incr round} {
  set gap [expr {[lindex [dict get $trees core3] 0] - [lindex [dict get $trees cfg] 0]}]
  if {$gap <= 12.0} break
  etu_delay_driver [$block findITerm u_capture.u_gate_cfg.u_cell/GCLK] [etu_chain_count $gap] clkdelay_cfg_input
  etu_update
  set trees [etu_trees "clk_cfg input round $round"]
}
puts [format "cts: clk_core minus clk_cfg %.1f ps at the registers" [expr {[etu_mean_ps clk_core] - [etu_mean_ps clk_cfg]}]]

# 4. shift inputs
# The tree builder balances clk_core from its port, so a mux that clk_core
# reaches early has a longer tree below it. In shift each scan clock enters
# at the mux and would keep that difference. Each shift input gets a chain
# ahead of its mux until every tree, counted from its shift input, takes as
# long as the longest. Functional timing is not changed. scan_clk3's chain
# into the clk_cfg mux matches its chain into the phase-3 mux.
set longest [tcl::mathfunc::max {*}[lmap name {core0 core1 core2 core3} {lindex [dict get $trees $name] 1}]]
foreach name {core0 core1 core2 core3} {
  set gap [expr {$longest - [lindex [dict get $trees $name] 1]}]
  if {$gap <= 12.0} continue
  set count [expr {max(1, round($gap / 25.0))}]
  etu_delay_load [etu_shift_input u_clock_mux_${name}.u_cell] $count clkdelay_${name}_shift
  if {$name eq "core3"} {
    etu_delay_load [etu_shift_input u_clock_mux_cfg.u_cell] $count clkdelay_cfg_shift
  }
  puts [format "cts: shift input of %s delayed by %d buffers for %.1f ps" $name $count $gap]
}
etu_update

etu_trees "balanced"

# 5. useful skew at the barrier's edge registers
# local_out_ready reaches the barrier's edge registers through edge_sent,
# and every setup path with less than 25 ps at the clock tree ends there,
# while every path that starts there has over 400 ps. Their clock gate takes
# buffers on its clock input, one for each 25 ps that keeps them within
# 25 ps after the clock's mean, inside the port-register limit of 30 ps.
set skew_gate u_barrier.u_gate_older.u_cell
set arrivals [etu_register_arrivals]
set skew_times {}
foreach sink [etu_tree_sinks $skew_gate GCLK] {
  if {[dict exists $arrivals $sink]} {
    lappend skew_times [dict get $arrivals $sink]
  }
}
if {[llength $skew_times] == 0} {
  error "cts: no register below $skew_gate"
}
set skew_mean [expr {[tcl::mathop::+ {*}$skew_times] / [llength $skew_times]}]
set core_mean [etu_mean_ps clk_core]
set count [expr {int(floor(($core_mean + 25.0 - $skew_mean) / 25.0))}]
if {$count > 0} {
  etu_delay_load [$block findITerm $skew_gate/CLK] $count clkdelay_skew
  etu_update
}
puts [format "cts: %s: %d registers at %.1f ps against the mean %.1f ps, %d buffers added" \
  $skew_gate [llength $skew_times] $skew_mean $core_mean [expr {max(0, $count)}]]

# port delays, from the balanced tree
# OpenSTA keeps a delay with a reference pin beside one without it, so the
# ideal delays of the placement SDC are removed first. The SDC is sourced
# only once with the tree built, since a delay with a reference pin cannot
# be unset.
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
set ::clock_tree_built 1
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
