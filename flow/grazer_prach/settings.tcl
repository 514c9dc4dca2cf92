# grazer_prach settings by stage

set top grazer_prach
set clock_period 8.333
set constraints constraints/grazer_prach_func.sdc
set tile prach_tile
set sample_buffer RM_IHPSG13_2P_256x32_c2_bm_bist
set twiddle_table RM_IHPSG13_1P_256x32_c2_bm_bist
set bank RM_IHPSG13_1P_512x64_c2_bm_bist
set macros [list $tile $sample_buffer $twiddle_table $bank]

# Synthesis
set synth_flatten 1
# Registers that the specification has once per tile (the feeder's stall and
# broadcast control, the tile resets); synthesis would merge the equal copies
set synth_kept_registers {w:u_feeder.stall w:u_feeder.bc_stall w:u_feeder.bc_valid w:u_feeder.bc_first w:u_feeder.bc_last w:gen_tile_reset*reset_stage}
# Six copies of each, the feeder's own stall and the six tile reset flops
set synth_kept_flops 31

# Floorplan, from the tile's outline: three tiles and two channels wide, plus
# a margin, and four thirds of that for the whole width
# The core is inset by four sites and a row, so that the outer rows' cells,
# rails and the straps' vias lie within the die
set core_inset {1.92 3.78}
set max_utilization 0.70
set channel 35.0
set east_margin 20.0
set south_band 130.0
set central_channel 240.0
set west_gap 15.0
set bank_start 1100.0
set bank_gap 40.0
set macro_halo 10.0
set pin_pitch 4.8
set signal_layers Metal1-Metal5
set route_layers Metal2-Metal5

# Power grid
set rail_strap_pitch 75.6
# Metal5 straps centred midway between two rails, 0.78 um from the Metal5
# pads of both rails' via stacks. Nearer than 0.24 um they break M5.e, which
# the kit's deck does not measure between two wide shapes.
set rail_strap_offset 9.45
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 15.0
set macro_strap_width 1.6
set macro_strap_pitch 20.16

# Placement
set place_density 0.60
set scan_chains 13

# Spare cells
set spare_mix {sg13g2_inv_2 1 sg13g2_buf_2 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1
  sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_sdfrbpq_1 1}
set spare_tie sg13g2_tielo
# One tie for each spare input, as since release 1.1
set spare_tie_per pin
set spare_pitch 250.0
set spare_reach 150.0
set spare_share {0.01 0.02}
set spare_where registers
set spare_cover 130.0

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
# Own trunk and tile chains: one buffer every this many um
set clock_trunk_step 500
# The SRAMs clock their inputs late (hold 0.7 to 1.4 ns), so their clock pins
# lead the registers by this much (ns, slow corner). The plan allows 0.5, and
# a lead of 0.45 came out at 0.50 after global routing.
set sram_clock_lead 0.4
# Padding on the clock: the cell and its delay at the slow corner (ns)
set clock_pad_cell sg13g2_buf_2
set clock_pad_delay 0.12
# Rounds of measurement, the last only reports, with these parasitics
set clock_balance_rounds 4
set clock_balance_parasitics global_routing
# The free registers are split by x into this many trees
set clock_register_regions 4

# Routing: Metal2 carries the cells' pins, so global routing leaves most of it free
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Hold again after the antenna diodes, with a margin for extraction
set late_hold_margin 0.1

# Setup margins of the repairs on estimated parasitics (the tree's is in
# its own stage script)
set detail_setup_margin 0.1
set groute_setup_margin 0.1

# Post-route repair against extracted parasitics, scaled for each corner
set postroute_setup_margin 0.05
set postroute_hold_margin 0.05
set postroute_rounds 2
# No buffering after routing, as in the tile. repair_design counts the
# antenna diodes against the kit's default fanout limit of 8, which sign-off
# does not, so nearly all of its buffers there served no limit. One of them,
# a sg13g2_buf_1 beside its driver with 0.37 pF of new wire to loads 800 um
# away, took the seed bus to -1.53 ns. Slew and capacitance are left to the
# sizing of each round and the capacitance ECO.
set postroute_repair_design 0
set postroute_clock_slew 0.18
set postroute_data_slew 0.75
