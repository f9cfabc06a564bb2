# Clock trees after the ECO's route, by threshold swaps chosen for both
# modes and both corners at once (sourced by flow/eco_hold.tcl after
# flow/eco_clocks.tcl)
#
# The ECO balances the five trees of each mode before its route, on
# estimates, and its route moves them: in run eco-3ee8794 the shift trees
# came 42.9 ps apart at SS and 32.2 ps at FF. After the route an LVT clock
# cell can take its RVT twin, with the same pins and outline, so that no
# wire changes. An RVT cell slows about three times as much at SS as at FF
# (6.0 against 2.1 ps on one buffer in that run), so a tree that is early
# at FF cannot be raised there without being raised about three times as
# much at SS. In that run the swaps on the shift inputs alone, three cells
# a tree, brought SS to 14.0 ps but left FF at 21.7 ps, with every swap on
# the clk_cfg input taken.
#
# This stage therefore offers each tree more cells, and reads each cell's
# effect on all four figures of its tree: the functional and the shift mean
# at SS and at FF. A tree's cells are the first three buffers of its
# functional input and of its shift input (each moves one mode), its mux
# and the buffers below the mux that drive the whole tree (each moves both
# modes). A cell on a functional path that alone takes setup at SS under
# the floor is left out. One subset of cells for each tree is then chosen
# by coordinate descent, the effects counted as adding up. The cost is
# 10,000 times the sum of the spreads' excess over the limit, plus 100
# times their excess over the targets, plus ten times the mean gap to the
# latest tree in each figure whose spread is over its target (so that
# raising one of two early trees counts), plus one for each swap and a
# hundredth of the delay added at SS. The choice is applied a cell at a
# time, shift-only cells first, with setup read after each cell on a
# functional path; a cell that takes setup under the floor is undone and
# left out, and the choice is made again from the trees as they then read.
# The swaps stay only if they lower the cost of the trees as read at the
# end.

set ::etu_balance_trees {
  core0 u_clock_mux_core0.u_cell clk_core scan_clk0
  core1 u_clock_mux_core1.u_cell clk_core scan_clk1
  core2 u_clock_mux_core2.u_cell clk_core scan_clk2
  core3 u_clock_mux_core3.u_cell clk_core scan_clk3
  cfg   u_clock_mux_cfg.u_cell   clk_cfg  scan_clk3
}
set ::etu_balance_names {core0 core1 core2 core3 cfg}
set ::etu_balance_sinks [dict create]

proc etu_balance_tree {name} {
  foreach {tree mux fclock sclock} $::etu_balance_trees {
    if {$tree eq $name} {
      return [list $mux $fclock $sclock]
    }
  }
  error "eco_balance: no tree $name"
}

# register clock pins below a mux; a threshold swap changes none of them
proc etu_balance_sinks_of {mux} {
  if {![dict exists $::etu_balance_sinks $mux]} {
    dict set ::etu_balance_sinks $mux [etu_shift_sinks $mux]
  }
  return [dict get $::etu_balance_sinks $mux]
}

# the four means of one tree in ps: func SS, func FF, shift SS, shift FF
proc etu_balance_means {name} {
  lassign [etu_balance_tree $name] mux fclock sclock
  set keys [list [list $fclock slow] [list $fclock fast] [list shift_$sclock slow] [list shift_$sclock fast]]
  set totals {0.0 0.0 0.0 0.0}
  set counts {0 0 0 0}
  foreach pin [etu_balance_sinks_of $mux] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set index 0
    foreach key $keys {
      if {[dict exists $times {*}$key]} {
        lset totals $index [expr {[lindex $totals $index] + [dict get $times {*}$key] * 1e12}]
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
      incr index
    }
  }
  set means {}
  foreach total $totals count $counts key $keys {
    if {$count == 0} {
      error "eco_balance: [lindex $key 0] reaches no register below $mux at [lindex $key 1]"
    }
    lappend means [expr {$total / $count}]
  }
  return $means
}

proc etu_balance_read {label} {
  sta::worst_slack_cmd max
  set means [dict create]
  foreach name $::etu_balance_names {
    dict set means $name [etu_balance_means $name]
    eco_note [format "balance %s: %-5s func %.1f ps at SS, %.1f ps at FF; shift %.1f ps at SS, %.1f ps at FF" \
      $label $name {*}[dict get $means $name]]
  }
  eco_note [format "balance %s: spreads func %.1f ps at SS, %.1f ps at FF; shift %.1f ps at SS, %.1f ps at FF" \
    $label {*}[etu_balance_spreads $means]]
  return $means
}

