# Shift trees, measured from their own scan clocks
#
# The clock-tree step times each shift input from the functional trees and
# takes the scan clocks' paths from their ports to the muxes as equal. They
# are not: on the first layout built so, the clk_cfg tree came 23 ps before
# the phase-3 tree on the same scan_clk3, and the five trees spread over
# 42 ps at SS in shift. Here each scan clock is made a clock for the
# measurement only, and the earliest tree takes buffers on its shift input
# one at a time while each one narrows the spread (etu_shift_balance).
# Functional timing is not changed, because the scan clocks pass only the
# shift inputs.

source /opt/signoff/sdc.tcl

set ::etu_shift_trees {
  core0 u_clock_mux_core0.u_cell scan_clk0
  core1 u_clock_mux_core1.u_cell scan_clk1
  core2 u_clock_mux_core2.u_cell scan_clk2
  core3 u_clock_mux_core3.u_cell scan_clk3
  cfg u_clock_mux_cfg.u_cell scan_clk3
}

proc etu_shift_sinks {mux} {
  set block [ord::get_db_block]
  set frontier [list [[$block findInst $mux] findITerm Y]]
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
          lappend sinks [get_pins "[$inst getName]/CLK"]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# mean arrival of a clock at the registers below a mux, slow corner, ps
proc etu_shift_mean {mux clock} {
  set total 0.0
  set count 0
  foreach pin [etu_shift_sinks $mux] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock slow]} continue
    set total [expr {$total + [dict get $times $clock slow] * 1e12}]
    incr count
  }
  if {$count == 0} {
    error "eco_clocks: $clock reaches no register below $mux"
  }
  return [expr {$total / $count}]
}

# the mux input that a clock port matching the pattern reaches, through
# buffers and clock gates
proc etu_clock_input {mux pattern} {
  foreach iterm [[[ord::get_db_block] findInst $mux] getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
      foreach bterm [$net getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
          return $iterm
        }
      }
      set upstream "NULL"
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set upstream [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
          set upstream [[$inst findITerm CLK] getNet]
        }
      }
      set net $upstream
    }
  }
  error "eco_clocks: no $pattern port reaches $mux"
}

proc etu_shift_pin {mux} {
  return [etu_clock_input $mux scan_clk*]
}

