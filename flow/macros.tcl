set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set halo $::env(ETU_HALO)
set pin_halo $::env(ETU_PIN_HALO)

# Macro origins sit on the site grid in x and on the M4 pitch in y, which puts
# every macro pin on an M4 track.
set x_step 0.054
set y_step 0.048
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# bands, north to south
set port_band_bottom [expr {$core_top - $::env(ETU_PORT_BAND)}]
set buffer_band_bottom [expr {$port_band_bottom - $::env(ETU_BUFFER_BAND)}]
set trunk_band_bottom [expr {$buffer_band_bottom - $::env(ETU_TRUNK_BAND)}]
puts [format "bands: port %.2f-%.2f, buffer %.2f-%.2f, trunk %.2f-%.2f, south %.2f-%.2f um" \
  $port_band_bottom $core_top $buffer_band_bottom $port_band_bottom \
  $trunk_band_bottom $buffer_band_bottom $core_bottom $trunk_band_bottom]
if {$trunk_band_bottom <= $core_bottom} {
  utl::error FLW 711 "macros: the bands do not fit the core"
}

# link columns
# A link's column spans its own pins on the north edge.
proc link_column {link} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low {}
  set high {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match "link${link}_*" [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    if {$low eq "" || $x < $low} {set low $x}
    if {$high eq "" || $x > $high} {set high $x}
    incr count
  }
  if {$count < 2} {
    utl::error FLW 712 "macros: link $link has no pins on the north edge"
  }
  set pitch [expr {($high - $low) / ($count - 1)}]
  return [list [expr {$low - $pitch / 2}] [expr {$high + $pitch / 2}]]
}

# frame buffers
# Each sits at the east side of its link's column, top against the port band,
# with its pins facing the link logic to the west.
set frame_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {^gen_link\\?\[(\d+)\\?\]\.u_frame_buffer\.} [$inst getName] -> link]} {
    utl::error FLW 713 "macros: frame buffer [$inst getName] belongs to no link"
  }
  lassign [link_column $link] column_left column_right
  lassign [macro_size $inst] width height
  set x [snap_down [expr {$column_right - $halo - $width}] $x_step]
  set y [snap_down [expr {$port_band_bottom - $halo - $height}] $y_step]
  if {$x - $pin_halo < $column_left || $y - $halo < $buffer_band_bottom} {
    utl::error FLW 714 "macros: [$inst getName] does not fit column $link or the buffer band"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  puts [format "macros: link %d column %.2f-%.2f, frame buffer at %.3f %.3f" \
    $link $column_left $column_right $x $y]
  incr frame_buffers
}

# schedule banks
# Both sit on the south edge in the east corner, bank 1 against the east edge
# and bank 0 west of it, across a channel that takes bank 1's pins.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {^u_schedule\.u_bank(\d)\.} [$inst getName] -> bank]} {
    utl::error FLW 715 "macros: schedule bank [$inst getName] has no bank number"
  }
  dict set banks $bank $inst
}
if {[lsort [dict keys $banks]] ne {0 1}} {
  utl::error FLW 716 "macros: expected schedule banks 0 and 1, found [dict keys $banks]"
}
set east_edge $core_right
set channel_box {}
foreach bank {1 0} {
  set inst [dict get $banks $bank]
  lassign [macro_size $inst] width height
  set x [snap_down [expr {$east_edge - $halo - $width}] $x_step]
  set y [snap_up [expr {$core_bottom + $halo}] $y_step]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  puts [format "macros: schedule bank %d at %.3f %.3f" $bank $x $y]
  if {$bank == 1} {
    set channel_right [expr {$x - $pin_halo}]
    set channel_top [expr {$y + $height}]
  } else {
    set channel_box [list [expr {$x + $width + $halo}] $y $channel_right $channel_top]
  }
  set east_edge [expr {$x - $::env(ETU_BANK_GAP) + $halo}]
}

# The channel between the banks carries bank 1's 139 signals north. A soft
# blockage keeps the global placer from filling it.
create_blockage -region $channel_box -soft
puts [format "macros: bank channel %.2f-%.2f um wide, soft blockage" \
  [lindex $channel_box 0] [lindex $channel_box 2]]

if {$frame_buffers != 8} {
  utl::error FLW 717 "macros: expected 8 frame buffers, found $frame_buffers"
}
