set check $::env(ETU_CHECK_NAME)
set database $::env(ETU_CHECK_DB)
set out $::env(ETU_CHECK_OUT)
set limit_pct $::env(ETU_SLVT_LIMIT_PCT)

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

# count by flavour
# Macros, taps, endcaps, fill and decap are no logic cells. Tie cells are
# counted, since repair may pick any flavour for them too.
set skipped {BLOCK CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set flavours {}
set cells 0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in $skipped || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    dict incr other $name
    continue
  }
  incr cells
  dict incr flavours $flavour
}
if {[dict size $other]} {
  give_up "cells of no known flavour: [join [dict keys $other] {, }]"
}
if {$cells == 0} {
  give_up "no standard cell in the database"
}

set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share_pct [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share_pct <= $limit_pct ? "PASS" : "FAIL"}]

set report [open $out/$check.rpt w]
puts $report "$check: SLVT cells as a share of standard cells"
puts $report ""
puts $report "database        $database"
puts $report "database sha1   [lindex [exec sha1sum $database] 0]"
puts $report "database time   [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]"
puts $report ""
puts $report [format "%-8s %8s %8s" flavour cells share]
foreach flavour {L R SL SRAM} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts $report [format "%-8s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "%-8s %8d" all $cells]
puts $report ""
puts $report [format "%s: %s %.2f%% %s%%" $check $verdict $share_pct $limit_pct]
close $report

puts [format "%s: %d SLVT of %d standard cells" $check $slvt $cells]
puts [format "%s: %s %.2f%% %s%%" $check $verdict $share_pct $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
