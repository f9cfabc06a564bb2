source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The flat netlist loses its units, so this copy keeps them for the count
# only. It is mapped with the same libraries and scripts but never used.
setattr -mod -set keep_hierarchy 1 *etu_*
setattr -mod -unset keep_hierarchy *etu_clock_gate* *etu_clock_mux* *etu_sync* *etu_sram_*

synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
opt_clean -purge

tee -o $::env(REPORTS_DIR)/synth_units.txt stat {*}$lib_args -top $::env(DESIGN_NAME)