proc etu_balance_spreads {means} {
  set spreads {}
  foreach index {0 1 2 3} {
    set values [lmap name $::etu_balance_names {lindex [dict get $means $name] $index}]
    lappend spreads [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  return $spreads
}

proc etu_balance_excess {means targets} {
  set excess 0.0
  foreach spread [etu_balance_spreads $means] target $targets {
    set excess [expr {$excess + max(0.0, $spread - $target)}]
  }
  return $excess
}

# the cells that a swap can take in one tree: {cell modes}, modes one of
# func, shift, both
proc etu_balance_cells {name} {
  lassign [etu_balance_tree $name] mux fclock sclock
  set block [ord::get_db_block]
  set cells {}
  foreach inst [lrange [etu_func_chain $mux $fclock] 0 2] {
    lappend cells [list $inst func]
  }
  foreach inst [lrange [etu_shift_chain $mux] 0 2] {
    lappend cells [list $inst shift]
  }
  set inst [$block findInst $mux]
  lappend cells [list $inst both]
  # the stem below the mux, while one buffer drives the whole tree
  set net [[$inst findITerm Y] getNet]
  for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set next [$load getInst]
    if {![string match BUF* [[$next getMaster] getName]]} break
    lappend cells [list $next both]
    set net [[$next findITerm Y] getNet]
  }
  set usable {}
  foreach cell $cells {
    lassign $cell inst modes
    if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
    if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]] == 0} continue
    lappend usable [list [$inst getName] $base $modes]
  }
  return $usable
}

proc etu_balance_swap_cell {cell base flavour} {
  set lib_cells [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour]
  if {[llength $lib_cells] == 0} {
    error "eco_balance: no ${base}_ASAP7_75t_$flavour"
  }
  replace_cell [get_cells $cell] [lindex $lib_cells 0]
}

# cost of a choice (see the head of this file); targets and limits are
# lists of four spreads in ps
proc etu_balance_cost {means options choice targets limits} {
  set final [dict create]
  set count 0
  set added 0.0
  foreach name $::etu_balance_names {
    set values [dict get $means $name]
    foreach index [dict get $choice $name] {
      set delta [lindex [dict get $options $name] $index 3]
      set values [lmap value $values add $delta {expr {$value + $add}}]
      incr count
      set added [expr {$added + [lindex $delta 0] + [lindex $delta 2]}]
    }
    dict set final $name $values
  }
  set cost [expr {$count + 0.01 * $added}]
  foreach figure {0 1 2 3} target $targets limit $limits {
    set values [lmap name $::etu_balance_names {lindex [dict get $final $name] $figure}]
    set latest [tcl::mathfunc::max {*}$values]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$values]}]
    if {$spread > $target} {
      set gap 0.0
      foreach value $values {
        set gap [expr {$gap + $latest - $value}]
      }
      set cost [expr {$cost + 100.0 * ($spread - $target) + 10.0 * $gap / [llength $values]}]
    }
    if {$spread > $limit} {
      set cost [expr {$cost + 10000.0 * ($spread - $limit)}]
    }
  }
  return $cost
}

# the choice of no swap
proc etu_balance_none {} {
  set choice [dict create]
  foreach name $::etu_balance_names {
    dict set choice $name {}
  }
  return $choice
}

# every subset of n items, as lists of indices
proc etu_balance_subsets {n} {
  set subsets {{}}
  for {set index 0} {$index < $n} {incr index} {
    set grown {}
    foreach subset $subsets {
      lappend grown $subset [concat $subset $index]
    }
    set subsets $grown
  }
  return $subsets
}

