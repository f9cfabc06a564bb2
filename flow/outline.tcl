# netlist area
# Scan insertion follows the floorplan, so each flop outside the capture
# control is counted at the size of the SDFH that will replace it. The
# floorplan also gives every load of a tie cell a tie of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]
      && ![regexp {^u_capture[./]} [$inst getName]]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master ne "NULL"} {
      set scan_area [master_area $scan_master]
      set scan_growth [expr {$scan_growth + $scan_area - $area}]
      set area $scan_area
    }
  }
  if {[string match TIE* [$master getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    set area [expr {$area * max(1, $loads)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The taps and endcaps are added after the outline is fixed, so they are
# estimated here from a first outline: one tap per 50 um of row, two endcaps
# per row and two more per row that a macro cuts.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]

set utilization [expr {$::env(ETU_UTILIZATION) / 100.0}]
set aspect $::env(ETU_ASPECT)
set first_core [expr {($cell_area + $macro_area) / $utilization}]
set first_width [expr {sqrt($first_core * $aspect)}]
set rows [expr {$first_width / $aspect / $row_height}]
set macro_rows 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_rows [expr {$macro_rows + double([$master getHeight]) / $dbu / $row_height}]
  }
}
set taps [expr {$rows * ($first_width / 50.0 + 2) + 2 * $macro_rows}]
set tap_total [expr {$taps * $tap_area}]

# outline
# The width is a multiple of the site, M5 and M7 pitches (1.728 um) and the
# height an even number of rows, so that pins, straps and rails share one grid.
set core_area [expr {($cell_area + $tap_total + $macro_area) / $utilization}]
set width_step 1.728
set height_step [expr {2 * $row_height}]
set core_width [expr {round(sqrt($core_area * $aspect) / $width_step) * $width_step}]
set core_height [expr {round($core_area / $core_width / $height_step) * $height_step}]
set margin $::env(ETU_CORE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "outline: cells %.1f um2 with %.1f um2 of scan, taps %.1f um2 (%.0f), macros %.1f um2" \
  $cell_area $scan_growth $tap_total $taps $macro_area]
puts [format "outline: core %.3f x %.3f um (%.1f um2), expected utilization %.2f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $tap_total + $macro_area) / ($core_width * $core_height)}]]
