name,figure,value
lre_lane,bench_apply_beats_per_kcycle,1928
lre_lane,bench_swap_page_cycles,256
lre_lane,cell_area_um2,4140.01
lre_lane,core_area_um2,22054.3
lre_lane,die_area_um2,22701.4
lre_lane,excepted_endpoints,0
lre_lane,exceptions,3
lre_lane,hold_slack_ns,0.002343
lre_lane,period_ns,1
lre_lane,power_mw,69.0031
lre_lane,setup_slack_ns,0.015237
lre_lane,synth_cells,26227
lre_lane,timed_endpoints,24783
lre_lane,wire_length_um,439094
lre_top,bench_apply_beats_per_kcycle,1928
lre_top,bench_swap_page_cycles,256
lre_top,cell_area_um2,18233.6
lre_top,core_area_um2,141162
lre_top,die_area_um2,142804
lre_top,excepted_endpoints,1768
lre_top,exceptions,19
lre_top,hold_slack_ns,-0.08512
lre_top,max_delays_ns,1
lre_top,period_ns,1
lre_top,power_mw,328.912
lre_top,setup_slack_ns,-0.069726
lre_top,synth_cells,87521
lre_top,timed_endpoints,140601
lre_top,wire_length_um,1.80161e+06
