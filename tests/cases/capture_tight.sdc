source $::env(ETU_ROOT)/constraints/capture.sdc

# an uncertainty that no capture gate enable can meet
set_clock_uncertainty -setup 900 -from [all_clocks] -to [all_clocks]
