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
chn_1250,bench_cycles,98278
chn_1250,bench_input_msps,625
chn_1250,cell_area_um2,8030.33
chn_1250,core_area_um2,16343.4
chn_1250,die_area_um2,16957.8
chn_1250,excepted_endpoints,1596
chn_1250,exceptions,8
chn_1250,hold_slack_ns,0.009619
chn_1250,max_delays_ns,0.8
chn_1250,period_ns,0.8
chn_1250,power_mw,71.6019
chn_1250,setup_slack_ns,0.027519
chn_1250,synth_cells,46162
chn_1250,timed_endpoints,36914
chn_1250,wire_length_um,321350
chn_compact,bench_cycles,98282
chn_compact,bench_input_msps,562.4
chn_compact,cell_area_um2,7894.88
chn_compact,core_area_um2,13631
chn_compact,die_area_um2,14192.8
chn_compact,excepted_endpoints,1596
chn_compact,exceptions,8
chn_compact,hold_slack_ns,0.00691
chn_compact,max_delays_ns,0.889
chn_compact,period_ns,0.889
chn_compact,power_mw,64.1756
chn_compact,setup_slack_ns,0.023439
chn_compact,synth_cells,44822
chn_compact,timed_endpoints,36914
chn_compact,wire_length_um,304508
chn_compact-eco,bench_cycles,98282
chn_compact-eco,bench_input_msps,562.4
chn_compact-eco,cell_area_um2,7894.88
chn_compact-eco,core_area_um2,13631
chn_compact-eco,die_area_um2,14192.8
chn_compact-eco,excepted_endpoints,1596
chn_compact-eco,exceptions,8
chn_compact-eco,hold_slack_ns,0.006909
chn_compact-eco,max_delays_ns,0.889
chn_compact-eco,period_ns,0.889
chn_compact-eco,power_mw,64.1758
chn_compact-eco,setup_slack_ns,0.023439
chn_compact-eco,synth_cells,44992
chn_compact-eco,timed_endpoints,36914
chn_compact-eco,wire_length_um,304554
