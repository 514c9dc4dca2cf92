# prach_tile settings by stage

set top prach_tile
set clock_period 8.333
set constraints constraints/prach_tile_func.sdc
set macros {}

# Synthesis
set synth_flatten 1

# Floorplan
set die_width 837.12
set die_height 812.7
set core_inset {1.92 3.78}
set target_utilization 0.58
set max_utilization 0.75
set pin_layer Metal4
set pin_pitch 2.4
set pin_depth 1.0
set signal_layers Metal1-Metal4
set route_layers Metal2-Metal4

# Power grid: a Metal5 strap over every rail, and Metal4 columns that join
# the rails, alternating VDD and VSS
set strap_width 1.6
set column_width 0.8
set column_pitch 24.0

# Placement
set place_density 0.70
set scan_chains 2

# Setup margins on estimated parasitics. At the slow corner the estimates
# read the tile about 0.35 ns worse than its extraction (a trial: +0.003 ns
# at global route, +0.353 ns extracted after routing), so a margin of -0.15
# stands for about +0.2 ns at sign-off, and the post-route repair on
# extracted parasitics takes it the rest of the way
set detail_setup_margin -0.1
set cts_setup_margin -0.15

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# Clock gates cloned per group of registers, one gate for each group
set cts_gate_master sg13g2_slgcp_1
set cts_gate_cluster_size 8
set cts_gate_buffer sg13g2_buf_8
set cts_enable_buffer sg13g2_buf_4

# Early branches padded, one buffer a round, until the registers' arrivals at
# the slow corner spread over at most cts_spread_target
set cts_spread_target 0.3
set cts_pad_buffer sg13g2_buf_2
set cts_pad_delay 0.12
set cts_pad_margin 0.05
set cts_pad_rounds 4

# Routing: Metal2 carries the cells' pins, so global routing leaves most of it free
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15}

# Setup at global route, and again by sizing after the antenna diodes'
# legalization
set groute_setup_margin -0.2
set late_setup_margin -0.2

# Post-route repair against extracted parasitics, scaled for each corner
# as sign-off scales them
set postroute_setup_margin 0.22
set postroute_repair_design 0
set postroute_hold_margin 0.05
set postroute_rounds 1
set postroute_clock_slew 0.18
set postroute_data_slew 0.75

# Spare cells
set spare_mix {sg13g2_inv_2 1 sg13g2_buf_2 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1
  sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_sdfrbpq_1 1}
set spare_tie sg13g2_tielo
# One tie for each spare cell, shared by its inputs (the tie nets were read
# whole by sign-off in trial T9, runs/tile_recovery_1.3.rst)
set spare_tie_per cell
set spare_pitch 119.0
set spare_reach 100.0
set spare_share {0.01 0.02}
set spare_where core

# Sizing down for power at global route (flow/downsize.tcl): combinational
# cells whose estimated setup slack is at least this much, in
# batches whose parasitics are estimated again, with output slews kept under
# downsize_max_slew (trials T13a to T13c, runs/tile_recovery_1.3.rst)
set groute_downsize_slack 0.25
set downsize_max_slew 0.4
set downsize_batch 20
