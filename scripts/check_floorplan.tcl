set failures 0
proc result {item ok message} {
  if {$ok} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr ::failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL settings: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# targets
set target_utilization 52.0
set utilization_tolerance 1.0
set chain_count 16
set chain_spread 0.05
set limits_file [file join [setting ETU_ROOT] signoff etu.limits.toml]

# inputs
set placed_file [setting ETU_CHECK_DB]
set floorplan_file [setting ETU_CHECK_FLOORPLAN]
foreach file [list $placed_file $floorplan_file $limits_file] {
  if {![file readable $file]} {
    puts "FAIL inputs: cannot read $file"
    exit 1
  }
}

set limits [read [open $limits_file]]
foreach key {top_layer top_supply_layer} {
  if {![regexp -line "^\\s*$key\\s*=\\s*\"(\\w+)\"" $limits -> limit($key)]} {
    puts "FAIL inputs: no $key in $limits_file"
    exit 1
  }
}

# utilization at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance
                          && [setting ETU_UTILIZATION] == $target_utilization}] \
  [format "%.2f%% of %.1f um2 at the floorplan, target %.0f%% within %.0f point, setting %s%%" \
    $utilization [expr {$core_area / $dbu / $dbu}] $target_utilization $utilization_tolerance \
    [setting ETU_UTILIZATION]]

# placed database
read_db $placed_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placement [expr {$unplaced == 0}] "[llength [$block getInsts]] instances, $unplaced not placed"

# macros
set halo [expr {round([setting ETU_HALO] * $dbu)}]
set pin_halo [expr {round([setting ETU_PIN_HALO] * $dbu)}]
set port_band_bottom [expr {[$core yMax] - round([setting ETU_PORT_BAND] * $dbu)}]
set buffer_band_bottom [expr {$port_band_bottom - round([setting ETU_BUFFER_BAND] * $dbu)}]

proc link_column {link} {
  set low {}
  set high {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match "link${link}_*" [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$low eq "" || $x < $low} {set low $x}
    if {$high eq "" || $x > $high} {set high $x}
    incr count
  }
  if {$count < 2} {
    return {}
  }
  set half_pitch [expr {($high - $low) / ($count - 1) / 2}]
  return [list [expr {$low - $half_pitch}] [expr {$high + $half_pitch}]]
}

set macros {}
set frame_buffers 0
set banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  result macros:orientation [expr {[$inst getOrient] eq "R0"}] "$name is [$inst getOrient]"
  if {[$master getName] eq "fakeregfile_128x64"} {
    incr frame_buffers
    if {![regexp {^gen_link\\?\[(\d+)\\?\]\.u_frame_buffer\.} $name -> link]} {
      result macros:bands 0 "$name belongs to no link"
      continue
    }
    set column [link_column $link]
    if {![llength $column]} {
      result macros:bands 0 "link $link has no pins to give its column"
      continue
    }
    lassign $column left right
    set inside [expr {[$box xMin] - $pin_halo >= $left && [$box xMax] + $halo <= $right
                      && [$box yMin] - $halo >= $buffer_band_bottom && [$box yMax] + $halo <= $port_band_bottom}]
    result macros:bands $inside [format "%s in column %d (%.2f-%.2f) and the buffer band (%.2f-%.2f)" \
      $name $link [um $left] [um $right] [um $buffer_band_bottom] [um $port_band_bottom]]
  } elseif {[$master getName] eq "fakeram_256x64"} {
    incr banks
    set east_of_links [link_column 7]
    set inside [expr {[llength $east_of_links] && [$box xMin] - $pin_halo >= [lindex $east_of_links 1]
                      && [$box yMin] - $halo >= [$core yMin] && [$box yMin] - $halo - [$core yMin] < $dbu
                      && [$box yMax] + $halo <= $buffer_band_bottom}]
    result macros:bands $inside [format "%s on the south edge east of the links at %.2f %.2f" \
      $name [um [$box xMin]] [um [$box yMin]]]
  } else {
    result macros:bands 0 "$name is an unexpected macro [$master getName]"
  }
}
result macros:count [expr {$frame_buffers == 8 && $banks == 2}] "$frame_buffers frame buffers, $banks schedule banks"

