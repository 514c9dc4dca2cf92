# Clock figures of grazer_prach at one corner, in a session of its own:
#   LEVEL=grazer_prach BUILD_DIR=build/grazer_prach DB=7_cts CORNER=slow PARASITICS=placement \
#     openroad -no_init -no_splash -exit -threads 6 flow/clock_report.tcl

source flow/common.tcl
source flow/grazer_prach/clock_tree.tcl
set corner $::env(CORNER)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$corner ni {slow typ fast}} { error "clock report: corner $corner is not slow, typ or fast" }
if {$parasitics ni {placement global_routing}} { error "clock report: parasitics $parasitics unknown" }
read_views $corner
read_db $build/$::env(DB).odb
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_routing_layers -signal $::route_layers -clock $::route_layers
estimate_parasitics -$parasitics
set block [ord::get_db_block]

proc ns {value} { return [format %.3f $value] }
proc arrival {term} { return [get_property [get_pins [term_name $term]] arrival_max_rise] }
proc stats {values} {
  if {![llength $values]} { error "clock report: no values" }
  return [list [ns [tcl::mathfunc::min {*}$values]] [ns [mean $values]] [ns [tcl::mathfunc::max {*}$values]]]
}

puts "clock report: $::env(DB), $corner corner, $parasitics parasitics"

# Block registers, tiles and SRAMs on clk_core
set registers {}
set gated {}
set tiles {}
set srams {}
foreach term [clock_leaves [$block findNet clk_core]] {
  switch [clock_sink_kind $term] {
    register { lappend registers [arrival $term] }
    tile { lappend tiles $term }
    sram { lappend srams $term }
  }
}
lassign [stats $registers] low average high
puts "registers: [llength $registers], latency min $low mean $average max $high ns, spread [ns [expr {$high - $low}]]"
set sorted [lsort -real $registers]
set count [llength $sorted]
puts "registers: 1% to 99% [ns [lindex $sorted [expr {$count / 100}]]] to [ns [lindex $sorted [expr {$count * 99 / 100}]]] ns"

lassign [tile_tree_latency $corner] tile_min tile_max
set tile_mean [expr {($tile_min + $tile_max) / 2}]
puts "tile latency from its Liberty: [ns $tile_min] to [ns $tile_max] ns"
foreach term $tiles {
  set pin [arrival $term]
  puts [format "tile %-8s pin %s, registers %s to %s, mean %+.3f ns from the block's mean" [[$term getInst] getName] \
    [ns $pin] [ns [expr {$pin + $tile_min}]] [ns [expr {$pin + $tile_max}]] [expr {$pin + $tile_mean - $average}]]
}
foreach term $srams {
  set pin [arrival $term]
  puts [format "sram %-44s %s, %+.3f ns from the block's mean" [term_name $term] [ns $pin] [expr {$pin - $average}]]
}

# Registers on bin port paths
set port_registers {}
set outputs [get_ports {bin_valid bin_data* bin_index* bin_antenna}]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
  lappend port_registers [get_cells -of_objects [get_property $path startpoint]]
}
foreach path [find_timing_paths -from [get_ports bin_ready] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  lappend port_registers [get_cells -of_objects [get_property $path endpoint]]
}
set offsets {}
foreach cell [lsort -unique [lmap cell $port_registers { get_full_name $cell }]] {
  set clock [sta::find_pin $cell/CLK]
  if {$clock eq "NULL" || [sta::find_pin $cell/GCLK] ne "NULL"} continue
  lappend offsets [expr {[get_property $clock arrival_max_rise] - $average}]
}
lassign [stats $offsets] low mean high
puts "bin port registers: [llength $offsets], from $low to $high ns of the block's mean"
set worst [lindex [find_timing_paths -to $outputs -path_delay max] 0]
puts "bin outputs: worst setup slack [ns [get_property $worst slack]] ns"

# Cells of the clock trees and of hold repair
set repeaters 0
set gates 0
foreach clock {clk_core clk_ring} {
  foreach net [clock_nets [$block findNet $clock]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[is_clock_repeater [[$driver getInst] getMaster]]} { incr repeaters }
  }
}
set hold 0
set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { incr hold }
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { incr delay_cells }
}
puts "cells: $repeaters clock buffers, $hold hold buffers, $delay_cells delay cells"

puts "timing: setup WNS [ns [sta::worst_slack -max]] ns, TNS [ns [sta::total_negative_slack -max]] ns, hold WNS [ns [sta::worst_slack -min]] ns"

if {$corner eq "typ"} {
  report_power -corner typ
}
