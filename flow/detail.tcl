source flow/common.tcl
open_checkpoint 5_spares
estimate_parasitics -placement

# Electrical repair: ports, slew, capacitance, fanout, ties
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
detailed_placement
estimate_parasitics -placement

# Setup repair with the mission clock
repair_timing -setup -setup_margin $detail_setup_margin -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $detail_setup_margin -repair_tns 100 -skip_buffering
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage detail
save_checkpoint 6_detail
