run,record,netlist,stage_reached,setup_wns_ns,setup_tns_ns,func_wns_ns,hold_wns_ns,overflow,drc,placed_cells,cell_area_um2,result
1,01_first_placement.rst,rtl 27824 cells,place,-0.408,-14.260,0.582,-0.643,0.0985,not routed,36080,757675,placed; early sign-off checks failed on the DEF
2,02_platform_lef.rst,rtl 27824 cells,place,-0.408,-14.260,0.582,-0.643,0.0985,not routed,36080,757675,placed; early sign-off checks pass
3,03_floorplan_check.rst,rtl 27824 cells,check,,,,,,,,,rotated macro found by the floorplan check
4,04_constraint_failures.rst,rtl 27824 cells,place,,,,,,,,,placement stopped on an unmatched constraint and on an unconstrained endpoint
5,,rtl 27839 cells,place,-0.225,-2.273,0.319,-0.645,0.0996,not routed,36035,758844,placed; func worst path u_lane0.index_position stepping at 0.319 ns
6,05_merge_pixels.rst,rtl 27839 cells (MERGE_PIXELS 8),place,0.146,0.000,0.500,-0.649,,not routed,36211,760549,placed; scan chains end on reset flops
7,05_merge_pixels.rst,rtl 27184 cells (MERGE_PIXELS 4),place,0.286,0.000,0.286,-0.697,,not routed,35121,742543,placed; MERGE_PIXELS 4 chosen as nearer 31000 placed cells
