set check $::env(ETU_CHECK_NAME)
set database $::env(ETU_CHECK_DB)
set out $::env(ETU_CHECK_OUT)
set limit_pct $::env(ETU_HOLD_LIMIT_PCT)

proc give_up {message} {
  global check limit_pct
  puts "$check: $message"
  puts "$check: FAIL n/a ${limit_pct}%"
  exit 1
}

if {![file readable $database]} {
  give_up "cannot read database '$database'"
}
file mkdir $out
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A hold buffer is a buffer or delay cell that repair_timing -hold made. The
# resizer names each one holdN, with no hierarchy prefix.
proc is_hold_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} $master]}]
}

# standard-cell area
# Macros, taps, endcaps, fill and decap are left out, as in sign-off's cell
# area.
set skipped {BLOCK CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set misnamed 0
set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $skipped || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[is_hold_buffer $inst]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr by_master [$master getName]
  } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr misnamed
  }
}
if {$cell_area <= 0} {
  give_up "no standard cell in the database"
}

# stage
# A database that never went through timing repair after the tree cannot
# hold any, so a zero figure there says nothing.
set repaired 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_|^clkload|^hold[0-9]+$} [$inst getName]]} {
    set repaired 1
    break
  }
}
if {!$repaired} {
  give_up "no clock tree or repair in '$database', so no hold buffer can be there yet"
}

set share_pct [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share_pct < $limit_pct ? "PASS" : "FAIL"}]

set report [open $out/$check.rpt w]
puts $report "$check: hold buffers as a share of standard-cell area"
puts $report ""
puts $report "database        $database"
puts $report "database sha1   [lindex [exec sha1sum $database] 0]"
puts $report "database time   [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]"
puts $report [format "cell area       %.2f um2 (no macro, tap, endcap, fill or decap)" $cell_area]
puts $report [format "hold buffers    %d, %.2f um2" $hold_count $hold_area]
if {$misnamed} {
  puts $report "not counted     $misnamed instances named holdN that are not buffers or delay cells"
}
puts $report ""
puts $report [format "%-24s %8s" master count]
foreach master [lsort [dict keys $by_master]] {
  puts $report [format "%-24s %8d" $master [dict get $by_master $master]]
}
puts $report ""
puts $report [format "%s: %s %.2f%% %s%%" $check $verdict $share_pct $limit_pct]
close $report

puts [format "%s: %d hold buffers, %.2f of %.2f um2" $check $hold_count $hold_area $cell_area]
puts [format "%s: %s %.2f%% %s%%" $check $verdict $share_pct $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
