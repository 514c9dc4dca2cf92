name,figure,value
grazer_prach,bench_segment_cycles,4550
grazer_prach,cell_area_um2,632382
grazer_prach,core_area_um2,8.9816e+06
grazer_prach,die_area_um2,9.01777e+06
grazer_prach,excepted_endpoints,2196
grazer_prach,exceptions,16
grazer_prach,hold_slack_ns,0.059249
grazer_prach,max_delays_ns,42.333
grazer_prach,period_ns,8.333
grazer_prach,power_mw,179.326
grazer_prach,setup_slack_ns,0.539904
grazer_prach,synth_cells,15828
grazer_prach,timed_endpoints,24723
grazer_prach,wire_length_um,2.47977e+06
prach_tile,bench_segment_cycles,4550
prach_tile,cell_area_um2,447906
prach_tile,core_area_um2,670907
prach_tile,die_area_um2,680327
prach_tile,excepted_endpoints,0
prach_tile,exceptions,2
prach_tile,hold_slack_ns,0.04567
prach_tile,period_ns,8.333
prach_tile,power_mw,25.5523
prach_tile,setup_slack_ns,0.269208
prach_tile,synth_cells,35624
prach_tile,timed_endpoints,8394
prach_tile,wire_length_um,1.13625e+06
