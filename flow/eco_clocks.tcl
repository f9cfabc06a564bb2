# Shift trees, measured from their own scan clocks
#
# The clock-tree step times each shift input from the functional trees and
# takes the scan clocks' paths from their ports to the muxes as equal. They
# are not: on the first layout built so, the clk_cfg tree came 23 ps before
# the phase-3 tree on the same scan_clk3, and the five trees spread over
# 42 ps at SS in shift. Here each scan clock is made a clock for the
# measurement only, and every tree that is more than 12 ps earlier than the
# latest gets buffers on its shift input, one for each 25 ps. Functional
# timing is not changed, because the scan clocks pass only the shift inputs.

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

# the mux input that a scan clock port reaches, through buffers
proc etu_shift_pin {mux} {
  foreach iterm [[[ord::get_db_block] findInst $mux] getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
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
  error "eco_clocks: no scan clock reaches $mux"
}

proc etu_shift_delay {load count prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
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

proc etu_shift_balance {reestimate} {
  foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    create_clock -name shift_$port -period 5000 [get_ports $port]
    set_propagated_clock [get_clocks shift_$port]
  }
  sta::worst_slack_cmd max
  set means [etu_shift_report before]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  foreach {name mux clock} $::etu_shift_trees {
    set gap [expr {$latest - [dict get $means $name]}]
    if {$gap <= 12.0} continue
    set count [expr {max(1, round($gap / 25.0))}]
    etu_shift_delay [etu_shift_pin $mux] $count clkdelay_${name}_trim
    incr added $count
  }
  if {$added > 0 && $reestimate} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    etu_shift_report after
  }
  foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    delete_clock [get_clocks shift_$port]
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
