# Post-route repair on the routed, antenna-repaired database: slew,
# capacitance, setup and hold against extracted parasitics with the corners'
# capacitance scaling, then an incremental route of the nets that changed and
# antenna repair of the result. The extraction runs in a session of its own
# (flow/extract.tcl), since it drops the router's patches.

source flow/common.tcl
set ::clock_tree_built 1
set spef $build/postroute
proc extract_routed {name} {
  exec env EXTRACT_DB=$name EXTRACT_SPEF=$::spef openroad -no_init -no_splash -exit \
    -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
}
proc read_routed_parasitics {} {
  foreach corner $::flow_corners { read_spef -corner $corner $::spef.$corner.spef }
}

extract_routed 10_antenna
open_checkpoint 10_antenna
read_routed_parasitics
report_stage postroute_before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]] }

# Repairs with the guides of a fresh global route kept up to date
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $postroute_setup_margin -repair_tns 100 -skip_gate_cloning
remove_buffer_chains
repair_timing -hold -hold_margin $postroute_hold_margin
detailed_placement

# Nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
puts "postroute: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_postroute.rpt
detailed_route -output_drc $build/reports/postroute_drc.rpt -droute_end_iter 64 -verbose 1

# The rerouted nets may break the antenna rule again
for {set round 1} {$round <= 2} {incr round} {
  if {![check_antennas -report_file $build/reports/antenna_postroute_$round.rpt]} break
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route -output_drc $build/reports/postroute_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/antenna_postroute.rpt

save_checkpoint 10_postroute

# The result as extracted, for the report; the checkpoint is already saved
extract_routed 10_postroute
read_routed_parasitics
report_stage postroute
