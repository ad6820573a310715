name,figure,value
bfjd,bench_slot_cycles,40443
bfjd,bench_users,6
bfjd,cell_area_um2,1.26781e+06
bfjd,core_area_um2,5.66908e+06
bfjd,die_area_um2,5.79803e+06
bfjd,excepted_endpoints,11248
bfjd,exceptions,13
bfjd,hold_slack_ns,0.079887
bfjd,max_delays_ns,12.82
bfjd,period_ns,12.82
bfjd,power_mw,145.767
bfjd,setup_slack_ns,0.416227
bfjd,synth_cells,93534
bfjd,timed_endpoints,94436
bfjd,wire_length_um,6.89919e+06
