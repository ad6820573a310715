name,figure,value
bfjd,bench_round_bias_lsb,0.001188
bfjd,bench_round_tie_bias_lsb,0.5
bfjd,bench_slot_cycles,40443
bfjd,bench_users,6
bfjd,cell_area_um2,1.26405e+06
bfjd,core_area_um2,5.66908e+06
bfjd,die_area_um2,5.79803e+06
bfjd,excepted_endpoints,11210
bfjd,exceptions,13
bfjd,hold_slack_ns,0.075546
bfjd,max_delays_ns,12.82
bfjd,period_ns,12.82
bfjd,power_mw,142.457
bfjd,setup_slack_ns,1.05626
bfjd,synth_cells,93669
bfjd,timed_endpoints,94417
bfjd,wire_length_um,6.86065e+06
