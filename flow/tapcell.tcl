set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(ETU_HALO) * $dbu)}]
set pin_halo [expr {round($::env(ETU_PIN_HALO) * $dbu)}]

# macro keep-outs
# cut_rows takes one halo for all sides, so the rows are cut here with the
# wider halo on the pin (west) side of each macro.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $pin_halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

foreach keepout $keepouts {
  lassign $keepout left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $origin_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL \
        $west_sites $site_width
    }
    set east_start [expr {$origin_x + int(ceil(double($right - $origin_x) / $site_width)) * $site_width}]
    set east_sites [expr {($end_x - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $origin_y $orient HORIZONTAL \
        $east_sites $site_width
    }
  }
}

# taps and endcaps
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 -halo_width_y 0
