name,figure,value
lre_lane,bench_apply_beats_per_kcycle,1928
lre_lane,bench_swap_page_cycles,256
lre_lane,cell_area_um2,4522.75
lre_lane,core_area_um2,21208.7
lre_lane,die_area_um2,21843.4
lre_lane,excepted_endpoints,0
lre_lane,exceptions,3
lre_lane,hold_slack_ns,-0.014545
lre_lane,period_ns,1
lre_lane,power_mw,69.1317
lre_lane,setup_slack_ns,-0.020211
lre_lane,synth_cells,26228
lre_lane,timed_endpoints,24783
lre_lane,wire_length_um,431078
