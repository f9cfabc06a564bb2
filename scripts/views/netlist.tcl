foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ETU_VIEWS_DB)
source $::env(SCRIPTS_DIR)/util.tcl

# Taps, fillers and decaps have no timing model, so the plain netlist leaves
# them out, as the flow's own final netlist does. The power-aware copy keeps
# every cell for LVS and power analysis.
write_verilog -remove_cells [find_physical_only_masters] $::env(ETU_VIEWS_OUT)
write_verilog -include_pwr_gnd $::env(ETU_VIEWS_OUT_POWER)
puts "views: netlists written to $::env(ETU_VIEWS_OUT) and $::env(ETU_VIEWS_OUT_POWER)"