# Puts count buffers at a pin, between a load pin and its net or between a
# driver pin and its net.
proc etu_delay_buffers {pin count prefix {cell BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco_clocks: no cell $cell"
  }
  set at_driver [$pin isOutputSignal]
  lassign [[$pin getInst] getLocation] x y
  set created {}
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_[llength [$block getInsts]]
    set net [$pin getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set new [odb::dbNet_create $block $name[expr {$at_driver ? "_in" : "_out"}]]
    $new setSigType CLOCK
    $pin disconnect
    $pin connect $new
    if {$at_driver} {
      [$buffer findITerm A] connect $new
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend created $buffer
  }
  return $created
}

proc etu_shift_report {label} {
  set means {}
  foreach {name mux clock} $::etu_shift_trees {
    set mean [etu_shift_mean $mux shift_$clock]
    dict set means $name $mean
    puts [format "eco_clocks: %s: %-5s from %s %.1f ps" $label $name $clock $mean]
  }
  set values [dict values $means]
  puts [format "eco_clocks: %s: spread %.1f ps" $label \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  return $means
}

# Removes a buffer that etu_delay_buffers put at a load pin.
proc etu_remove_load_buffer {buffer} {
  set block [ord::get_db_block]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# Shift trees
#
# The trees are read on placement estimates. On the extraction as the repair
# leaves it, core0's shift tree read 436.9 ps in run eco-f795e8c, 20.1 ps
# earlier than the check's extracted reading of the base layout (457.0 ps);
# the nets of the three core0 clock buffers that the ECO resizes for slew
# just before may have lost their parasitics, which is not traced. On
# placement estimates, after the same edits, the five means came within
# 1.2 ps of the check's readings of the base layout (455.8 ps for core0). In run eco-f795e8c a BUFx4 on core0's shift input
# added 37.6 ps, against the 25 ps that a fixed step assumed, and two left
# core0 59 ps behind the others. So the earliest tree that is still open
# tries one cell of each size on its shift input, each read in place, and
# the one that lowers the cost most stays if it lowers it by 2 ps or more;
# otherwise the tree is closed. The cost is the spread plus the mean gap to
# the latest tree, so that raising one of several early trees counts,
# although the spread falls only once all of them are raised.
set ::etu_shift_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

proc etu_shift_balance {} {
  foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    create_clock -name shift_$port -period 5000 [get_ports $port]
    set_propagated_clock [get_clocks shift_$port]
  }
  sta::worst_slack_cmd max
  etu_shift_report extracted
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [etu_shift_report before]
  set added 0
  set closed {}
  for {set round 0} {$round < 8} {incr round} {
    set spread [etu_spread $means]
    if {$spread <= 12.0} break
    set earliest ""
    dict for {name mean} $means {
      if {$name in $closed} continue
      if {$earliest eq "" || $mean < [dict get $means $earliest]} {
        set earliest $name
      }
    }
    if {$earliest eq ""} break
    foreach {name mux clock} $::etu_shift_trees {
      if {$name eq $earliest} break
    }
    set best ""
    foreach cell $::etu_shift_cells {
      set buffer [etu_delay_buffers [etu_shift_pin $mux] 1 clkdelay_${earliest}_trim $cell]
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set trial [etu_shift_report "trial $earliest $cell"]
      set gain [expr {[etu_shift_cost $means] - [etu_shift_cost $trial]}]
      puts [format "eco_clocks: %s with %s: %.1f ps later, spread %.1f to %.1f ps, cost %.1f to %.1f ps" \
        $earliest $cell [expr {[dict get $trial $earliest] - [dict get $means $earliest]}] \
        $spread [etu_spread $trial] [etu_shift_cost $means] [etu_shift_cost $trial]]
      etu_remove_load_buffer $buffer
      if {$gain >= 2.0 && ($best eq "" || $gain > [lindex $best 1])} {
        set best [list $cell $gain]
      }
    }
    if {$best eq ""} {
      lappend closed $earliest
      continue
    }
    etu_delay_buffers [etu_shift_pin $mux] 1 clkdelay_${earliest}_trim [lindex $best 0]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means [etu_shift_report "after $earliest [lindex $best 0]"]
    incr added
  }
  puts [format "eco_clocks: after: spread %.1f ps on placement estimates" [etu_spread $means]]
  foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    delete_clock [get_clocks shift_$port]
  }
  return $added
}

proc etu_shift_cost {means} {
  set values [dict values $means]
  set latest [tcl::mathfunc::max {*}$values]
  set gaps 0.0
  foreach value $values {
    set gaps [expr {$gaps + $latest - $value}]
  }
  return [expr {[etu_spread $means] + $gaps / [llength $values]}]
}

proc etu_spread {means} {
  set values [dict values $means]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Functional trees, measured on the extraction
#
# The clock-tree step balances the functional trees on placement estimates.
# On the extraction of the routed base layout of run route-a644eb6 the five
# means were 510.5 (core0), 528.7, 525.5, 538.9 and 553.8 ps (clk_cfg) at
# SS, 43.3 ps apart against the specification's 20 ps. Each core tree can
# take buffers on its functional input, ahead of its mux, and the clk_cfg
# tree can lose buffers from the chain on its functional input that the
# clock-tree step sized. Shift timing is not changed, because the scan clocks
# pass only the shift inputs. The step is the delay of one chain buffer as
# timed here.
#
# The reading here is not that of the routed layout: in run release-3d6b8cb
# it put the five trees 18.8 ps apart and the clock-balance check read
# 31.8 ps after the ECO's route, core0 11.3 ps earlier than read here. The
# trees are therefore only brought near one another here, and the last
# trim is made after the route by threshold swaps (etu_func_swap), which
# can only delay a tree and need a buffer that serves one tree alone. So
# each core tree first takes one BUFx2 on its functional input (clk_cfg
# has its chain), and the trees are then raised by whole steps towards the
# latest core tree, passing it by at most 0.4 of a step; clk_cfg gains or
# loses whole steps to come nearest to it. In the first run built so, a
# floor left core0 19.1 ps before core3 with its trim as the only knob.

set ::etu_func_trees {
  core0 u_clock_mux_core0.u_cell clk_core
  core1 u_clock_mux_core1.u_cell clk_core
  core2 u_clock_mux_core2.u_cell clk_core
  core3 u_clock_mux_core3.u_cell clk_core
  cfg u_clock_mux_cfg.u_cell clk_cfg
}

proc etu_func_report {label} {
  sta::worst_slack_cmd max
  set means {}
  foreach {name mux clock} $::etu_func_trees {
    set mean [etu_shift_mean $mux $clock]
    dict set means $name $mean
    puts [format "eco_clocks: func %s: %-5s %.1f ps" $label $name $mean]
  }
  set values [dict values $means]
  puts [format "eco_clocks: func %s: spread %.1f ps" $label \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  return $means
}

# the buffers of the chain on the functional clk_cfg input, from the capture
# gate to the mux
proc etu_cfg_chain {} {
  set block [ord::get_db_block]
  set net [[$block findITerm u_capture.u_gate_cfg.u_cell/GCLK] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match clkdelay_cfg_input* [$inst getName]]} {
        lappend chain $inst
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return $chain
}

# delay of a buffer from its input to its output, rising edge, slow corner, ps
proc etu_stage_ps {inst clock} {
  set name [$inst getName]
  set times {}
  foreach pin [list $name/A $name/Y] {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    if {![dict exists $arrival $clock slow]} {
      error "eco_clocks: no $clock edge at $pin"
    }
    lappend times [expr {[dict get $arrival $clock slow] * 1e12}]
  }
  return [expr {[lindex $times 1] - [lindex $times 0]}]
}

# Removes a buffer and joins its output net to its input net.
proc etu_buffer_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    error "eco_clocks: [$inst getName] drives a port"
  }
  foreach load [$output getITerms] {
    if {[$load getInst] eq $inst} continue
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc etu_func_balance {} {
  set trims 0
  foreach name {core0 core1 core2 core3} {
    etu_delay_buffers [etu_clock_input u_clock_mux_${name}.u_cell clk_core] 1 clkdelay_${name}_ftrim BUFx2_ASAP7_75t_L
    incr trims
  }
  set means [etu_func_report "with the trims"]
  set chain [etu_cfg_chain]
  if {[llength $chain] == 0} {
    error "eco_clocks: no buffer chain on the functional clk_cfg input"
  }
  set step [etu_stage_ps [lindex $chain 0] clk_cfg]
  if {$step <= 0} {
    error "eco_clocks: chain buffer delay $step ps"
  }
  set target [tcl::mathfunc::max {*}[lmap name {core0 core1 core2 core3} {dict get $means $name}]]
  set counts {}
  set predicted {}
  dict for {name mean} $means {
    if {$name ne "cfg"} {
      set count [expr {int(floor(($target - $mean) / $step + 0.4))}]
    } else {
      set count [expr {round(($target - $mean) / $step)}]
      if {-$count > [llength $chain]} {
        set count [expr {-[llength $chain]}]
      }
    }
    dict set counts $name $count
    lappend predicted [expr {$mean + $count * $step}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$predicted] - [tcl::mathfunc::min {*}$predicted]}]
  puts [format "eco_clocks: func step %.1f ps, target %.1f ps, predicted spread %.1f ps, edits %s" \
    $step $target $spread $counts]
  set edits $trims
  dict for {name count} $counts {
    if {$count > 0} {
      etu_delay_buffers [etu_clock_input u_clock_mux_${name}.u_cell [dict get {core0 clk_core core1 clk_core core2 clk_core core3 clk_core cfg clk_cfg} $name]] \
        $count clkdelay_${name}_func
    } elseif {$count < 0} {
      foreach inst [lrange [etu_cfg_chain] 0 [expr {-$count - 1}]] {
        puts "eco_clocks: [$inst getName] removed from the clk_cfg input"
        etu_buffer_remove $inst
      }
    }
    incr edits [expr {abs($count)}]
  }
  etu_func_report after
  return $edits
}

# Port registers, measured on the extraction
#
# The registers on the link, local and configuration ports of clk_core should
# see its edge within 30 ps of their mean (the clock-balance check) and
# within 50 ps at sign-off. On the extraction of the base layout of run
# route-a644eb6, with the trees balanced as above, every branch below the
# local output's clock gate came 28 to 36 ps before the mean of the port
# registers. A gate whose port registers are more than 20 ps early on
# average takes buffers at its output, one for each step.

# clock pins of the registers that a port reaches or that reach a port
proc etu_port_clock_pins {patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "eco_clocks: no port matches '$patterns'"
  }
  set pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      dict set pins [get_full_name $clock_pin] $clock_pin
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# the cells that drive a register clock pin's clock, nearest first, through
# buffers, hold buffers and clock gates, up to the clock mux
proc etu_clock_drivers {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set drivers {}
  for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
    set upstream "NULL"
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        lappend drivers $driver
        set upstream [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend drivers $driver
        set upstream [[$driver findITerm A] getNet]
      }
    }
    set net $upstream
  }
  return $drivers
}

