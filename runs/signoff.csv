name,figure,value
chn,bench_cycles,97956
chn,bench_input_msps,562.4
chn,cell_area_um2,7888.25
chn,core_area_um2,16343.4
chn,die_area_um2,16957.8
chn,excepted_endpoints,1600
chn,exceptions,8
chn,hold_slack_ns,0.009011
chn,max_delays_ns,0.889
chn,period_ns,0.889
chn,power_mw,63.7817
chn,setup_slack_ns,0.029164
chn,synth_cells,45025
chn,timed_endpoints,36782
chn,wire_length_um,305730