# choice: dict tree -> list of indices into that tree's options
proc etu_balance_choose {means options targets limits} {
  set choice [etu_balance_none]
  set cost [etu_balance_cost $means $options $choice $targets $limits]
  for {set sweep 0} {$sweep < 20} {incr sweep} {
    set improved 0
    foreach name $::etu_balance_names {
      foreach subset [etu_balance_subsets [llength [dict get $options $name]]] {
        set trial [dict replace $choice $name $subset]
        set trial_cost [etu_balance_cost $means $options $trial $targets $limits]
        if {$trial_cost < $cost - 1e-6} {
          set cost $trial_cost
          set choice $trial
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $choice
}

proc etu_balance_predict {means options choice} {
  set final [dict create]
  foreach name $::etu_balance_names {
    set values [dict get $means $name]
    foreach index [dict get $choice $name] {
      set values [lmap value $values add [lindex [dict get $options $name] $index 3] {expr {$value + $add}}]
    }
    dict set final $name $values
  }
  return $final
}

# Applies a choice; returns the swapped cells as {cell base}.
proc etu_balance_apply {options choice} {
  set swapped {}
  foreach name $::etu_balance_names {
    foreach index [dict get $choice $name] {
      lassign [lindex [dict get $options $name] $index] cell base modes
      etu_balance_swap_cell $cell $base R
      eco_note "balance: $cell to RVT for $name ($modes)"
      lappend swapped [list $cell $base]
    }
  }
  return $swapped
}

proc etu_balance_undo {swapped} {
  foreach item $swapped {
    lassign $item cell base
    etu_balance_swap_cell $cell $base L
    eco_note "balance: $cell back to LVT"
  }
  sta::worst_slack_cmd max
}

# Returns the number of cells swapped. The targets are the spreads that
# the choice aims at, the limit the specification's, less a guard for the
# difference between this reading and sign-off's.
proc etu_balance_swap {func_target shift_target limit floor} {
  set slow_corner [lindex $::env(CORNERS) 0]
  set targets [list $func_target $func_target $shift_target $shift_target]
  set limits [list $limit $limit $limit $limit]
  etu_balance_clocks on
  set means [etu_balance_read routed]
  set setup_before [eco_number [sta::worst_slack -corner $slow_corner -max] "setup slack"]
  eco_note [format "balance: setup %.1f ps at SS before the swaps, floor %.1f ps" $setup_before $floor]
  set start_cost [etu_balance_cost $means {} [etu_balance_none] $targets $limits]
  set swapped {}
  if {[etu_balance_excess $means $targets] > 0.0} {
    # each cell's effect, read alone
    set options [dict create]
    foreach name $::etu_balance_names {
      set list {}
      foreach cell [etu_balance_cells $name] {
        lassign $cell inst base modes
        etu_balance_swap_cell $inst $base R
        sta::worst_slack_cmd max
        set after [etu_balance_means $name]
        # A cell that the scan clocks alone pass moves no functional path.
        # On a functional path the port budgets, which count from the
        # register nearest the mean arrival, are read again.
        set setup $setup_before
        if {$modes ne "shift"} {
          eco_port_budgets
          set setup [eco_number [sta::worst_slack -corner $slow_corner -max] "setup slack"]
        }
        etu_balance_swap_cell $inst $base L
        set delta [lmap value $after base_value [dict get $means $name] {expr {$value - $base_value}}]
        eco_note [format "balance: %-5s %s (%s) to RVT adds func %.1f/%.1f, shift %.1f/%.1f ps at SS/FF, setup %.1f ps" \
          $name $inst $modes {*}$delta $setup]
        if {$setup < $floor} {
          eco_note "balance: $inst left out, setup under the floor"
          continue
        }
        lappend list [list $inst $base $modes $delta]
      }
      dict set options $name $list
    }
    eco_port_budgets
    sta::worst_slack_cmd max
    # Effects are read alone and counted as adding up, and setup is read
    # for each cell alone, so the choice is applied one cell at a time, the
    # cells that move the shift mode only first. A cell after which setup
    # falls under the floor is undone and left out, and the choice is made
    # again from the trees as they then read.
    for {set round 1} {$round <= 6} {incr round} {
      set choice [etu_balance_choose $means $options $targets $limits]
      set predicted [etu_balance_predict $means $options $choice]
      eco_note [format "balance round %d: predicted spreads func %.1f/%.1f, shift %.1f/%.1f ps at SS/FF" \
        $round {*}[etu_balance_spreads $predicted]]
      if {[llength [concat {*}[dict values $choice]]] == 0} {
        eco_note "balance round $round: no further swap lowers the cost"
        break
      }
      set order {}
      foreach name $::etu_balance_names {
        foreach index [dict get $choice $name] {
          set option [lindex [dict get $options $name] $index]
          lappend order [list [expr {[lindex $option 2] eq "shift" ? 0 : 1}] $name $option]
        }
      }
      set failed ""
      foreach item [lsort -integer -index 0 $order] {
        lassign $item rank name option
        lassign $option cell base modes
        etu_balance_swap_cell $cell $base R
        if {$modes ne "shift"} {
          eco_port_budgets
          set setup [eco_number [sta::worst_slack -corner $slow_corner -max] "setup slack"]
          if {$setup < $floor} {
            etu_balance_swap_cell $cell $base L
            eco_port_budgets
            eco_note [format "balance round %d: %s to RVT read setup %.1f ps under the floor; undone and left out" \
              $round $cell $setup]
            set failed [list $name $cell]
            break
          }
        }
        eco_note "balance round $round: $cell to RVT for $name ($modes)"
        lappend swapped [list $cell $base]
        # an applied cell leaves the options
        dict set options $name [lmap entry [dict get $options $name] {expr {[lindex $entry 0] eq $cell ? [continue] : $entry}}]
      }
      set means [etu_balance_read "round $round"]
      if {$failed eq ""} break
      lassign $failed name cell
      dict set options $name [lmap entry [dict get $options $name] {expr {[lindex $entry 0] eq $cell ? [continue] : $entry}}]
    }
    set end_cost [etu_balance_cost $means {} [etu_balance_none] $targets $limits]
    if {[llength $swapped] && $end_cost >= $start_cost} {
      eco_note [format "balance: the swaps raise the cost from %.1f to %.1f; undone" $start_cost $end_cost]
      etu_balance_undo $swapped
      eco_port_budgets
      set swapped {}
      set means [etu_balance_read undone]
    }
  }
  eco_note [format "balance: spreads func %.1f/%.1f, shift %.1f/%.1f ps at SS/FF on the extraction, %d swaps" \
    {*}[etu_balance_spreads $means] [llength $swapped]]
  etu_balance_clocks off
  return [llength $swapped]
}

# The scan clocks are made clocks for the measurement only; their paths are
# left out of the slacks, which judge the functional mode.
proc etu_balance_clocks {state} {
  foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    if {$state eq "on"} {
      create_clock -name shift_$port -period 5000 [get_ports $port]
      set_propagated_clock [get_clocks shift_$port]
      set_false_path -from [get_clocks shift_$port]
      set_false_path -to [get_clocks shift_$port]
    } else {
      delete_clock [get_clocks shift_$port]
    }
  }
  sta::worst_slack_cmd max
}

# the trees as they stand, for the log
proc etu_balance_report {label} {
  etu_balance_clocks on
  etu_balance_read $label
  etu_balance_clocks off
}

# Port registers after the route, by threshold swaps
#
# No wire is changed after the route, and the libraries hold no faster twin
# of the LVT buffers that the flow loads, so the late end is brought in by
# moving the mean: tree buffers above the port registers that are not late
# take their RVT twin, whose pins and outline are those of the LVT cell. A
# buffer is a candidate if every port register below it lies at least
# 8 ps before the latest, so that none is pushed past the late end; the
# stems of the phase trees count, since each carries a quarter or more of
# the port registers. Candidates are tried by the sum of their port
# registers' distances before the latest, the largest first, each read on
# the extraction at both corners. A swap stays only if it narrows the worst
# distance from the mean; if setup at SS, read with the port budgets counted
# again from the moved mean, stays at or above the floor; if hold at FF
# stays at or above the lower of its value before and the margin and the
# total negative hold slack at FF does not fall, so that no endpoint goes
# under zero that was not; and if no spread of the phase trees (func and
# shift, SS and FF) ends above the larger of the balance limit and its value
# before these swaps. The stage stops when the worst distance is within the
# target.

# port-register arrivals at both corners: {slow fast}, each a list of
# {pin arrival_ps}
proc etu_port_arrivals {clock patterns} {
  sta::worst_slack_cmd max
  set slow {}
  set fast {}
  foreach pin [etu_port_clock_pins $patterns] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock slow] || ![dict exists $times $clock fast]} continue
    lappend slow [list $pin [expr {[dict get $times $clock slow] * 1e12}]]
    lappend fast [list $pin [expr {[dict get $times $clock fast] * 1e12}]]
  }
  if {[llength $slow] == 0} {
    error "eco_clocks: no $clock port register"
  }
  return [list $slow $fast]
}