# the clock gate above a register clock pin, through buffers, or NULL; a
# cell without a CLK pin has none
proc etu_gate_above {pin} {
  if {[[[sta::sta_to_db_pin $pin] getInst] findITerm CLK] eq "NULL"} {
    return "NULL"
  }
  foreach driver [etu_clock_drivers $pin] {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
  }
  return "NULL"
}

proc etu_port_report {label clock patterns} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [etu_port_clock_pins $patterns] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock slow]} continue
    lappend arrivals [list $pin [expr {[dict get $times $clock slow] * 1e12}]]
  }
  if {[llength $arrivals] == 0} {
    error "eco_clocks: no $clock port register"
  }
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set early 0.0
  set late 0.0
  foreach entry $arrivals {
    set early [expr {min($early, [lindex $entry 1] - $mean)}]
    set late [expr {max($late, [lindex $entry 1] - $mean)}]
  }
  puts [format "eco_clocks: ports %s: %d %s registers, mean %.1f ps, earliest %.1f ps, latest +%.1f ps" \
    $label [llength $arrivals] $clock $mean $early $late]
  # the clock nets of the registers at both ends, for the log
  set ordered [lsort -real -index 1 $arrivals]
  set ends [concat [lrange $ordered 0 2] [lrange $ordered end-4 end]]
  foreach entry $ends {
    lassign $entry pin arrival
    puts [format "eco_clocks: ports %s: %+.1f ps %s on %s" $label [expr {$arrival - $mean}] \
      [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
  return [list $mean $arrivals]
}

proc etu_port_balance {clock patterns} {
  lassign [etu_port_report before $clock $patterns] mean arrivals
  set step [etu_stage_ps [lindex [etu_cfg_chain] 0] clk_cfg]
  set gates {}
  foreach entry $arrivals {
    lassign $entry pin arrival
    set gate [etu_gate_above $pin]
    if {$gate eq "NULL"} continue
    dict lappend gates [$gate getName] [expr {$arrival - $mean}]
  }
  set added 0
  dict for {name offsets} $gates {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$offset >= -20.0} continue
    set count [expr {max(1, round(-$offset / $step))}]
    set output [[[ord::get_db_block] findInst $name] findITerm GCLK]
    etu_delay_buffers $output $count clkdelay_port
    puts [format "eco_clocks: gate %s: %d port registers %.1f ps early, %d buffers" \
      $name [llength $offsets] $offset $count]
    incr added $count
  }
  if {$added > 0} {
    etu_port_report after $clock $patterns
  }
  return $added
}


# Clock slew
#
# Sign-off holds clock pins to 60 ps of slew at TT. The tree builder left a
# few long leaf nets on BUFx8 (76.8 ps at SS at u_merge.commit_waiting on the
# route of run route-a644eb6, 60.8 ps at TT). Each tree buffer whose loads
# see more than the given slew at SS takes the next drive strength.

proc etu_clock_slew_repair {limit_ps} {
  set stronger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set resized 0
  foreach cell [get_cells -quiet {clkbuf_* clkdelay_* delaybuf_*}] {
    set worst 0.0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {[llength $net] == 0} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst <= $limit_ps} continue
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master]} {
      puts [format "eco_clocks: %s (%s) drives %.1f ps and has no larger size" [$inst getName] $master $worst]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    puts [format "eco_clocks: %s drives %.1f ps of slew, %s to %s" [$inst getName] $worst $master [dict get $stronger $master]]
    incr resized
  }
  return $resized
}

