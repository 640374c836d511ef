name,figure,value
hpt_lane,bench_cycles,38789
hpt_lane,bench_line_gbps,39.816
hpt_lane,cell_area_um2,5457.31
hpt_lane,core_area_um2,8957.95
hpt_lane,die_area_um2,9373.19
hpt_lane,excepted_endpoints,160
hpt_lane,exceptions,32
hpt_lane,hold_slack_ns,0.009966
hpt_lane,max_delays_ns,0.6
hpt_lane,period_ns,0.941
hpt_lane,power_mw,16.6289
hpt_lane,setup_slack_ns,0.004178
hpt_lane,synth_cells,28338
hpt_lane,timed_endpoints,28512
hpt_lane,wire_length_um,249295
hpt_top,bench_cycles,38789
hpt_top,bench_line_gbps,39.816
hpt_top,cell_area_um2,2985.15
hpt_top,core_area_um2,101617
hpt_top,die_area_um2,104568
hpt_top,excepted_endpoints,188
hpt_top,exceptions,28
hpt_top,hold_slack_ns,0.007226
hpt_top,max_delays_ns,0.6
hpt_top,period_ns,0.941
hpt_top,power_mw,200.107
hpt_top,setup_slack_ns,0.020865
hpt_top,synth_cells,16659
hpt_top,timed_endpoints,17414
hpt_top,wire_length_um,412507
hpt_top_eco,bench_cycles,38789
hpt_top_eco,bench_line_gbps,39.816
hpt_top_eco,cell_area_um2,3069.03
hpt_top_eco,core_area_um2,101411
hpt_top_eco,die_area_um2,104364
hpt_top_eco,excepted_endpoints,188
hpt_top_eco,exceptions,28
hpt_top_eco,hold_slack_ns,0.008546
hpt_top_eco,max_delays_ns,0.6
hpt_top_eco,period_ns,0.941
hpt_top_eco,power_mw,202.254
hpt_top_eco,setup_slack_ns,0.011715
hpt_top_eco,synth_cells,16659
hpt_top_eco,timed_endpoints,17414
hpt_top_eco,wire_length_um,438636
