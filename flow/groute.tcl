source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# routing resources
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ETU_GROUTE_ADJUSTMENT)

# One pass for the congestion map, so overflow is reported rather than
# repaired.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_6_groute_congestion.rpt

# timing on the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  foreach check {max min} {
    puts "groute: $corner $check"
    report_checks -path_delay $check -scenes $corner -format slack_only -digits 1
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/3_6_groute_setup.rpt

write_db $::env(RESULTS_DIR)/3_6_groute.odb
write_guides $::env(RESULTS_DIR)/3_6_groute.guide
