run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
01,floorplan,,,,,,2712219,103631,01_floorplan_rows.rst
02,place,1.041,0.000,0.343,,,,103631,02_row_ends.rst
03,place,1.351,0.000,0.350,,,2981737,103631,03_early_constraints.rst
04,place,1.765,0.000,0.337,,,,103989,04_equivalence.rst
05,place,0.778,0.000,0.296,,,2840748,93650,05_placed_three_lanes.rst
06,cts,1.042,0.000,0.100,,,2881654,93650,06_clock_tree.rst
07,grt,0.348,0.000,0.121,12661,,,93650,07_global_route_overflow.rst
08,grt,0.715,0.000,0.115,3331,,,93650,07_global_route_overflow.rst
09,grt,0.995,0.000,0.116,1667,,2914009,93650,09_placement_density.rst
12,grt,1.108,0.000,0.108,1468,,2923850,93650,09_placement_density.rst
13,route,1.138,0.000,0.081,1468,0,,93650,13_routed.rst
14,route,1.053,0.000,0.096,4131,0,2935266,93540,14_rebuilt_by_make.rst
15,route,0.579,0.000,0.098,3902,0,2965527,93540,15_clock_slew.rst
16,signoff,1.053,0.000,0.096,0,6,2868591,93534,16_first_signoff.rst
17,signoff,0.579,0.000,0.098,0,4,2898794,93534,17_second_signoff.rst
18,signoff,0.416,0.000,0.080,0,0,2881213,93534,18_signoff_pass.rst
19,grt,1.180,0.000,0.102,1913,,2943429,93534,19_result_density.rst
20,grt,0.329,0.000,0.121,2975,,2938869,93534,20_routability_placement.rst
21,route,0.938,0.000,0.107,55,0,2936171,93534,21_routing_reserve.rst
23,eco1 signoff subset,0.088,0.000,0.081,,0,2882455,93770,23_eco1.rst
24,eco signoff subset,-12.116,-224.9,0.002,,0,,,24_eco2.rst
25,signoff,1.056,0.000,0.076,43,0,2877453,93675,25_signoff_closed_base.rst
26,eco2 slack read on run 18,,,,,,,,26_eco2_start_slack.rst
27,eco1 own checks,0.300,0.000,0.072,,0,,,27_eco1_rebuilt_base.rst
28,eco2 layout,0.289,0.000,0.068,,0,,,28_eco2_start_value.rst
29,eco1 signoff,0.203,0.000,0.076,,0,2878726,93800,29_signoff_eco1.rst
30,eco2 signoff (slew miss),0.192,0.000,0.059,,0,2880252,93468,30_signoff_eco_slew.rst
31,eco2 signoff,0.192,0.000,0.061,,0,2880321,93468,31_signoff_eco.rst
32,release signoff bfjd,1.056,0.000,0.076,,0,2877453,93669,32_release.rst
32,release signoff bfjd_eco1,0.203,0.000,0.076,,0,2878726,93800,32_release.rst
32,release signoff bfjd_eco,0.192,0.000,0.061,,0,2880321,93468,32_release.rst
33,stall sweep bfjd_fix and bfjd_eco_fix (RTL bench),,,,,,,,33_stall_sweep.rst
34,fix layout bfjd_fix,0.394,0.000,0.066,0,0,,,34_fix_layout.rst
34,fix layout bfjd_eco_fix,0.280,0.000,0.063,,0,,,34_fix_layout.rst
35,slack check bfjd (layout at 6 threads),1.056,0.000,0.076,,,,93669,35_handoff_review.rst
35,slack check bfjd_eco1,0.203,0.000,0.076,,,,,35_handoff_review.rst
35,slack check bfjd_eco and lane operand,0.192,0.000,0.061,,,,,35_handoff_review.rst
36,operand repair bfjd_eco_fix,0.280,0.000,0.063,0,0,,,36_eco_fix_operand.rst
37,signoff bfjd_fix (clean checkout 74f1f8d),0.448,0.000,0.076,,0,1264530,94302,37_signoff_fix.rst
38,signoff bfjd_eco_fix (clean checkout b524018),0.196,0.000,0.061,,0,1267360,93693,38_signoff_eco_fix.rst
39,release signoff bfjd_fix and bfjd_eco_fix (clean checkout 8b3b4b6),0.196,0.000,0.061,,0,,,39_release.rst
40,abandon bench runs bfjd_fix and bfjd_eco_fix (RTL),,,,,,,,40_abandon_benches.rst
41,shift recovery trace bfjd_fix and bfjd_eco_fix (no layout change),,,,,,,,41_shift_recovery.rst
42,power baseline bfjd_fix and bfjd_eco_fix (no layout change),,,,,,,,42_power_baseline.rst
43,release signoff bfjd_fix and bfjd_eco_fix (clean checkout 8e84fcc),0.196,0.000,0.061,,0,,,43_release_check.rst
44,slot-timing repair bfjd_fix (flow extraction),0.394,0.000,0.066,,0,,,44_slot_timing_repair.rst
44,slot-timing repair bfjd_eco_fix (flow extraction),0.280,0.000,0.063,,0,,,44_slot_timing_repair.rst
45,signoff bfjd_fix (clean checkout bd1df84),0.448,0.000,0.076,,0,1265060,94373,45_signoff_release_1_2.rst
45,signoff bfjd_eco_fix (clean checkout bd1df84),0.198,0.000,0.061,,0,,93462,45_signoff_release_1_2.rst
46,release bars bfjd_fix (clean checkout dd3c3f5),0.448,0.000,0.076,,0,1265058,94373,46_release_check.rst
46,release bars bfjd_eco_fix (clean checkout dd3c3f5),0.198,0.000,0.061,,0,1267891,93462,46_release_check.rst