# Leaf splits
#
# A few leaf nets of the tree builder reach one or two registers far from
# the rest. In run release-9cc91f3 u_merge.commit_waiting sat at the far end
# of the net of clkbuf_1_1__f_clk_group2_regs, a leaf buffer with seven
# registers: the wire to it gave 75.1 ps of slew at TT against sign-off's
# 60 ps, with 19.5 ps at the driver, so no size of the driver mends it (the
# resize above took it from BUFx8 to BUFx12f in that run too). The registers
# of a leaf whose clock pins see more than the given slew at SS move to a
# copy of the leaf buffer, driven from the same net and placed at their
# centre, so that they stay at the same depth of the tree. Returns the
# number of copies.

# the tree builder's buffers with their output and input nets, as a flat
# list of inst net parent
proc etu_tree_buffers {} {
  set buffers {}
  foreach cell [get_cells -quiet {clkbuf_*}] {
    set inst [sta::sta_to_db_inst $cell]
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL"} continue
    set net [$output getNet]
    set parent [$input getNet]
    if {$net eq "NULL" || $parent eq "NULL"} continue
    lappend buffers $inst $net $parent
  }
  return $buffers
}

# The loads of a tree buffer's net, read on the clock pins that it drives:
# {registers loads far}, where registers counts the register clock pins,
# loads every input pin, and far lists {iterm slew} for those over the limit
# at SS.
proc etu_net_loads {net limit_ps} {
  set registers 0
  set loads 0
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    incr loads
    if {[get_property $pin is_register_clock]} {
      incr registers
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "eco_clocks: no slew at [get_full_name $pin]"
    }
    if {$slew > $limit_ps} {
      lappend far [list $iterm $slew]
    }
  }
  return [list $registers $loads $far]
}

