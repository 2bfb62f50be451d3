name,figure,value
vvp,bench_acquire_from_ns,195470
vvp,bench_acquire_stall_cycles,0
vvp,bench_acquire_to_ns,230439
vvp,bench_memtest_from_ns,66717
vvp,bench_memtest_to_ns,211777
vvp,bench_merge_pixels,4
vvp,bench_turnaround_cycles,2092
vvp,bench_turnaround_from_ns,230439
vvp,bench_turnaround_to_ns,247874
vvp,cell_area_um2,833448
vvp,core_area_um2,5.43839e+06
vvp,die_area_um2,5.45555e+06
vvp,excepted_endpoints,4314
vvp,exceptions,10
vvp,hold_slack_ns,0.099798
vvp,max_delays_ns,98.333
vvp,period_ns,8.333
vvp,power_mw,74.7862
vvp,setup_slack_ns,0.368971
vvp,synth_cells,28223
vvp,timed_endpoints,58752
vvp,turnaround_pixel_cycles,8368
vvp,wire_length_um,5.27511e+06