# keep-outs
# Nothing but the macro itself lies within 2 um of its pin (west) side or
# 1 um of its other sides, and no row enters that box.
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $pin_halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $macro || ![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom} {
      lappend intruders [$inst getName]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < $right && [$other xMax] > $left && [$other yMin] < $top && [$other yMax] > $bottom} {
      lappend rows [$row getName]
    }
  }
  result keepout [expr {![llength $intruders] && ![llength $rows]}] \
    "[$macro getName]: [llength $intruders] cells, [llength $rows] rows inside [lrange $intruders 0 2]"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result keepout:channels [expr {$soft > 0}] "$soft soft blockages"

# pins
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return none
}

proc expected_side {name} {
  if {[regexp {^(link_in_reset$|link\d+_|local_)} $name]} {return north}
  if {[regexp {^(clk_core|clk_cfg|scan_clk\d|rst_core_n|rst_cfg_n|cfg_)} $name]} {return west}
  if {[regexp {^(scan_in|scan_out|scan_en|test_)} $name]} {return south}
  return unknown
}

set wrong_side {}
set wrong_layer {}
set north {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set side [side_of $bterm]
  if {$side ne [expected_side $name]} {
    lappend wrong_side "$name:$side"
  }
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
    }
  }
  if {$side in {north south} && [llength [lsearch -all -inline -not -regexp $layers {^M[57]$}]]} {
    lappend wrong_layer "$name:$layers"
  }
  if {$side eq "north"} {
    set box [$bterm getBBox]
    lappend north [list [expr {[$box xMin] + [$box xMax]}] $name]
  }
}
result pins:sides [expr {![llength $wrong_side]}] \
  "$signal_ports ports, [llength $wrong_side] on a wrong side [lrange $wrong_side 0 4]"
result pins:layers [expr {![llength $wrong_layer]}] \
  "north and south pins on M5 and M7, [llength $wrong_layer] elsewhere [lrange $wrong_layer 0 4]"

# north order
# link_in_reset at the west end, links 0 to 7 from the west, each with its
# ingress pins west of its egress pins, the local buses east of every link,
# and every bus LSB first.
set north [lsort -integer -index 0 $north]
set order_errors {}
set previous_group -1
set last_bit {}
foreach pin $north {
  set name [lindex $pin 1]
  if {$name eq "link_in_reset"} {
    set group -1
  } elseif {[regexp {^link(\d+)_(in|out)_} $name -> link direction]} {
    set group [expr {2 * $link + ($direction eq "out")}]
  } elseif {[regexp {^local_} $name]} {
    set group 16
  } else {
    lappend order_errors "$name:group"
    continue
  }
  if {$group < $previous_group} {
    lappend order_errors "$name:after_group_$previous_group"
  }
  set previous_group $group
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    if {[dict exists $last_bit $bus] && $bit != [dict get $last_bit $bus] + 1} {
      lappend order_errors "$name:after_bit_[dict get $last_bit $bus]"
    }
    if {![dict exists $last_bit $bus] && $bit != 0} {
      lappend order_errors "$name:first"
    }
    dict set last_bit $bus $bit
  }
}
result pins:north_order [expr {[llength $north] > 0 && ![llength $order_errors]}] \
  "[llength $north] north pins, [llength $order_errors] out of order [lrange $order_errors 0 4]"

# routing layers
set tech [ord::get_db_tech]
set top_signal [$tech findLayer $limit(top_layer)]
set top_supply [$tech findLayer $limit(top_supply_layer)]
result routing:setting [expr {[setting MAX_ROUTING_LAYER] eq $limit(top_layer)}] \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], the specification's top signal layer $limit(top_layer)"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        incr high_pins
      }
    }
  }
}
# Signal wires are not traced here, so a database that has any fails.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
result routing:signals [expr {$high_pins == 0 && $routed == 0}] \
  "$high_pins pins above $limit(top_layer), $routed routed signal nets (a placed database has none)"
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set supply_top [expr {max($supply_top, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
}
result routing:supply [expr {$supply_top == [$top_supply getRoutingLevel]}] \
  "supply grid up to routing level $supply_top, the specification's $limit(top_supply_layer) is [$top_supply getRoutingLevel]"

# supply nets
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result grid:$net $ok [expr {$ok ? "every instance and shape joined" : $message}]
}

# phase groups
# Each flop's phase follows its clock net back through buffers and gates to
# the clock mux that feeds it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc phase_of_net {net} {
  if {[dict exists $::phase_cache $net]} {
    return [dict get $::phase_cache $net]
  }
  set phase none
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[regexp {u_clock_mux_(core(\d)|cfg|capture)\.} [$inst getName] -> which core]} {
      set phase [expr {$which eq "cfg" ? 3 : ($which eq "capture" ? "capture" : $core)}]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set phase [phase_of_net [$input getNet]]
          break
        }
      }
    }
  }
  dict set ::phase_cache $net $phase
  return $phase
}

