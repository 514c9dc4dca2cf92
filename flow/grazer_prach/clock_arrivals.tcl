# Clock arrivals at one corner in a session of its own, for the CTS stage:
# within the stage's session the estimates read some arrivals about 50% late.
# With global routing the wires take their detours round the SRAM rows, which
# placement estimates do not see.

source flow/common.tcl
source flow/grazer_prach/clock_tree.tcl
set corner [expr {[info exists ::env(ARRIVAL_CORNER)] ? $::env(ARRIVAL_CORNER) : "slow"}]
read_views $corner
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_routing_layers -signal $::route_layers -clock $::route_layers
set parasitics [expr {[info exists ::env(ARRIVAL_PARASITICS)] ? $::env(ARRIVAL_PARASITICS) : "placement"}]
if {$parasitics eq "global_routing"} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30
}
estimate_parasitics -$parasitics

set channel [open $::env(ARRIVAL_FILE).tmp w]
foreach term [clock_leaves [[ord::get_db_block] findNet clk_core] 0] {
  set kind [clock_sink_kind $term]
  set pin [get_pins [term_name $term]]
  puts $channel [list $kind [term_name $term] [get_property $pin arrival_max_rise]]
  if {$kind ne "gate"} continue
  foreach leaf [clock_leaves [output_net [$term getInst]]] {
    puts $channel [list gated [term_name $leaf] [get_property [get_pins [term_name $leaf]] arrival_max_rise] [term_name $term]]
  }
}
close $channel
file rename -force $::env(ARRIVAL_FILE).tmp $::env(ARRIVAL_FILE)
