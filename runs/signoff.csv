name,figure,value
chn,bench_cycles,98282
chn,bench_input_msps,562.4
chn,cell_area_um2,7855.84
chn,core_area_um2,16343.4
chn,die_area_um2,16957.8
chn,excepted_endpoints,1596
chn,exceptions,8
chn,hold_slack_ns,0.009444
chn,max_delays_ns,0.889
chn,period_ns,0.889
chn,power_mw,63.7411
chn,setup_slack_ns,0.030773
chn,synth_cells,44596
chn,timed_endpoints,36914
chn,wire_length_um,311640
chn-eco,bench_cycles,98282
chn-eco,bench_input_msps,562.4
chn-eco,cell_area_um2,7883.64
chn-eco,core_area_um2,16343.4
chn-eco,die_area_um2,16957.8
chn-eco,excepted_endpoints,1596
chn-eco,exceptions,8
chn-eco,hold_slack_ns,0.009433
chn-eco,max_delays_ns,0.889
chn-eco,period_ns,0.889
chn-eco,power_mw,63.7637
chn-eco,setup_slack_ns,0.03085
chn-eco,synth_cells,44822
chn-eco,timed_endpoints,36914
chn-eco,wire_length_um,322033