# the worst distance from the mean over both corners, and the slow mean
proc etu_port_worst {arrivals} {
  set worst 0.0
  set means {}
  foreach corner $arrivals {
    set total 0.0
    foreach entry $corner {
      set total [expr {$total + [lindex $entry 1]}]
    }
    set mean [expr {$total / [llength $corner]}]
    lappend means $mean
    foreach entry $corner {
      set worst [expr {max($worst, abs([lindex $entry 1] - $mean))}]
    }
  }
  return [list $worst [lindex $means 0]]
}

# the buffers ahead of a pin that drive nothing else, nearest first, up to
# the first net with a port or with other loads
proc etu_input_chain {pin} {
  set cells {}
  set net [$pin getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads != 1 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# the buffers on a mux's shift input that drive nothing else, mux first
proc etu_shift_chain {mux} {
  return [etu_input_chain [etu_shift_pin $mux]]
}

# the buffers on a mux's functional input that drive nothing else, mux first
proc etu_func_chain {mux clock} {
  return [etu_input_chain [etu_clock_input $mux $clock]]
}

proc etu_balance_port_swap {target_ps clock patterns setup_floor hold_margin limit} {
  set slow_corner [lindex $::env(CORNERS) 0]
  set fast_corner [lindex $::env(CORNERS) end]
  set arrivals [etu_port_arrivals $clock $patterns]
  lassign [etu_port_worst $arrivals] worst mean
  eco_note [format "ports: worst %.1f ps from the mean, target %.1f ps" $worst $target_ps]
  if {$worst <= $target_ps} {
    return 0
  }
  set latest_all -1e9
  foreach entry [lindex $arrivals 0] {
    set latest_all [expr {max($latest_all, [lindex $entry 1] - $mean)}]
  }
  # candidates: buffers whose port registers all lie 8 ps or more before
  # the latest, the largest sum of distances before the latest first
  set sums [dict create]
  set latest [dict create]
  foreach entry [lindex $arrivals 0] {
    lassign $entry pin arrival
    set offset [expr {$arrival - $mean}]
    foreach inst [etu_clock_drivers $pin] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set name [$inst getName]
      if {![dict exists $sums $name]} {
        dict set sums $name 0.0
      }
      dict set sums $name [expr {[dict get $sums $name] + $latest_all - $offset}]
      if {![dict exists $latest $name] || $offset > [dict get $latest $name]} {
        dict set latest $name $offset
      }
    }
  }
  set candidates {}
  dict for {name sum} $sums {
    if {[dict get $latest $name] > $latest_all - 8.0} continue
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
    if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]] == 0} continue
    lappend candidates [list $name $base $sum]
  }
  set candidates [lsort -real -decreasing -index 2 $candidates]
  eco_note [format "ports: latest +%.1f ps, %d candidate buffers" $latest_all [llength $candidates]]
  set hold_floor [expr {min([sta::worst_slack -corner $fast_corner -min], $hold_margin)}]
  set hold_total [sta::total_negative_slack -corner $fast_corner -min]
  etu_balance_clocks on
  set spread_limits [lmap spread [etu_balance_spreads [etu_balance_read "before the port swaps"]] {
    expr {max($spread, $limit)}
  }]
  etu_balance_clocks off
  set swaps 0
  foreach candidate $candidates {
    lassign $candidate name base sum
    etu_balance_swap_cell $name $base R
    lassign [etu_port_worst [etu_port_arrivals $clock $patterns]] trial
    set keep 0
    set spreads {}
    if {$trial < $worst} {
      # The port budgets count from the mean, which the swap moves.
      eco_port_budgets
      set setup [sta::worst_slack -corner $slow_corner -max]
      set hold [sta::worst_slack -corner $fast_corner -min]
      set total [sta::total_negative_slack -corner $fast_corner -min]
      set keep [expr {$setup >= $setup_floor && $hold >= $hold_floor && $total >= $hold_total - 1e-3}]
      if {!$keep} {
        eco_note [format "ports: %s to RVT: worst %.1f ps but setup %.1f ps, hold %.1f ps; undone" \
          $name $trial $setup $hold]
      }
    }
    if {$keep} {
      etu_balance_clocks on
      set spreads [etu_balance_spreads [etu_balance_read "with $name in RVT"]]
      etu_balance_clocks off
      foreach spread $spreads spread_limit $spread_limits {
        if {$spread > $spread_limit} {
          set keep 0
        }
      }
    }
    if {$keep} {
      eco_note [format "ports: %s to RVT: worst %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
        $name $worst $trial $setup $hold]
      set worst $trial
      set hold_total $total
      incr swaps
      if {$worst <= $target_ps} break
    } else {
      etu_balance_swap_cell $name $base L
      if {[llength $spreads]} {
        eco_note [format "ports: %s to RVT: worst %.1f ps but trees %s ps; undone" $name $trial \
          [join [lmap spread $spreads {format %.1f $spread}] /]]
      }
      if {$trial < $worst} {
        eco_port_budgets
      }
    }
  }
  sta::worst_slack_cmd max
  eco_note [format "ports: worst %.1f ps from the mean after %d swaps" $worst $swaps]
  return $swaps
}