# the centre of the far loads, in database units
proc etu_far_centre {far} {
  set xs 0
  set ys 0
  foreach item $far {
    lassign [[[lindex $item 0] getInst] getLocation] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]]
}

# A copy of a tree buffer, driven from its parent net and placed at x y,
# takes the far loads. Returns the copy's name.
proc etu_split_copy {inst parent far x y} {
  set block [ord::get_db_block]
  set net [[$inst findITerm Y] getNet]
  set name [$inst getName]_split
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_out]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach item $far {
    lassign $item iterm slew
    $iterm disconnect
    $iterm connect $copy_net
    puts [format "eco_clocks: %s/%s at %.1f ps moves from %s to %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slew [$net getName] $name]
  }
  return $name
}

# When every load of a net is over the limit, the far loads are those over
# the mean slew of the loads, so that the copy still takes the farther part.
# In the ECO run of commit 036dfe6, stopped before its route, the resize
# above left all eight registers of clkbuf_4_13_0_clk_group2_regs (x 104 to
# 171 um) and all twelve leaf buffers of clkbuf_3_7_0_clk_group1_regs over
# the limits, so that neither split took them, and their registers were the
# latest port registers, 44.4 ps after the mean.
proc etu_far_part {far} {
  if {[llength $far] < 2} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $far {lindex $item 1}]] / [llength $far]}]
  set part {}
  foreach item $far {
    if {[lindex $item 1] > $mean} {
      lappend part $item
    }
  }
  return $part
}

proc etu_leaf_split {limit_ps} {
  set copies 0
  foreach {inst net parent} [etu_tree_buffers] {
    lassign [etu_net_loads $net $limit_ps] registers loads far
    if {$registers != $loads || [llength $far] == 0} continue
    if {[llength $far] == $registers} {
      set far [etu_far_part $far]
      if {[llength $far] == 0 || [llength $far] == $registers} continue
    }
    etu_split_copy $inst $parent $far {*}[etu_far_centre $far]
    incr copies
  }
  return $copies
}

# Branch splits
#
# The tree builder can hang a cluster of leaf buffers far from the branch
# buffer that drives them. In run release-f2e2bdb clkbuf_3_5_0_clk_group0_regs
# (BUFx16f after the resize above, at x 113 um) drove two leaf buffers near
# it and five at x 175 to 179 um over about 100 um of wire: their inputs saw
# 115 to 121 ps of slew at SS, 38.7 ps of wire delay, and the leaf buffers
# took 50.7 ps where a sharp edge gives about 28. The 37 registers below
# them, u_local_in's lane counters among them, were the latest port
# registers at +39.4 ps from the mean against the specification's 30 ps.
# A copy of the branch buffer at the far loads (an earlier trial) leaves the
# whole wire on the parent net and read later still. Here the far loads of a
# branch net, those that see more than the given slew at SS, move to a copy
# of its buffer, driven from the same parent net and placed halfway between
# the parent's driver and the far loads' centre, so that the wire is cut in
# two about equal parts and the loads stay at the same depth of the tree.
# Leaf nets, whose loads are registers, are left to the leaf splits above.
# A split makes its far registers earlier, so it is made only where one of
# the far leaf buffers clocks a port register more than late_ps after the
# port registers' mean: on the same base route a second branch net with far
# loads over 100 ps (clkbuf_2_2__f_clk_group3_regs) clocks u_barrier's edge
# registers, which sit near the mean and would move towards the early end.
# Returns the number of copies.

