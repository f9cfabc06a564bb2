read_db $::env(ETU_VIEWS_DB)
set block [ord::get_db_block]

set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  error "views: $::env(ETU_VIEWS_DB) has no routed net, so there is nothing to extract"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ETU_VIEWS_OUT)
puts "views: $wired routed nets extracted with [file tail $::env(RCX_RULES)]"
