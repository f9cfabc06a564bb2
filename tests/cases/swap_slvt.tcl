read_db $::env(ETU_SELFTEST_IN)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# every LVT and RVT cell swapped for its SLVT twin
set database [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
    set master [$database findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
if {$swapped == 0} {
  error "no cell swapped"
}

write_db $::env(ETU_SELFTEST_OUT)
