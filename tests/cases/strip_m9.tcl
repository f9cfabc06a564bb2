read_db $::env(ETU_SELFTEST_IN)

# every VDD strap on M9 removed
set net [[ord::get_db_block] findNet VDD]
set removed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "no VDD strap on M9 to remove"
}

write_db $::env(ETU_SELFTEST_OUT)
