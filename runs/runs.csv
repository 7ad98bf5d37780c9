run,taps,stage,cells,registers,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth_taps6,6,synthesis,40324,8222,6697.5,11,,,,,synth_taps
synth_taps8,8,synthesis,42129,8496,7191.0,1,,,,,synth_taps
synth_taps10,10,synthesis,45117,8774,7810.7,1,,,,,synth_taps
flow_taps8,8,detailed placement,44201,8496,8094,-167,-20684,-10,0.097,,synth_taps
