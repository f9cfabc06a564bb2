source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ETU_GROUTE_ADJUSTMENT)
global_route -allow_congestion

# north half of the core, where the link and local bus pins come in
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set middle [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area [list $left $middle $right $top] -resolution 0.2 $::env(ETU_IMAGE)
puts "congestion: $::env(ETU_IMAGE)"
