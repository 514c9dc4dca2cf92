# grazer_prach, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode off: resets come through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# Shift held off in functional mode. The flow leaves scan_en free so that
# shift paths get hold repair as well.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {bin_valid bin_data* bin_index* bin_antenna}]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Sample port
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.3 [get_ports smp_*]
set_input_delay {*}$core -min 0.0 [get_ports smp_*]

# Bin port
set_input_delay {*}$core -max 4.2 [get_ports bin_ready]
set_input_delay {*}$core -min 0.0 [get_ports bin_ready]
set_output_delay {*}$core -max 4.2 [get_ports {bin_valid bin_data* bin_index* bin_antenna}]
set_output_delay {*}$core -min 0.0 [get_ports {bin_valid bin_data* bin_index* bin_antenna}]

# Ring port
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 18.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Test access: chains 0 to 11 on clk_core, chain 12 on clk_ring. The scan
# enable is static in functional mode and its only budget is the shift mode's.
set_input_delay {*}$core 0.0 [get_ports scan_en]

# Where the flow leaves scan_en free, its setup is checked over two mission
# periods: it is static in functional mode and has 24 ns in shift. Hold stays
# in the launch cycle, so that shift paths still get hold repair.
if {[info exists ::flow_scan_free]} {
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -from [get_ports scan_en]
}

set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 3.3 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 3.3 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ring -max 16.0 [get_ports {scan_in[12]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[12]}]
set_output_delay {*}$ring -max 16.0 [get_ports {scan_out[12]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[12]}]

# Resets, each from its own clock's edge at the source. No reference pin here:
# the bound below ignores clock latency at the capture, so a launch counted
# from the registers' mean arrival would eat the whole bound.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]

# Resets are asynchronous at their ports and go only to their synchronizers'
# first stages, so they get a bound of half a core period and no hold check
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Ring and core meet only in four-phase handshakes: each request passes a
# two-flop synchronizer and its payload is held until the acknowledge comes
# back, so the payload needs a bound on its skew against the request, not a
# capture in one cycle. One core period bounds both directions.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