# Setup after the route, by capture-clock delays
#
# The ECO takes the barrier's useful skew out and splits the high-fanout
# nets on the paths from local_out_ready to the edge registers, and after
# its route those paths can still end short of setup at SS, with the edge
# registers well before the port registers' mean. The capture clock of such
# an endpoint is delayed without a wire change: a cell on its clock path, from the register up to and including
# its first clock gate, takes its RVT twin. The worst endpoint at SS is
# read in each round and its nearest untried cell is swapped; the swap
# stays only if the worst setup slack at SS rises, with the port budgets
# read again, hold at FF stays at or above the lower of its value before
# and the margin, the total negative hold slack at FF does not fall, and
# the port registers' worst distance from their mean does not grow. The
# step stops at the target, or when the worst endpoint has no cell left.
proc etu_setup_skew {target_ps clock patterns hold_margin} {
  set slow_corner [lindex $::env(CORNERS) 0]
  set fast_corner [lindex $::env(CORNERS) end]
  set hold_floor [expr {min([sta::worst_slack -corner $fast_corner -min], $hold_margin)}]
  set hold_total [sta::total_negative_slack -corner $fast_corner -min]
  lassign [etu_port_worst [etu_port_arrivals $clock $patterns]] ports
  set setup [eco_number [sta::worst_slack -corner $slow_corner -max] "setup slack"]
  eco_note [format "setup skew: setup %.1f ps at SS, target %.1f ps; ports %.1f ps" $setup $target_ps $ports]
  set tried [dict create]
  set swaps 0
  for {set round 1} {$round <= 60 && $setup < $target_ps} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack]
    if {[llength $ends] == 0} {
      error "eco_balance: no setup path at $slow_corner"
    }
    set end_name [get_full_name [get_property [lindex $ends 0] endpoint]]
    # An output port is no register pin.
    set end_pins [get_pins -quiet $end_name]
    set clock_pins {}
    if {[llength $end_pins]} {
      set clock_pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $end_pins] -filter "is_register_clock == 1"]
    }
    if {[llength $clock_pins] == 0} {
      eco_note "setup skew: $end_name has no register clock pin; stop"
      break
    }
    set cell ""
    foreach inst [etu_clock_drivers [lindex $clock_pins 0]] {
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {![dict exists $tried $name] && [regexp {^(.*)_ASAP7_75t_L$} $master -> base]
          && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]]} {
        set cell $name
        break
      }
      if {[string match ICG* $master]} break
    }
    if {$cell eq ""} {
      eco_note [format "setup skew: %s at %.1f ps has no cell left on its clock path; stop" $end_name $setup]
      break
    }
    dict set tried $cell 1
    etu_balance_swap_cell $cell $base R
    eco_port_budgets
    set trial [eco_number [sta::worst_slack -corner $slow_corner -max] "setup slack"]
    set hold [sta::worst_slack -corner $fast_corner -min]
    set total [sta::total_negative_slack -corner $fast_corner -min]
    lassign [etu_port_worst [etu_port_arrivals $clock $patterns]] trial_ports
    if {$trial > $setup && $hold >= $hold_floor && $total >= $hold_total - 1e-3 && $trial_ports <= $ports + 1e-3} {
      eco_note [format "setup skew: %s to RVT for %s: setup %.1f to %.1f ps, hold %.1f ps, ports %.1f ps" \
        $cell $end_name $setup $trial $hold $trial_ports]
      set setup $trial
      set hold_total $total
      set ports $trial_ports
      incr swaps
    } else {
      etu_balance_swap_cell $cell $base L
      eco_port_budgets
      eco_note [format "setup skew: %s to RVT for %s read setup %.1f ps, hold %.1f ps, ports %.1f ps; undone" \
        $cell $end_name $trial $hold $trial_ports]
    }
  }
  sta::worst_slack_cmd max
  eco_note [format "setup skew: setup %.1f ps at SS after %d swaps" $setup $swaps]
  return $swaps
}
