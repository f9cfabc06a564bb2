create_clock -name clk_core -period 1000 [get_ports clk_core]

# port environment
# The driving cell is set inside a one-line loop, which views_sdc.py cannot
# take out line by line.
foreach port [all_inputs] { set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $port }
set_load 4 [all_outputs]
