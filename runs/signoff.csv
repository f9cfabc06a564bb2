name,figure,value
etu,bench_cycles_per_record,4
etu,bench_local_in_bits_per_cycle,256
etu,bench_local_out_bits_per_cycle,256
etu,bench_local_turnaround_cycles,15.5
etu,bench_token_latency_cycles,8
etu,cell_area_um2,10211.5
etu,core_area_um2,24248.1
etu,die_area_um2,24996.2
etu,excepted_endpoints,84
etu,exceptions,17
etu,hold_slack_ns,0.003057
etu,max_delays_ns,1
etu,period_ns,1
etu,power_mw,56.9238
etu,setup_slack_ns,0.000736
etu,synth_cells,52999
etu,timed_endpoints,57770
etu,wire_length_um,547031