proc etu_branch_split {limit_ps late_ps clock patterns} {
  set block [ord::get_db_block]
  set late [etu_late_ports "before the branch splits" $late_ps $clock $patterns]
  set copies 0
  foreach {inst net parent} [etu_tree_buffers] {
    set parent_driver "NULL"
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent_driver [$iterm getInst]
      }
    }
    if {$parent_driver eq "NULL"} continue
    lassign [etu_net_loads $net $limit_ps] registers loads far
    if {$registers > 0 || [llength $far] == 0} continue
    if {[llength $far] == $loads} {
      set far [etu_far_part $far]
      if {[llength $far] == 0 || [llength $far] == $loads} continue
    }
    set late_registers 0
    foreach item $far {
      set leaf_output [[[lindex $item 0] getInst] findITerm Y]
      if {$leaf_output eq "NULL" || [$leaf_output getNet] eq "NULL"} continue
      foreach iterm [[$leaf_output getNet] getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $late $name]} {
          incr late_registers
        }
      }
    }
    if {$late_registers == 0} {
      puts [format "eco_clocks: %s: %d of %d loads over %.1f ps, but no port register more than %.1f ps late below them; left as it is" \
        [$inst getName] [llength $far] $loads $limit_ps $late_ps]
      continue
    }
    lassign [etu_far_centre $far] fx fy
    lassign [$parent_driver getLocation] px py
    set x [expr {($px + $fx) / 2}]
    set y [expr {($py + $fy) / 2}]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "eco_clocks: %s: %d of %d loads over %.1f ps, %d late port registers below them, move to a copy at (%.1f, %.1f) um" \
      [$inst getName] [llength $far] $loads $limit_ps $late_registers [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    etu_split_copy $inst $parent $far $x $y
    incr copies
  }
  return $copies
}

# the port registers more than late_ps after the port registers' mean, as
# a dict keyed by instance/pin
proc etu_late_ports {label late_ps clock patterns} {
  lassign [etu_port_report $label $clock $patterns] mean arrivals
  set late [dict create]
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival - $mean > $late_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      dict set late [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
  }
  return $late
}

# Branch buffers at the centre of their loads
#
# The tree builder left some branch buffers far from the loads that they
# drive. In run release-3d6b8cb clkbuf_3_7_0_clk_group1_regs sat at
# (151.6, 67.0) um in the channel between the frame buffers of links 6 and
# 7, beside its parent, and drove twelve leaf buffers at x 167 to 206 um,
# centred at (180.5, 69.0): the registers below them, gen_link[6] and [7]'s
# egress registers among them, were the latest port registers, 44.6 ps
# after the mean, and the buffer stood beside clkbuf_3_6_0_clk_group1_regs
# at the worst point of sign-off's drop. A buffer that drives no register
# and lies more than the given Manhattan distance from the centre of its
# loads moves to that centre, so that its one input wire grows and its many
# load wires shrink; the legaliser then places it. As with the branch splits
# below, a move makes the registers below the buffer earlier, so it is made
# only where a port register below its loads comes more than late_ps after
# the port registers' mean: on the base route of run release-3d6b8cb 25
# buffers lie over 20 um from the centre of their loads, some by 50 um, and
# moving all of them would move every tree. Returns the names of the
# buffers moved.

