name,figure,value
chn,bench_cycles,97956
chn,bench_input_msps,562.4
chn,cell_area_um2,7854.93
chn,core_area_um2,16343.4
chn,die_area_um2,16957.8
chn,excepted_endpoints,1600
chn,exceptions,8
chn,hold_slack_ns,0.009138
chn,max_delays_ns,0.889
chn,period_ns,0.889
chn,power_mw,63.9241
chn,setup_slack_ns,0.024488
chn,synth_cells,45025
chn,timed_endpoints,36862
chn,wire_length_um,318011
