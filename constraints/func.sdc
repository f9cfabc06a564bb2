# clocks
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
create_clock -name clk_cfg -period 2000 -waveform {0 1000} [get_ports clk_cfg]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# The clk_cfg pin may rise up to 20 ps away from the clk_core pin, the limit
# that the integration notes set for the upstream divider. Crossings carry it
# on top of the capture clock's own uncertainty.
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -setup 80
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -hold 30
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -setup 50
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -hold 30

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Functional mode: every clock mux selects its functional clock, and the
# capture control passes clk_core and clk_cfg without gating. The flow sets
# ::etu_test_pins_free and leaves both pins free, because OpenSTA passes no
# clock edge through a clock gate whose enable is held at 1 and the port
# budgets below would then have no register to count from.
if {![info exists ::etu_test_pins_free]} {
  # functional clocks through every clock mux and capture gate
  set_case_analysis 0 [get_ports test_mode]
  # every scan input deselected
  set_case_analysis 0 [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set cfg_reference [at_mean_arrival clk_cfg]

# link ports and link_in_reset
set link_inputs [get_ports -filter "direction == input" link*]
set link_outputs [get_ports -filter "direction == output" link*]
set_input_delay {*}$core_reference -max 350 $link_inputs
set_input_delay {*}$core_reference -min 0 $link_inputs
set_output_delay {*}$core_reference -max 350 $link_outputs
set_output_delay {*}$core_reference -min 0 $link_outputs

# local buses
set local_inputs [get_ports -filter "direction == input" local_*]
set local_outputs [get_ports -filter "direction == output" local_*]
set_input_delay {*}$core_reference -max 500 $local_inputs
set_input_delay {*}$core_reference -min 0 $local_inputs
set_output_delay {*}$core_reference -max 500 $local_outputs
set_output_delay {*}$core_reference -min 0 $local_outputs

# configuration bus
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_reference -max 1100 $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs
set_output_delay {*}$cfg_reference -max 1100 $cfg_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_outputs

# asynchronous inputs and outputs
# The resets and the BIST pins are asynchronous to both clocks. Each input
# reaches only the first stage of an etu_sync synchronizer and the tester
# reads the outputs only while they are held, so the paths keep a bound of
# one core cycle and no hold check. The zero delays only give the ports a
# clock for check_setup. Proof for the hold exceptions inside one clock:
# flow-check fails unless every load of these inputs is a synchronizer's
# first stage, and test_bist_done and test_bist_fail stay still from the end
# of BIST to the next start or core reset, when the tester reads them.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n test_bist_start}]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
set_output_delay 0 -clock clk_core [get_ports {test_bist_done test_bist_fail}]
set async_inputs [get_ports {rst_core_n rst_cfg_n test_bist_start}]
set async_outputs [get_ports {test_bist_done test_bist_fail}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
set_max_delay 1000 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# scan ports
# In functional mode scan_en holds every SI pin deselected, the tester keeps
# scan_in still and nothing reads scan_out. The ports keep the same bound as
# the asynchronous pins so that no path is left untimed. Proof for the hold
# exceptions: with SE low an SI pin cannot change its flop, and scan_out has
# no load in this mode.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay 0 -clock clk_core $scan_inputs
set_output_delay 0 -clock clk_core $scan_outputs
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 1000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs
