# One round of the block's post-route repair (flow/postroute.tcl): reads
# ROUND_IN with the parasitics extracted from it, repairs, routes the changed
# nets again, repairs antennas and saves ROUND_OUT.

source flow/common.tcl
set ::clock_tree_built 1
set round $::env(ROUND)
open_checkpoint $::env(ROUND_IN)
foreach corner $flow_corners { read_spef -corner $corner $::env(ROUND_SPEF).$corner.spef }
report_stage postroute_${round}_before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]] }

# Electrical repair here holds the kit's limits only, not the flow's tighter
# slew, so that few nets are new; the antenna diodes count as loads here but
# not in sign-off's fanout limit, which the earlier stages met before the
# diodes came
set_max_fanout 1000 [current_design]
set_max_transition 10.0 [current_design]

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
if {$round == 1} { repair_design -slew_margin 10 -cap_margin 10 }
# Setup by sizing only, so that every net keeps its extracted wires: a first
# trial that also buffered went from -0.37 to -2.08 ns once the new nets were
# routed and extracted
repair_timing -setup -setup_margin $postroute_setup_margin -repair_tns 100 -skip_gate_cloning \
  -skip_buffering -skip_pin_swap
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
puts "postroute round $round: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_postroute_$round.rpt
detailed_route -output_drc $build/reports/postroute_${round}_drc.rpt -droute_end_iter 64 -verbose 1

# The rerouted nets may break the antenna rule again
for {set pass 1} {$pass <= 2} {incr pass} {
  if {![check_antennas -report_file $build/reports/antenna_postroute_${round}_$pass.rpt]} break
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route -output_drc $build/reports/postroute_${round}_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/antenna_postroute_$round.rpt

save_checkpoint $::env(ROUND_OUT)
