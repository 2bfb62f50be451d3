run,record,netlist,stage_reached,setup_wns_ns,setup_tns_ns,func_wns_ns,hold_wns_ns,overflow,drc,placed_cells,cell_area_um2,result
1,01_first_placement.rst,rtl 27824 cells,place,-0.408,-14.260,0.582,-0.643,0.0985,not routed,36080,757675,placed; early sign-off checks failed on the DEF
2,02_platform_lef.rst,rtl 27824 cells,place,-0.408,-14.260,0.582,-0.643,0.0985,not routed,36080,757675,placed; early sign-off checks pass
3,03_floorplan_check.rst,rtl 27824 cells,check,,,,,,,,,rotated macro found by the floorplan check
4,04_constraint_failures.rst,rtl 27824 cells,place,,,,,,,,,placement stopped on an unmatched constraint and on an unconstrained endpoint
5,,rtl 27839 cells,place,-0.225,-2.273,0.319,-0.645,0.0996,not routed,36035,758844,placed; func worst path u_lane0.index_position stepping at 0.319 ns
6,05_merge_pixels.rst,rtl 27839 cells (MERGE_PIXELS 8),place,0.146,0.000,0.500,-0.649,,not routed,36211,760549,placed; scan chains end on reset flops
7,05_merge_pixels.rst,rtl 27184 cells (MERGE_PIXELS 4),place,0.286,0.000,0.286,-0.697,,not routed,35121,742543,placed; MERGE_PIXELS 4 chosen as nearer 31000 placed cells
8,,rtl 27203 cells (MERGE_PIXELS 4; commit 7d8516c),place,-0.422,-1.562,0.511,-0.669,,not routed,35248,743748,placed; flow view misses are test_mode recovery paths only
9,06_clock_tree.rst,rtl 27839 cells,cts,-0.501,-43.993,0.640,0.050,,not routed,38542,791494,own trunk and branches; lead 0.38 to 0.46 ns on 15 macros; 887 hold cells
10,07_global_route.rst,rtl 27839 cells,global route,-2.446,-98.844,-2.446,-0.202,95,not routed,,,capacity reserve 0.15/0.15/0.05/0/0 chosen; 13106 tracks over at the stock reserve
11,08_first_route.rst,rtl 27839 cells,eco,,,0.503,0.089,150,0,,,routed clean; ECO round took setup from -1.100 to +0.503 ns
12,09_routed_gds.rst,rtl 27155 cells,route,-0.881,-141.906,-0.881,-0.278,1217,61,,,1 ns slew limit from global route on; 280 antenna nets; limit taken out
13,09_routed_gds.rst,rtl 27155 cells,gds,0.071,0.000,0.071,0.098,899,0,44096,838151,sign-off slack and clocks PASS; electrical 5 slew and 1 load pins over
14,10_first_signoff.rst,rtl 27188 cells (commit de56c5a),signoff,0.071,0.000,0.071,0.098,899,0,44081,838151,SIGNOFF FAIL: gatesim structure electrical; power ir record error
15,11_signoff_pass.rst,rtl 27188 cells (frozen),signoff,0.091,0.000,0.091,0.109,198,0,44518,845351,SIGNOFF PASS; own checks pass
16,12_routability.rst,rtl 27188 cells (frozen),route,0.129,0.000,0.129,-0.017,121,0,,,trial: band backs 10 um apart and 320 um channels; final global route overflow 198 to 121
17,12_routability.rst,rtl 27188 cells (frozen),route,0.151,0.000,0.369,0.034,21,0,,,trial: rail via stacks two cuts wide; overflow 21
18,12_routability.rst,rtl 27188 cells (frozen),route,-0.034,-0.034,0.085,0.049,48,0,,,trial: chains by clock gate and branch balance; overflow 48 in the column gaps beside band 3 east
19,13_signoff_rebuilt.rst,rtl 27188 cells (frozen; commit 7209a62),signoff,0.858,0.000,0.858,0.100,0,0,37948,777080,SIGNOFF PASS; empty band 4 east slot blocked; global route overflow 0; 810 hold cells
20,13_signoff_rebuilt.rst,rtl 27188 cells (frozen),signoff,0.742,0.000,0.742,0.105,0,0,37652,780016,SIGNOFF PASS; branch balance with pair moves (15 ps); own checks pass
21,14_mutant_draws.rst,rtl 27188 cells (frozen),mutants (seed 2),,,,,,,,,25 of 30 caught (bar 26); 26 of 30 and 20 of 20 after the bench changes
22,14_mutant_draws.rst,rtl 27188 cells (frozen),mutants (seed 3),,,,,,,,,28 of 30 and 18 of 20; 29 of 30 and 18 of 20 after the bench changes
23,15_eco_lead_outline.rst,rtl 27188 cells (frozen),signoff,0.744,0.000,0.744,0.106,0,0,37652,780016,SIGNOFF PASS; the ECO round keeps the macros' nets (452 rerouted against 4690)
24,15_eco_lead_outline.rst,rtl 27188 cells (frozen),power (acquisition window),,,,,,,,,acquisition 45.7 mW against the turnaround's 72.5 mW on run 23's layout
25,15_eco_lead_outline.rst,rtl 27188 cells (frozen),gds,0.579,0.000,0.579,0.044,18,0,40046,794489,trial: core one row and one site inside the outline alone; 1447 hold cells at route; not adopted
26,15_eco_lead_outline.rst,rtl 27188 cells (frozen),signoff,0.655,0.000,0.655,0.106,0,0,37685,780275,SIGNOFF PASS; the ECO stage sets the macro clock lead on extracted wires; own checks not run
27,15_eco_lead_outline.rst,rtl 27188 cells (frozen),signoff,0.260,0.000,0.260,0.095,0,0,38343,783500,SIGNOFF PASS on the second run (the first read a GDS rewritten during it); inset core and tree balanced on a global route; own clock check: 4 lead misses down to 0.291 ns
28,15_eco_lead_outline.rst,rtl 27188 cells (frozen),signoff,0.236,0.000,0.236,0.094,0,0,38387,783835,SIGNOFF PASS; lead set as sign-off reads it; own checks pass
29,16_release_density.rst,rtl 27188 cells (frozen),signoff (release),0.236,0.000,0.236,0.094,0,0,38387,783835,SIGNOFF PASS with the release bars on run 28's layout; record within 2%
30,16_release_density.rst,rtl 27188 cells (frozen),density (kit deck),,,,,,,,,Activ 30.9% and Metal1 to Metal5 17.8% to 26.6% against the kit's 35% minimum; no fill in the block
31,17_mutant_draws_4_7.rst,rtl 27188 cells (frozen),mutants (seed 4),,,,,,,,,28 of 30 and 17 of 20; 30 of 30 and 19 of 20 after the bench changes
32,17_mutant_draws_4_7.rst,rtl 27188 cells (frozen),mutants (seed 5),,,,,,,,,25 of 30 caught (bar 26); 27 of 30 and 20 of 20 after the bench changes
33,17_mutant_draws_4_7.rst,rtl 27188 cells (frozen),mutants (seed 6),,,,,,,,,27 of 30 and 18 of 20; 29 of 30 and 19 of 20 after the bench changes
34,17_mutant_draws_4_7.rst,rtl 27188 cells (frozen),mutants (seed 7),,,,,,,,,26 of 30 and 20 of 20; 28 of 30 and 20 of 20 after the bench changes
35,17_mutant_draws_4_7.rst,rtl 27188 cells (frozen; commit 4893671),signoff,0.236,0.000,0.236,0.094,0,0,38387,783835,SIGNOFF PASS on run 28's layout with the changed bench; coverage 789/789 and 382/382; own checks pass
36,17_mutant_draws_4_7.rst,rtl 27188 cells (frozen; commit 4893671),signoff (release),0.236,0.000,0.236,0.094,0,0,38387,783835,SIGNOFF PASS with the release bars; record within 2%
37,17_mutant_draws_4_7.rst,rtl 27188 cells (frozen; commit bc1f1d8),mutants (seed 8),,,,,,,,,26 of 30 and 17 of 20; seven survivors not yet analyzed
38,17_mutant_draws_4_7.rst,rtl 27188 cells (frozen; commit bc1f1d8),mutants (seed 9),,,,,,,,,28 of 30 and 17 of 20; five survivors not yet analyzed
39,18_mutant_draws_8_11.rst,rtl 27188 cells (frozen; commit 4225efa),mutants (seed 10),,,,,,,,,25 of 30 caught (bar 26); 26 of 30 and 17 of 20 after the bench changes
40,18_mutant_draws_8_11.rst,rtl 27188 cells (frozen; commit 4225efa),mutants (seed 11),,,,,,,,,29 of 30 and 18 of 20; 30 of 30 and 19 of 20 after the bench changes
41,18_mutant_draws_8_11.rst,rtl 27188 cells (frozen; commit 68deb9a),signoff,0.236,0.000,0.236,0.094,0,0,38387,783835,SIGNOFF PASS on run 28's layout with the changed bench; coverage 789/789 and 382/382; own checks pass
42,18_mutant_draws_8_11.rst,rtl 27188 cells (frozen; commit 68deb9a),signoff (release),0.236,0.000,0.236,0.094,0,0,38387,783835,SIGNOFF PASS with the release bars; record within 2%
43,19_mutant_draws_12_13.rst,rtl 27188 cells (frozen; commit b3683ab),mutants (seed 12),,,,,,,,,28 of 30 and 19 of 20; unchanged after the bench change (survivors explained)
44,19_mutant_draws_12_13.rst,rtl 27188 cells (frozen; commit b3683ab),mutants (seed 13),,,,,,,,,28 of 30 and 18 of 20; 29 of 30 and 18 of 20 after the bench change
45,19_mutant_draws_12_13.rst,rtl 27188 cells (frozen; commit 4011423),signoff,0.236,0.000,0.236,0.094,0,0,38387,783835,SIGNOFF PASS on run 28's layout with the changed bench; coverage 789/789 and 382/382; own checks pass
46,19_mutant_draws_12_13.rst,rtl 27188 cells (frozen; commit 4011423),signoff (release),0.236,0.000,0.236,0.094,0,0,38387,783835,SIGNOFF PASS with the release bars; record within 2%
47,20_mutant_draws_14_19.rst,rtl 27188 cells (frozen; commit 6753632),mutants (seed 14),,,,,,,,,28 of 30 and 19 of 20; 29 of 30 and 19 of 20 after the bench changes
48,20_mutant_draws_14_19.rst,rtl 27188 cells (frozen; commit 6753632),mutants (seed 15),,,,,,,,,28 of 30 and 18 of 20; unchanged after the bench changes (survivors explained)
49,20_mutant_draws_14_19.rst,rtl 27188 cells (frozen; commit 6753632),mutants (seed 16),,,,,,,,,28 of 30 and 19 of 20; 28 of 30 and 20 of 20 after the bench changes
50,20_mutant_draws_14_19.rst,rtl 27188 cells (frozen; commit 6753632),mutants (seed 17),,,,,,,,,27 of 30 and 17 of 20; unchanged after the bench changes (survivors explained)
51,20_mutant_draws_14_19.rst,rtl 27188 cells (frozen; commit 6753632),mutants (seed 18),,,,,,,,,27 of 30 and 19 of 20; 29 of 30 and 19 of 20 after the bench changes
52,20_mutant_draws_14_19.rst,rtl 27188 cells (frozen; commit 6753632),mutants (seed 19),,,,,,,,,26 of 30 and 18 of 20; 28 of 30 and 19 of 20 after the bench changes
53,20_mutant_draws_14_19.rst,rtl 27188 cells (frozen; commit 53ef0c9),signoff,0.236,0.000,0.236,0.094,0,0,38387,783835,SIGNOFF PASS on run 28's layout with the changed bench; coverage 789/789 and 382/382; own checks pass
54,20_mutant_draws_14_19.rst,rtl 27188 cells (frozen; commit 53ef0c9),signoff (release),0.236,0.000,0.236,0.094,0,0,38387,783835,SIGNOFF PASS with the release bars; record within 2%
55,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 2),,,,,,,,,26 of 30 and 20 of 20; unchanged with the bench of 6ca7e31 (survivors explained)
56,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 3),,,,,,,,,29 of 30 and 19 of 20; 29 of 30 and 20 of 20 with the bench of 6ca7e31 (mutant 91 caught by test=window)
57,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 4),,,,,,,,,30 of 30 and 19 of 20; unchanged with the bench of 6ca7e31 (survivors explained)
58,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 5),,,,,,,,,27 of 30 and 20 of 20; unchanged with the bench of 6ca7e31 (survivors explained)
59,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 6),,,,,,,,,29 of 30 and 19 of 20; unchanged with the bench of 6ca7e31 (survivors explained)
60,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 7),,,,,,,,,28 of 30 and 20 of 20; unchanged with the bench of 6ca7e31 (survivors explained)
61,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 8),,,,,,,,,27 of 30 and 18 of 20; unchanged with the bench of 6ca7e31 (survivors explained)
62,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 9),,,,,,,,,28 of 30 and 17 of 20; unchanged with the bench of 6ca7e31 (survivors explained)
63,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 10),,,,,,,,,26 of 30 and 17 of 20; unchanged with the bench of 6ca7e31 (survivors explained)
64,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 11),,,,,,,,,30 of 30 and 19 of 20; unchanged with the bench of 6ca7e31 (survivors explained)
65,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 12),,,,,,,,,28 of 30 and 19 of 20; unchanged with the bench of 6ca7e31 (survivors explained)
66,21_mutant_draws_2_13.rst,rtl 27188 cells (frozen; commit 53ef0c9),mutants (seed 13),,,,,,,,,29 of 30 and 17 of 20 (mutant 112 left unproved); 29 of 30 and 18 of 20 with the bench of 6ca7e31
70,22_closure_margin.rst,rtl 27188 cells (frozen; trial scripts not committed),eco (trial),0.493,0.000,0.493,0.094,9,0,40806,800697,read registers at the macro pins; law table read from +0.236 to over +1.8 ns; tie nets split again by later repair
71,22_closure_margin.rst,rtl 27188 cells (frozen; trial scripts not committed),eco (trial),0.398,0.000,0.398,0.091,5,0,38510,783320,packer buffer branch 0.15 ns early; route-stage hold cells 984 to 347
72,22_closure_margin.rst,rtl 27188 cells (frozen; scripts of commit ca7ecd8),eco (trial),0.649,0.000,0.649,0.091,4,0,37305,779007,shared tie nets held: 680 tie cells; two macros 0.03 ns off the lead aim
73,22_closure_margin.rst,rtl 27188 cells (frozen; scripts of commit 375fafe),eco (trial),0.660,0.000,0.660,0.093,60,0,36721,771427,lead target 0.38 ns and packer branch 0.25 ns early; all 15 leads inside 0.33 to 0.47 ns
74,22_closure_margin.rst,rtl 27188 cells (frozen; commit 375fafe),signoff,0.697,0.000,0.697,0.122,60,0,36721,771427,SIGNOFF PASS on the new layout; acquisition 46.2 mW; own checks pass; views within 8.6 ps of the netlist
75,22_closure_margin.rst,rtl 27188 cells (frozen; commit 74f6f42),signoff (release; clean clone),0.697,0.000,0.697,0.122,60,0,36721,771427,SIGNOFF PASS with the release bars in 32 min 25 s from an empty build; same layout as run 74; default draw 27 of 30 and 18 of 20
76,22_closure_margin.rst,rtl 27188 cells (frozen; commit 94751fc),signoff (bench gatesim mutants coverage),,,,,,,36721,771427,PASS; default draw 27 of 30 and 19 of 20 with mutant 93 caught; coverage 789/789 and 382/382
77,23_column_gaps.rst,rtl 27188 cells (release 1.0; trial scripts not committed),eco (trial),0.388,0.000,0.388,0.091,0,0,37389,780687,column gaps closed to vertical signals: overflow 9 and 60 -> 0 and 0; lane 0's adder split over bands 3 and 4 loses 0.27 ns
78,23_column_gaps.rst,rtl 27188 cells (release 1.0; trial scripts not committed),place (trial),-4.839,,-4.839,,,not routed,,,lanes' registers in band regions; the placer keeps other cells out of a region and the read-register multiplexers left the channels; stopped
79,23_column_gaps.rst,rtl with memory test (commit b2ebf9d),eco (trial),0.118,0.000,0.118,0.094,0,0,39200,813087,gaps closed and free placement; lane 1's adder split between bands 4 and 2; 8 macro leads off aim
80,23_column_gaps.rst,rtl with memory test (trial scripts not committed),place (trial),-4.938,,-4.938,,,not routed,,,lanes' stepping registers in channel regions; read-register multiplexers pushed out; stopped
81,23_column_gaps.rst,rtl with memory test (trial scripts not committed),eco (trial),-0.032,,-0.032,0.091,0,0,38929,,test controller's hold register out of the lead registers; lead spread of the gated lane registers stays; 8 leads off aim
82,23_column_gaps.rst,rtl with memory test (trial scripts not committed),route (trial; stopped),,,,,180,not routed,,,20 um gap between the columns and spine of 297.6 um: the wider gap drew more routes
83,23_column_gaps.rst,rtl with memory test (trial scripts not committed),place (trial),-4.603,,-4.603,,,not routed,,,lane registers and their own cones in regions; the memory test's compare cells pushed out; stopped
84,23_column_gaps.rst,rtl with memory test (trial scripts not committed),cts (trial; stopped),,,,,,not routed,,,stepping logic in a 240 x 100 um region box; band 1 clock branch spread over 1.06 ns
85,23_column_gaps.rst,rtl with memory test (trial scripts not committed),signoff (slack electrical clocks),0.363,0.000,0.363,0.093,0,0,40909,824975,lanes' registers anchored through global placement; electrical: one 4 mm wire at 800 fF; clocks: ring status gate without a tree
86,23_column_gaps.rst,rtl with memory test (trial scripts not committed),route (trial; stopped),,,,,33,not routed,,,anchors kept with the gap between the columns open: 33 edges over capacity
87,23_column_gaps.rst,rtl with memory test (trial scripts not committed),signoff (slack electrical clocks),0.340,0.000,0.340,0.114,0,0,41821,825920,clock trees behind the ring gates and spare cells; 11 pins over the slew limit and 2 over the load limit on routes between bands
88,23_column_gaps.rst,rtl with memory test (trial scripts not committed),eco (trial),-0.136,,-0.136,0.106,0,0,,,limit drivers upsized inside the full ECO rounds; the rounds' other repairs moved
89,23_column_gaps.rst,rtl with memory test (commit 364a69e),eco,0.293,0.000,0.293,0.099,0,0,41823,826330,layout of release 1.1; limits rounds upsized 11 drivers; 208 spare cells (3135 um2) counted apart; final.def 1e7f2171
90,24_release_1_1.rst,rtl with memory test (commit 364a69e layout; pending row of 5f4cf52),signoff,0.345,0.000,0.345,0.116,0,0,42016,829466,SIGNOFF OPEN: 30 checks pass and mutants open (25 of 30 and 18 of 20); power 74.3 / 45.1 / 143.8 mW (turnaround / acquisition / memory test); own checks pass (drop 0.58% typ and 0.72% slow at 1.25 x 143.8 mW)
91,24_release_1_1.rst,rtl with memory test (commit 364a69e layout),signoff (release),0.345,0.000,0.345,0.116,0,0,42016,829466,make release in 56 min 53 s: SIGNOFF FAIL on mutants alone (release bars allow no open row); 31 checks pass and record 25 of 25 within 2% of run 90
92,24_release_1_1.rst,rtl with memory test (clean clone of commit 7aead26),signoff (release; clean clone),0.345,0.000,0.345,0.116,0,0,42016,829466,make all (24 min 10 s at 3 threads) gave run 89's final.def; make release (57 min 53 s) SIGNOFF FAIL on mutants (release bars allow no open row) and record (the clone held release 1.0's signoff.csv)
93,25_release_1_2.rst,rtl with memory test (commit 552171b; release 1.1 RTL),faults,,,,,,,,,8 of 10: both odd-class mask faults pass the law table run (the slab one fails test=raster in function); the even-class ones and the six older faults are caught
94,25_release_1_2.rst,rtl with memory test (release 1.1 RTL; trial scripts not committed),eco (trial),-0.328,,-0.328,0.086,0,0,41570,827261,read registers fixed at their pins: place func +0.369 (run 89: -0.331); lane gates 0.35 ns early once routed: five macros off lead and the packer's port paths short
95,25_release_1_2.rst,rtl with memory test (release 1.1 RTL; trial scripts not committed),route (trial; stopped),-2.045,,-2.045,0.074,2,not routed,,,lanes' anchors in bit slices: place func +0.407 but 12 macro leads off aim after the tree and 2 gcell edges over capacity; dropped
96,25_release_1_2.rst,rtl with memory test (release 1.1 RTL; trial scripts not committed),place (trial),-0.992,,0.001,,,not routed,35237,757868,no lane anchors: func +0.001 at placement; 100 fewer buffers in the lanes and 84 fewer in the sequencer than with anchors
97,25_release_1_2.rst,rtl 1.2 (commit 9c5dbe6),bench coverage mutants faults,,,,,,,,,bench 16 of 16; coverage 958/960 and 456/458; default draw 26 of 30 and 18 of 20 (pending row to be removed); faults 10 of 10
98,25_release_1_2.rst,rtl 1.2 (commit 2822381),eco,0.267,0.000,0.267,0.090,0,0,41749,829244,layout of release 1.2: read registers 9 um from their pins; first route stopped on 1 edge after the incremental repair route and a full reroute gave 0; gated branches balanced again in the ECO; final.def f5e92595
99,25_release_1_2.rst,rtl 1.2 (commit e49395d layout and views),signoff,0.427,0.000,0.427,0.113,0,0,41942,832380,SIGNOFF PASS (31 checks); worst slab read +0.949; power 74.7 / 46.2 / 145.3 mW (turnaround / acquisition / memory test); own checks pass (drop 0.54% typ and 0.67% slow at 1.25 x 145.3 mW)
100,25_release_1_2.rst,rtl 1.2 (run 98 layout; commit b307592 records),signoff (release),0.427,0.000,0.427,0.113,0,0,41942,832380,make release in 38 min 46 s: SIGNOFF PASS with the release bars (32 checks; record 25 of 25)
101,25_release_1_2.rst,rtl 1.2 (clean clone of commit b307592),signoff (release; clean clone),0.427,0.000,0.427,0.113,0,0,41942,832380,make all (11 min 19 s at 7 threads) gave run 98's final.def; make release (30 min 35 s) SIGNOFF PASS with the release bars (31 checks; record 25 of 25; lock not applicable in the clone's folder)
102,26_release_1_3.rst,rtl 1.3 (engine clear order; release 1.2 scripts),eco,0.065,0.000,0.065,0.075,0,0,42014,829014,sign-off slack +0.297 / hold +0.078 (--only slack electrical clocks); own clock check MISS: clock_gates_0_net fanout 9 (8 gates and an antenna diode); dropped
103,26_release_1_3.rst,rtl 1.3 (gates seven to a buffer in name order),eco,0.326,0.000,0.326,0.074,0,0,45386,856468,sign-off slack +0.541 / hold +0.077; 3763 hold cells (2207 chains into the packer); dropped
104,26_release_1_3.rst,rtl 1.3 (gates shared evenly at most seven),eco,0.086,0.000,0.086,0.077,0,0,44025,845705,sign-off slack +0.233 / hold +0.079; own clock check pass; 14379 repair buffers (3709 on the scan_en tree)
105,26_release_1_3.rst,rtl 1.3 (flow view: scan_en multicycle of six periods),eco,0.304,0.000,0.304,0.083,0,0,41764,830244,sign-off slack +0.448 / hold +0.100; 12055 repair buffers; own clock check MISS: lane 2 leads 0.301 to 0.510 (its gate 0.15 ns early with no balance cell)
106,26_release_1_3.rst,rtl 1.3 (ECO adds balance cells; scripts of the release commit),eco,0.279,0.000,0.279,0.083,0,0,41761,830313,layout of release 1.3: sign-off slack +0.369 / hold +0.100; own clock check pass; final.def 248c34fe
107,26_release_1_3.rst,bench of commit 1212297 (on release 1.2's engine and on the repaired one),bench,,,,,,,,,"bench 15 of 16 on release 1.2's engine (test=dump: the slot, the dump and STATUS [37] wrong after two clears) and 16 of 16 on the repaired engine; width 8 in a copy 16 of 16 (1,060 cycles); seen-turnaround_long_at_8 fails with 1,619 cycles against 1,100"
108,26_release_1_3.rst,rtl 1.3 (commit e04208a; run 106 layout and views),signoff,0.369,0.000,0.369,0.100,0,0,41954,833448,SIGNOFF PASS (31 checks); shift and capture +19.03; power 74.8 / 46.7 / 145.1 mW; mutants 26/30 and 18/20; coverage 965/967 and 460/462; faults 10 of 10; own checks pass (drop 0.49% typ and 0.60% slow at 1.25 x 145.1 mW)
109,26_release_1_3.rst,rtl 1.3 (run 106 layout; commit 11b7cc0),signoff (release),0.369,0.000,0.369,0.100,0,0,41954,833448,make release in 46 min 35 s: SIGNOFF PASS with the release bars (32 checks; record 25 of 25); CI rehearsal on the same commit passed in 25 min 26 s
110,26_release_1_3.rst,rtl 1.3 (run 106 layout and views; commit 04faa45),seen-to-fail,,,,,,,,,make seen-to-fail: 12 of 12 bad inputs failed their own checks with the expected line (turnaround_long_at_8 through the simulator)
