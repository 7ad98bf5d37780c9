run,taps,stage,cells,registers,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth_taps6,6,synthesis,40324,8222,6697.5,11,,,,,synth_taps
synth_taps8,8,synthesis,42129,8496,7191.0,1,,,,,synth_taps
synth_taps10,10,synthesis,45117,8774,7810.7,1,,,,,synth_taps
flow_taps8,8,detailed placement,44201,8496,8094,-167,-20684,-10,0.097,,synth_taps
place_base,10,detailed placement,50042,8774,8744,-200,-29467,-10,0.097,,place_repair
place_repair_rvt,10,detailed placement,50652,8774,8828,52,0,-10,0.097,,place_repair
place_repair,10,detailed placement,50295,8774,8812,57,0,-10,0.096,,place_repair
place_repair_keep,10,detailed placement,51373,8774,8883,54,0,-10,0.096,,place_repair
place_select_wire100,10,detailed placement,51140,8808,8899,66,0,-10,0.097,,place_select
place_select_number,10,detailed placement,50909,8808,8892,67,0,-10,0.097,,place_select
place_select,10,detailed placement,51570,8816,8965,66,0,-10,0.096,,place_select
cts,10,clock tree,48713,8816,7638.0,57,0,-53,,,route_first
cts_repair,10,repair after the tree,50151,8816,7751.3,23,0,8,,,route_first
route,10,detailed route,51058,8816,7830.5,21,0,0.3,0,0,route_first
eco,10,routed ECO,51822,8816,7888.2,21,0,8.9,0,0,route_first
signoff_first,10,whole sign-off,51822,8816,7888.2,29.2,0,9.0,0,0,route_first
signoff_record,10,whole sign-off (--record),51822,8816,7888.2,29.2,0,9.0,0,0,route_first
freeze_place,10,detailed placement,47657,8837,,44.1,0,-9.9,,,route_freeze
freeze_route,10,detailed route,51053,8837,7798.6,19.8,0,3.9,0,0,route_freeze
freeze_eco,10,routed ECO,51786,8837,7854.9,19.8,0,9.7,0,0,route_freeze
signoff_freeze,10,whole sign-off (--record),51786,8837,7854.9,24.5,0,9.1,0,0,route_freeze
review_place,10,detailed placement,47695,8851,,64.7,0,-9.9,,,route_review
review_route,10,detailed route,50636,8851,7804.9,21.2,0,6.1,0,0,route_review
review_eco,10,routed ECO,51399,8851,7861.6,21.0,0,9.8,0,0,route_review
signoff_review,10,whole sign-off (--record),51399,8851,7861.6,25.9,0,9.5,0,0,route_review
ports_place,10,detailed placement,47084,8851,,48.0,0,-9.9,,,route_ports
ports_route,10,detailed route,50319,8851,7831.0,21.3,0,-3.6,0,0,route_ports
ports_eco,10,routed ECO,51056,8851,7887.8,21.4,0,10.1,0,0,route_ports
signoff_ports,10,whole sign-off (--record),51056,8851,7887.8,27.6,0,9.6,0,0,route_ports
closure_place,10,detailed placement,47364,8851,,51.7,0,-9.9,,,route_closure
closure_route,10,detailed route,50350,8851,7809.1,25.0,0,3.6,0,0,route_closure
closure_eco,10,routed ECO,50966,8851,7855.2,25.0,0,10.0,0,0,route_closure
signoff_closure,10,whole sign-off (--record),50966,8851,7855.2,30.5,0,9.6,0,0,route_closure
release_route,10,detailed route,50350,8851,7809.1,25.1,0,3.6,0,0,release_1_0
release_eco,10,routed ECO,50976,8851,7855.8,25.1,0,9.9,0,0,release_1_0
signoff_release,10,whole sign-off (--record),50976,8851,7855.8,30.8,0,9.4,0,0,release_1_0
release_1_0,10,whole sign-off (--release),50976,8851,7855.8,30.8,0,9.4,0,0,release_1_0
eco_patch,10,routed ECO of release 1.1,51254,8851,7883.6,25.1,0,9.9,0,0,eco_1_1
signoff_eco,10,whole sign-off of chn-eco (--record),51254,8851,7883.6,30.9,0,9.4,0,0,eco_1_1
eco_faults,10,faults of chn-eco (--only faults),,,,,,,,,eco_1_1
eco_drc,10,DRC draws of chn-eco (--only drc),,,,,,,,0,eco_1_1
release_1_1,10,whole sign-off of chn-eco (--release),51254,8851,7883.6,30.9,0,9.4,0,0,eco_1_1
grade_released_netlist,10,release 1.1 netlist at 800 ps to tree repair,52169,8851,7964.1,19.7,0,8.0,,,grade_1250
grade_route,10,routed grade with the ECO stage (flow timing),53072,8851,8030.3,21.3,0,10.1,0,0,grade_1250
grade_first_signoff,10,whole sign-off of chn_1250 with moved north pins (FAIL frozen),53219,8851,8055.7,23.1,0,8.9,0,0,grade_1250
signoff_grade,10,whole sign-off of chn_1250 (--record),53072,8851,8030.3,27.5,0,9.6,0,0,grade_1250
eco_drc_more,10,further DRC draws of chn-eco (--only drc; seeds 23 to 26; 42; 47; 90),,,,,,,,0,eco_1_1
grade_drc,10,DRC draws of chn_1250 (--only drc; GRADE_DRC_SEEDS),,,,,,,,0,grade_1250
release_1_2,10,whole sign-off of chn_1250 (--release),53072,8851,8030.3,27.5,0,9.6,0,0,grade_1250
compact_place,10,detailed placement of chn_compact (kept floorplan),47911,8911,8923,32.4,0,-9.9,0.098,,compact
compact_route_global,10,global route of chn_compact before the tree,47911,8911,8923,29.4,0,,0,,compact
compact_route,10,routed chn_compact with the ECO stage (flow timing),51521,8911,7894.9,17.6,0,9.0,0,0,compact
signoff_compact,10,whole sign-off of chn_compact (--record),51521,8911,7894.9,23.4,0,6.9,0,0,compact
compact_first_plan,10,global route of chn_compact as first planned (not routed further),47987,8911,8935,48.6,0,,0,,compact
eco_drc_screen,10,screened DRC draws of chn-eco (--only drc; seeds 102 to 170; 169 kept),,,,,,,,0,eco_1_1
grade_drc_screen,10,screened DRC draws of chn_1250 (--only drc; seeds 27 to 84; 169 to 173; 300 to 307; 7 kept),,,,,,,,0,grade_1250
compact_drc,10,DRC draws of chn_compact (--only drc; seeds 1 to 8),,,,,,,,0,compact
compact_drc_screen,10,screened DRC draws of chn_compact (--only drc; seeds 9 to 12 kept),,,,,,,,0,compact
release_1_3,10,whole sign-off of chn_compact (--release),51521,8911,7894.9,23.4,0,6.9,0,0,compact
fix_route,10,metal-only fix routed on release 1.3 (flow timing),51521,8911,7894.9,17.6,0,9.0,0,0,fix_1_4
signoff_fix,10,whole sign-off of chn_compact-eco (--record),51521,8911,7894.9,23.4,0,6.9,0,0,fix_1_4
fix_drc,10,DRC draws of chn_compact-eco (--only drc; seeds 2 and 4),,,,,,,,0,fix_1_4
release_1_4,10,whole sign-off of chn_compact-eco (--release),51521,8911,7894.9,23.4,0,6.9,0,0,fix_1_4
compact_drc_more,10,screened DRC draws of chn_compact (--only drc; seeds 13 to 185; 14 kept; 150 of 150 windows judged),,,,,,,,0,fix_1_4
grade_drc_more,10,screened DRC draws of chn_1250 (--only drc; seeds 85 to 262; 308 to 348; 183 kept; 175 of 176 windows judged),,,,,,,,0,fix_1_4
