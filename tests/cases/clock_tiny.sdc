create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 2000 [get_ports clk_cfg]

set core_inputs [get_ports {link0_in_flit[*] local_in_data[*]}]
set core_outputs [get_ports {link0_out_flit[*] local_out_data[*]}]
set_input_delay 350 -clock clk_core $core_inputs
set_output_delay 350 -clock clk_core $core_outputs
set_input_delay 1100 -clock clk_cfg [get_ports {cfg_wdata[*]}]
set_output_delay 1100 -clock clk_cfg [get_ports {cfg_rdata[*]}]
set_input_delay 0 -clock clk_core [get_ports {test_mode scan_en}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
