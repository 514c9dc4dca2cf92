name,figure,value
prach_tile,bench_segment_cycles,4550
prach_tile,cell_area_um2,431865
prach_tile,core_area_um2,670907
prach_tile,die_area_um2,680327
prach_tile,excepted_endpoints,0
prach_tile,exceptions,2
prach_tile,hold_slack_ns,0.065797
prach_tile,period_ns,8.333
prach_tile,power_mw,25.1185
prach_tile,setup_slack_ns,0.547346
prach_tile,synth_cells,35624
prach_tile,timed_endpoints,7952
prach_tile,wire_length_um,1.07168e+06