proc etu_branch_centre {limit_um late_ps clock patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set late [etu_late_ports "before the centring" $late_ps $clock $patterns]
  set moved {}
  foreach {inst net parent} [etu_tree_buffers] {
    set xs 0
    set ys 0
    set count 0
    set registers 0
    set late_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {![regexp {^(BUF|INV|HB|ICG)} [[$load getMaster] getName]]} {
        incr registers
      }
      lassign [$load getLocation] x y
      incr xs $x
      incr ys $y
      incr count
      set output [$load findITerm Y]
      if {$output eq "NULL"} {
        set output [$load findITerm GCLK]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach sink [[$output getNet] getITerms] {
          if {[dict exists $late [[$sink getInst] getName]/[[$sink getMTerm] getName]]} {
            incr late_registers
          }
        }
      }
    }
    if {$count < 2 || $registers > 0} continue
    set cx [expr {$xs / $count}]
    set cy [expr {$ys / $count}]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $dbu}]
    if {$distance <= $limit_um} continue
    if {$late_registers == 0} {
      puts [format "eco_clocks: %s drives %d loads centred %.1f um away, but no port register more than %.1f ps late below them; left as it is" \
        [$inst getName] $count $distance $late_ps]
      continue
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $cx $cy
    puts [format "eco_clocks: %s drives %d loads centred %.1f um away, %d late port registers below them, moves from (%.1f, %.1f) to (%.1f, %.1f) um" \
      [$inst getName] $count $distance $late_registers [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    lappend moved [$inst getName]
  }
  return $moved
}

# Registers on branch nets
#
# The tree builder can hang a register on a branch net, among the leaf
# buffers that the net drives. In run release-3d6b8cb u_schedule.u_bank1's
# fail_reg sat at x 190 um on the net of clkbuf_3_1_0_clk_group0_regs,
# whose driver and four of its leaf buffers lie at x 35 to 56 um: its clock
# pin saw 131.2 ps of slew at TT against sign-off's 60 ps, and the net
# holds no leaf to split, so neither split above takes it. A register on a
# branch net whose clock pin sees more than the given slew at SS moves to
# the output of the nearest leaf buffer on the same net, a plain buffer
# whose output clocks registers, so that it keeps its clock and sits one
# buffer deeper, as the registers around it do. Returns the number of
# registers moved.

proc etu_branch_registers {limit_ps} {
  set moved 0
  foreach {inst net parent} [etu_tree_buffers] {
    lassign [etu_net_loads $net $limit_ps] registers loads far
    if {$registers == 0 || $registers == $loads || [llength $far] == 0} continue
    # the net's plain buffers whose outputs clock registers
    set leaves {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {![string match BUF* [[$load getMaster] getName]]} continue
      set output [[$load findITerm Y] getNet]
      if {$output eq "NULL"} continue
      foreach sink [$output getITerms] {
        if {[$sink getIoType] eq "INPUT" && [get_property [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] is_register_clock]} {
          lappend leaves $load
          break
        }
      }
    }
    if {[llength $leaves] == 0} {
      puts "eco_clocks: [$inst getName] drives registers over [format %.1f $limit_ps] ps and no leaf buffer; left as it is"
      continue
    }
    foreach item $far {
      lassign $item iterm slew
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![get_property $pin is_register_clock]} continue
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      set distance 0
      foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $d < $distance} {
          set nearest $leaf
          set distance $d
        }
      }
      set target [[$nearest findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $target
      puts [format "eco_clocks: %s/%s at %.1f ps moves from %s to %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $slew [$net getName] [$target getName] \
        [expr {double($distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
      incr moved
    }
  }
  return $moved
}

# Strong clock buffers apart
#
# In run release-3d6b8cb sign-off's static drop on VDD was 2.47% against
# 2.4%, worst at clkbuf_3_7_0_clk_group1_regs and clkbuf_3_6_0_clk_group1_regs,
# two BUFx16f in adjacent rows at x 151.4 um, in the channel between the
# frame buffers of links 6 and 7. Adjacent rows share a supply rail, so the
# two drew their current through one stretch of the M1 and M2 rails to the
# nearest M5 strap: 17.3 mV there, against 15.3 mV within 10 um of it and
# 12 to 13 mV elsewhere in that band of the core. Among the ungated clock
# buffers of BUFx12f and BUFx16f, any two that share a rail (the same row or adjacent
# rows, with less than the given gap between them in x) are taken apart:
# the one with fewer loads moves the given number of rows away from the
# other, towards the centre of its loads where it can. The legaliser then
# places it. Returns the number of buffers moved.

# 1 if a clock gate lies between a buffer and the clock mux or port above it
proc etu_is_gated {inst} {
  set net [[$inst findITerm A] getNet]
  for {set level 0} {$level < 40 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr level} {
    set upstream "NULL"
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set master [[[$other getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        return 1
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set upstream [[[$other getInst] findITerm A] getNet]
      }
    }
    set net $upstream
  }
  return 0
}

# Only buffers that no clock gate stops draw current every cycle: in the
# sign-off power of run release-3d6b8cb the ungated BUFx12f and BUFx16f took
# 11 to 27 uW each, and those behind the gates of the local output's queues
# under 0.01 uW.
proc etu_strong_clock_buffers {} {
  set strong {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUFx(12f|16f)_} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {[etu_is_gated $inst]} continue
    lappend strong $inst
  }
  return $strong
}

proc etu_strong_pairs {gap_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($gap_um * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [etu_strong_clock_buffers] {
    lappend boxes [list $inst [$inst getBBox]]
  }
  set pairs {}
  foreach a $boxes {
    foreach b $boxes {
      lassign $a inst_a box_a
      lassign $b inst_b box_b
      if {[$inst_a getName] >= [$inst_b getName]} continue
      if {abs([$box_a yMin] - [$box_b yMin]) > $row_height} continue
      if {[$box_a xMin] - $gap >= [$box_b xMax] || [$box_b xMin] - $gap >= [$box_a xMax]} continue
      lappend pairs [list $inst_a $inst_b]
    }
  }
  return $pairs
}

proc etu_inst_loads {inst} {
  set net [[$inst findITerm Y] getNet]
  return [expr {[llength [$net getITerms]] - 1}]
}

# Free sites for a cell of the given width in the rows at the given heights;
# returns {x y orient} of the one nearest to (x, y) within 20 um of x, or {}
# if none. The rows of one height are cut by the macros, so each height can
# hold several. A site that would share a rail with one of the boxes to
# avoid ({xmin xmax ymin}, closer than gap in x) is not taken.
proc etu_free_site {width x y heights avoid gap} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    lappend boxes [list [$ibox xMin] [$ibox xMax] [$ibox yMin] [$ibox yMax]]
  }
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set chosen {}
  foreach height $heights {
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] != $height} continue
      if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach} continue
      set taken {}
      foreach ibox $boxes {
        lassign $ibox xmin xmax ymin ymax
        if {$ymax <= [$box yMin] || $ymin >= [$box yMax]} continue
        if {$xmax <= [$box xMin] || $xmin >= [$box xMax]} continue
        lappend taken [list $xmin $xmax]
      }
      set taken [lsort -integer -index 0 $taken]
      set free {}
      set cursor [$box xMin]
      foreach interval $taken {
        lassign $interval low high
        if {$low > $cursor} {
          lappend free [list $cursor $low]
        }
        set cursor [expr {max($cursor, $high)}]
      }
      if {$cursor < [$box xMax]} {
        lappend free [list $cursor [$box xMax]]
      }
      set origin [$box xMin]
      foreach interval $free {
        lassign $interval low high
        set high [expr {$high - $width}]
        if {$high < $low} continue
        set want [expr {min(max($x, $low), $high)}]
        # on the site grid of the row
        set want [expr {$origin + (($want - $origin + $site_width - 1) / $site_width) * $site_width}]
        if {$want > $high} {
          set want [expr {$origin + (($high - $origin) / $site_width) * $site_width}]
        }
        if {$want < $low} continue
        set clash 0
        foreach other $avoid {
          lassign $other other_low other_high other_y
          if {abs($other_y - [$box yMin]) <= [$box dy] && $want - $gap < $other_high && $other_low - $gap < $want + $width} {
            set clash 1
          }
        }
        if {$clash} continue
        if {$best eq "" || abs($want - $x) < abs([lindex $best 0] - $x)} {
          set best [list $want [$box yMin] [$row getOrient]]
        }
      }
    }
    if {$best eq "" || abs([lindex $best 0] - $x) > $reach} continue
    set cost [expr {abs([lindex $best 0] - $x) + abs($height - $y)}]
    if {$chosen eq "" || $cost < [lindex $chosen 0]} {
      set chosen [list $cost {*}$best]
    }
  }
  return [lrange $chosen 1 end]
}