set phase_cache {}
set flops {}
set phase_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set phase [phase_of_net [$clock getNet]]
  dict set flops $inst $phase
  dict incr phase_count $phase
}
set report {}
foreach phase {0 1 2 3 capture none} {
  if {[dict exists $phase_count $phase]} {
    lappend report "$phase: [dict get $phase_count $phase]"
  }
}

# Each shift clock drives a quarter of the scan flops within 5%, because the
# tester supply caps the current of each shift edge.
set scan_total 0
foreach phase {0 1 2 3} {
  if {[dict exists $phase_count $phase]} {
    incr scan_total [dict get $phase_count $phase]
  }
}
set phase_ok [expr {![dict exists $phase_count none] && $scan_total > 0}]
set shares {}
foreach phase {0 1 2 3} {
  set count [expr {[dict exists $phase_count $phase] ? [dict get $phase_count $phase] : 0}]
  set share [expr {$scan_total > 0 ? 4.0 * $count / $scan_total : 0.0}]
  lappend shares [format "%d: %+.1f%%" $phase [expr {100.0 * ($share - 1.0)}]]
  if {abs($share - 1.0) > 0.05} {
    set phase_ok 0
  }
}
result scan:phases $phase_ok "flops by phase group, [join $report {, }], against a quarter [join $shares {, }] (limit 5%)"

# scan chains
# A chain runs from scan_in[i] through buffers, inverters and lockup latches
# to the SI pins of its flops and ends at scan_out[i].
proc next_in_chain {net visited} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $visited $inst]} {
      continue
    }
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB|DLL|DHL)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach item [next_in_chain [$output getNet] [dict set visited $inst 1]] {
            lappend found $item
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list out $index]
    }
  }
  return $found
}

set stitched 0
set lengths {}
set chain_errors {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_errors "scan_in\[$chain\]:missing"
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [next_in_chain $net {}]]} {
    continue
  }
  incr stitched
  set length 0
  set visited {}
  set phases {}
  while {1} {
    set next [next_in_chain $net $visited]
    if {[llength $next] != 1} {
      lappend chain_errors "chain $chain:[llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "out"} {
      if {$item != $chain} {
        lappend chain_errors "chain $chain:ends at scan_out\[$item\]"
      }
      break
    }
    incr length
    dict set visited $item 1
    lappend phases [dict get $flops $item]
    set output [$item findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend chain_errors "chain $chain:flop [$item getName] has no QN net"
      break
    }
    set net [$output getNet]
  }
  for {set index 1} {$index < [llength $phases]} {incr index} {
    if {[lindex $phases $index] > [lindex $phases [expr {$index - 1}]]} {
      lappend chain_errors "chain $chain:passes from phase [lindex $phases [expr {$index - 1}]] to [lindex $phases $index]"
      break
    }
  }
  lappend lengths $length
}
if {$stitched == 0 && ![llength $chain_errors]} {
  puts "NOTE scan:chains: not stitched yet, no scan_in drives an SI pin"
} else {
  set spread 1.0
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
  }
  result scan:chains [expr {$stitched == $chain_count && ![llength $chain_errors] && $spread <= $chain_spread}] \
    [format "%d of %d chains, lengths %s, spread %.1f%%, %s" $stitched $chain_count $lengths \
      [expr {100 * $spread}] [lrange $chain_errors 0 3]]
}

# asynchronous inputs
# The hold exceptions of the SDC rest on each of these ports reaching only
# the first stage of a synchronizer.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}
foreach port {rst_core_n rst_cfg_n test_bist_start} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result async:loads 0 "$port is missing"
    continue
  }
  set loads [loads_through_buffers [$bterm getNet]]
  set other [lsearch -all -inline -not -regexp $loads {u_sync[^/]*\.stage1_reg[^/]*/D$}]
  result async:loads [expr {[llength $loads] > 0 && ![llength $other]}] \
    "$port reaches [llength $loads] loads, [llength $other] not a synchronizer's first stage [lrange $other 0 2]"
}

puts "flow-check: $failures failed"
if {$failures} {
  exit 1
}
