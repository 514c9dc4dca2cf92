source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint 7_cts

if {[file exists flow/$level/groute_before.tcl]} { source flow/$level/groute_before.tcl }

# An incremental route can end in GRT-0229 (an edge's usage read as 65535),
# as one tile build did after setup repair. The nets are then routed afresh.
proc end_incremental_route {report} {
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    puts "groute: incremental route failed ($message), routing every net again"
    global_route -congestion_iterations 30 -congestion_report_file $report -verbose
  }
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair against the routes' parasitics, keeping the routes up to date
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
remove_buffer_chains
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05
detailed_placement
end_incremental_route $build/reports/congestion_repair.rpt

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10

# The diodes and their legalization move cells after the repairs, which left
# hold misses of up to 0.09 ns in the block and cost the tile setup slack,
# so setup (by sizing, which moves few cells) and hold are repaired once more
# where the settings ask for it
estimate_parasitics -global_routing
if {[info exists late_setup_margin] || [info exists late_hold_margin]} {
  global_route -start_incremental
  if {[info exists late_setup_margin]} {
    repair_timing -setup -setup_margin $late_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning
  }
  if {[info exists late_hold_margin]} { repair_timing -hold -hold_margin $late_hold_margin }
  detailed_placement
  end_incremental_route $build/reports/congestion_late.rpt
  estimate_parasitics -global_routing
}

# Cells with slack to spare are sized down for power, where the settings ask
# for it (flow/downsize.tcl)
if {[info exists groute_downsize_slack]} {
  source flow/downsize.tcl
  global_route -start_incremental
  downsize_for_power $groute_downsize_slack $downsize_max_slew $build/reports/downsize_limits.rpt
  detailed_placement
  end_incremental_route $build/reports/congestion_downsize.rpt
  estimate_parasitics -global_routing
}

report_stage groute
save_checkpoint 8_groute