# Moves the buffer of each pair with fewer loads to the nearest free sites
# from the given number of rows away to eight rows further, and
# fixes it there (FIRM) so that the legaliser leaves it; the caller frees
# the returned cells after legalising. Moved back by the legaliser into its
# own hole, as a first trial showed, a cell would share the rail again.
proc etu_strong_apart {gap_um rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved {}
  foreach pair [etu_strong_pairs $gap_um] {
    lassign $pair a b
    if {$a in $moved || $b in $moved} continue
    if {[etu_inst_loads $a] < [etu_inst_loads $b]} {
      lassign [list $b $a] a b
    }
    # b moves; up or down towards the centre of its loads first
    lassign [$b getLocation] x y
    set total 0
    set count 0
    foreach iterm [[[$b findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $b} continue
      incr total [lindex [[$iterm getInst] getLocation] 1]
      incr count
    }
    set direction [expr {$count > 0 && $total / $count < $y ? -1 : 1}]
    set order {}
    for {set distance $rows} {$distance < $rows + 8} {incr distance} {
      lappend order [expr {$y + $direction * $distance * $row_height}] [expr {$y - $direction * $distance * $row_height}]
    }
    set avoid {}
    foreach other [etu_strong_clock_buffers] {
      if {$other eq $b} continue
      set other_box [$other getBBox]
      lappend avoid [list [$other_box xMin] [$other_box xMax] [$other_box yMin]]
    }
    set site [etu_free_site [[$b getMaster] getWidth] $x $y $order $avoid [expr {round($gap_um * $dbu)}]]
    if {$site eq ""} {
      puts "eco_clocks: [$b getName] shares a rail with [$a getName] and finds no free site; left as it is"
      continue
    }
    lassign $site new_x new_y orient
    $b setPlacementStatus PLACED
    $b setOrient $orient
    $b setLocation $new_x $new_y
    $b setPlacementStatus FIRM
    puts [format "eco_clocks: %s shares a rail with %s, moves from (%.3f, %.3f) to (%.3f, %.3f) um" \
      [$b getName] [$a getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
    lappend moved $b
  }
  return $moved
}
