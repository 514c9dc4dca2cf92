# Register clock arrivals of a checkpoint at one corner, placement parasitics
#   LEVEL=prach_tile THREADS=4 BUILD_DIR=build/prach_tile DB=7_cts CORNER=slow OUT=file \
#     openroad -no_init -no_splash -exit -threads 4 scripts/clock_arrivals.tcl
# OUT gets one line a register clock pin (pin, arrival in ns); the summary
# goes to the log.

source flow/common.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_views $corner
read_db $build/$::env(DB).odb
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_routing_layers -signal $::route_layers -clock $::route_layers
estimate_parasitics -placement

# Arrivals, midway between early and late, as the port budgets take them
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    lappend arrivals [list [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]]
  }
}
if {![llength $arrivals]} { error "clock_arrivals: no register clock pin has an arrival" }
set out [open $::env(OUT) w]
foreach entry [lsort -real -index 1 $arrivals] { puts $out [format "%s %.4f" {*}$entry] }
close $out

set times [lmap entry $arrivals { lindex $entry 1 }]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set slew 0
foreach entry $arrivals {
  set slew [expr {max($slew, [get_property [get_pins [lindex $entry 0]] slew_max])}]
}
puts [format "arrivals %s: %d registers, min %.3f mean %.3f max %.3f spread %.3f ns, slew up to %.3f ns" \
  $corner [llength $times] $low $mean $high [expr {$high - $low}] $slew]

# Tree cells
set buffers 0
set gates 0
set delays 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} { incr gates; continue }
  if {[string match sg13g2_dlygate* $master]} { incr delays; continue }
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || ![$cell is_buffer]} continue
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      incr buffers
    }
  }
}
puts "cells: $buffers clock buffers, $gates clock gates, $delays delay cells"

# Clock gates' enables
set enable_slack 1e3
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [sta::find_pin "[$inst getName]/GATE"]
  set enable_slack [expr {min($enable_slack, [get_property $pin slack_max])}]
}
puts [format "enables %s: worst setup slack %.3f ns" $corner $enable_slack]

puts [format "slack %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_power -corner $corner
report_check_types -max_slew -violators
