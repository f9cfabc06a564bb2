set source_dir $::env(RESULTS_DIR)
set out_dir $::env(ETU_SELFTEST_OUT)
file mkdir $out_dir

# a tenth of the cell area removed at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $source_dir/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set removed 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
  odb::dbInst_destroy $inst
  if {$removed > 0.1 * $cell_area} {
    break
  }
}
odb::write_db $floorplan_db $out_dir/bad_floorplan.odb

# placed database
read_db $source_dir/3_place.odb
set block [ord::get_db_block]

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# frame buffer 3 moved into the column of link 4
set buffer3 [find_macro {^gen_link\\?\[3\\?\]\.u_frame_buffer}]
set buffer4 [find_macro {^gen_link\\?\[4\\?\]\.u_frame_buffer}]
lassign [$buffer3 getLocation] x3 y3
lassign [$buffer4 getLocation] x4 y4
$buffer3 setPlacementStatus PLACED
$buffer3 setLocation [expr {$x4 - 10 * $dbu}] $y3

# frame buffer 5 mirrored
set buffer5 [find_macro {^gen_link\\?\[5\\?\]\.u_frame_buffer}]
$buffer5 setPlacementStatus PLACED
$buffer5 setOrient MY

# a cell inside the pin-side keep-out of frame buffer 6
set buffer6 [find_macro {^gen_link\\?\[6\\?\]\.u_frame_buffer}]
set box [$buffer6 getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$box xMin] - $dbu}] [expr {[$box yMin] + 5 * $dbu}]
    break
  }
}

# two bits of one north bus swapped
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [lindex [$bterm getBPins] 0]
}
set first [pin_box {link1_in_flit[3]}]
set second [pin_box {link1_in_flit[4]}]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_layer [$first_box getTechLayer]
set second_layer [$second_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $second_layer {*}$second_rect
odb::dbBox_create $second $first_layer {*}$first_rect

# a configuration pin moved to the south edge
set cfg [pin_box cfg_awvalid]
set cfg_box [lindex [$cfg getBoxes] 0]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M5]
odb::dbBox_destroy $cfg_box
odb::dbBox_create $cfg $layer [expr {[$die xMin] + 3 * $dbu}] [$die yMin] \
  [expr {[$die xMin] + 3 * $dbu + 24}] [expr {[$die yMin] + 240}]

# 400 flops of phase 1 moved onto the clock of phase 0
set phase0 [[$block findITerm u_clock_mux_core0.u_cell/Y] getNet]
set phase1 [[$block findITerm u_clock_mux_core1.u_cell/Y] getNet]
set moved 0
foreach iterm [$phase1 getITerms] {
  if {$moved < 400 && [[$iterm getMTerm] getName] eq "CLK" &&
      [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $phase0
    incr moved
  }
}
if {$moved < 400} {
  error "bad_floorplan: only $moved flops on the clock of phase 1"
}

write_db $out_dir/bad_place.odb
