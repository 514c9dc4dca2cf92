source flow/common.tcl
open_checkpoint 6_detail
estimate_parasitics -placement

if {[file exists flow/$level/cts_before.tcl]} { source flow/$level/cts_before.tcl }

# The kit's fanout limit of 8 binds the clock tree too
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -balance_levels -repair_clock_nets -apply_ndr none

if {[file exists flow/$level/cts_after.tcl]} { source flow/$level/cts_after.tcl }

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $build/reports/clock_skew.rpt
report_clock_latency > $build/reports/clock_latency.rpt

# Legalizing the tree's buffers moves some cells far, so their nets are
# repaired again before timing
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
save_checkpoint 7_cts
