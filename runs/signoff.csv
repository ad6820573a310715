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
bfjd_eco,bench_round_bias_lsb,0.000475
bfjd_eco,bench_round_tie_bias_lsb,0.029412
bfjd_eco,bench_slot_cycles,40443
bfjd_eco,bench_symbol_mse_mmse,0.2286
bfjd_eco,bench_symbol_mse_zf,0.2512
bfjd_eco,bench_users,6
bfjd_eco,cell_area_um2,1.26692e+06
bfjd_eco,core_area_um2,5.66908e+06
bfjd_eco,die_area_um2,5.79803e+06
bfjd_eco,excepted_endpoints,11264
bfjd_eco,exceptions,13
bfjd_eco,hold_slack_ns,0.061053
bfjd_eco,max_delays_ns,12.82
bfjd_eco,period_ns,12.82
bfjd_eco,power_mw,142.569
bfjd_eco,setup_slack_ns,0.192285
bfjd_eco,synth_cells,93468
bfjd_eco,timed_endpoints,94515
bfjd_eco,wire_length_um,6.9296e+06
bfjd_eco1,bench_round_bias_lsb,0.000475
bfjd_eco1,bench_round_tie_bias_lsb,0.029412
bfjd_eco1,bench_slot_cycles,40443
bfjd_eco1,bench_users,6
bfjd_eco1,cell_area_um2,1.26532e+06
bfjd_eco1,core_area_um2,5.66908e+06
bfjd_eco1,die_area_um2,5.79803e+06
bfjd_eco1,excepted_endpoints,11210
bfjd_eco1,exceptions,13
bfjd_eco1,hold_slack_ns,0.075629
bfjd_eco1,max_delays_ns,12.82
bfjd_eco1,period_ns,12.82
bfjd_eco1,power_mw,142.474
bfjd_eco1,setup_slack_ns,0.202855
bfjd_eco1,synth_cells,93800
bfjd_eco1,timed_endpoints,94417
bfjd_eco1,wire_length_um,6.87226e+06
bfjd_eco_fix,bench_round_bias_lsb,0.000475
bfjd_eco_fix,bench_round_tie_bias_lsb,0.029412
bfjd_eco_fix,bench_slot_cycles,40443
bfjd_eco_fix,bench_symbol_mse_mmse,0.2286
bfjd_eco_fix,bench_symbol_mse_zf,0.2512
bfjd_eco_fix,bench_users,6
bfjd_eco_fix,cell_area_um2,1.26789e+06
bfjd_eco_fix,core_area_um2,5.66908e+06
bfjd_eco_fix,die_area_um2,5.79803e+06
bfjd_eco_fix,excepted_endpoints,11290
bfjd_eco_fix,exceptions,13
bfjd_eco_fix,hold_slack_ns,0.061223
bfjd_eco_fix,max_delays_ns,12.82
bfjd_eco_fix,period_ns,12.82
bfjd_eco_fix,power_mw,142.628
bfjd_eco_fix,setup_slack_ns,0.19806
bfjd_eco_fix,synth_cells,93462
bfjd_eco_fix,timed_endpoints,94593
bfjd_eco_fix,wire_length_um,6.93627e+06
bfjd_fix,bench_round_bias_lsb,0.001188
bfjd_fix,bench_round_tie_bias_lsb,0.5
bfjd_fix,bench_slot_cycles,40443
bfjd_fix,bench_users,6
bfjd_fix,cell_area_um2,1.26506e+06
bfjd_fix,core_area_um2,5.66908e+06
bfjd_fix,die_area_um2,5.79803e+06
bfjd_fix,excepted_endpoints,11236
bfjd_fix,exceptions,13
bfjd_fix,hold_slack_ns,0.076213
bfjd_fix,max_delays_ns,12.82
bfjd_fix,period_ns,12.82
bfjd_fix,power_mw,142.522
bfjd_fix,setup_slack_ns,0.447567
bfjd_fix,synth_cells,94373
bfjd_fix,timed_endpoints,94495
bfjd_fix,wire_length_um,6.86694e+06
