run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
01,floorplan,,,,,,2712219,103631,01_floorplan_rows.rst
02,place,1.041,0.000,0.343,,,,103631,02_row_ends.rst
03,place,1.351,0.000,0.350,,,2981737,103631,03_early_constraints.rst
04,place,1.765,0.000,0.337,,,,103989,04_equivalence.rst
05,place,0.778,0.000,0.296,,,2840748,93650,05_placed_three_lanes.rst
