name,figure,value
grazer_prach,bench_segment_cycles,4550
grazer_prach,cell_area_um2,719923
grazer_prach,core_area_um2,8.9816e+06
grazer_prach,die_area_um2,9.01777e+06
grazer_prach,excepted_endpoints,2342
grazer_prach,exceptions,16
grazer_prach,hold_slack_ns,0.029291
grazer_prach,max_delays_ns,42.333
grazer_prach,period_ns,8.333
grazer_prach,power_mw,179.488
grazer_prach,setup_slack_ns,0.416718
grazer_prach,synth_cells,19039
grazer_prach,timed_endpoints,27892
grazer_prach,wire_length_um,2.76672e+06
prach_tile,bench_segment_cycles,4550
prach_tile,cell_area_um2,440075
prach_tile,core_area_um2,670907
prach_tile,die_area_um2,680327
prach_tile,excepted_endpoints,0
prach_tile,exceptions,2
prach_tile,hold_slack_ns,0.042714
prach_tile,period_ns,8.333
prach_tile,power_mw,25.4195
prach_tile,setup_slack_ns,0.256935
prach_tile,synth_cells,35624
prach_tile,timed_endpoints,8394
prach_tile,wire_length_um,1.11408e+06
