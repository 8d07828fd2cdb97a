name,figure,value
ibc_lane,bench_cycles_per_block,40
ibc_lane,bench_first_cost_cycles,25
ibc_lane,cell_area_um2,3868.82
ibc_lane,core_area_um2,14754.8
ibc_lane,die_area_um2,14886.5
ibc_lane,excepted_endpoints,0
ibc_lane,exceptions,1
ibc_lane,hold_slack_ns,0.005067
ibc_lane,period_ns,0.889
ibc_lane,power_mw,63.3744
ibc_lane,setup_slack_ns,0.019543
ibc_lane,synth_cells,22755
ibc_lane,timed_endpoints,17236
ibc_lane,wire_length_um,160789
ibc_lane_eco,bench_cycles_per_block,40
ibc_lane_eco,bench_first_cost_cycles,25
ibc_lane_eco,cell_area_um2,3894.49
ibc_lane_eco,core_area_um2,14754.8
ibc_lane_eco,die_area_um2,14886.5
ibc_lane_eco,excepted_endpoints,0
ibc_lane_eco,exceptions,1
ibc_lane_eco,hold_slack_ns,0.005711
ibc_lane_eco,period_ns,0.889
ibc_lane_eco,power_mw,63.461
ibc_lane_eco,setup_slack_ns,0.025296
ibc_lane_eco,synth_cells,22807
ibc_lane_eco,timed_endpoints,17316
ibc_lane_eco,wire_length_um,167267
ibc_search,bench_cycles_per_block,40
ibc_search,bench_first_cost_cycles,25
ibc_search,cell_area_um2,6590.39
ibc_search,core_area_um2,169695
ibc_search,die_area_um2,170240
ibc_search,excepted_endpoints,220
ibc_search,exceptions,7
ibc_search,hold_slack_ns,0.002309
ibc_search,max_delays_ns,2.667
ibc_search,period_ns,0.889
ibc_search,power_mw,538.512
ibc_search,setup_slack_ns,0.005859
ibc_search,synth_cells,27163
ibc_search,timed_endpoints,34832
ibc_search,wire_length_um,977954
ibc_search_eco,bench_cycles_per_block,40
ibc_search_eco,bench_first_cost_cycles,25
ibc_search_eco,cell_area_um2,6623.29
ibc_search_eco,core_area_um2,169695
ibc_search_eco,die_area_um2,170240
ibc_search_eco,excepted_endpoints,224
ibc_search_eco,exceptions,7
ibc_search_eco,hold_slack_ns,0.005848
ibc_search_eco,max_delays_ns,2.667
ibc_search_eco,period_ns,0.889
ibc_search_eco,power_mw,539.264
ibc_search_eco,setup_slack_ns,0.002913
ibc_search_eco,synth_cells,27041
ibc_search_eco,timed_endpoints,34864
ibc_search_eco,wire_length_um,980514
