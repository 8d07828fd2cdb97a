name,figure,value
ibc_lane,bench_cycles_per_block,39
ibc_lane,bench_first_cost_cycles,25
ibc_lane,cell_area_um2,3868.82
ibc_lane,core_area_um2,14754.8
ibc_lane,die_area_um2,14886.5
ibc_lane,excepted_endpoints,0
ibc_lane,exceptions,1
ibc_lane,hold_slack_ns,0.005067
ibc_lane,period_ns,0.889
ibc_lane,power_mw,63.3602
ibc_lane,setup_slack_ns,0.019543
ibc_lane,synth_cells,22755
ibc_lane,timed_endpoints,17236
ibc_lane,wire_length_um,160789
