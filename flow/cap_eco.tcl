# Capacitance ECO on the filled, routed block: an output still loaded past
# its capacitance limit after the post-route rounds, whose driver has no
# larger size of its function, gets a buffer beside it that takes its net
# over. Only the driver's net and the new one are routed again, and the fill
# is placed again around the buffers.

source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint 11_fill
foreach corner $flow_corners { read_spef -corner $corner $build/postroute_final.$corner.spef }
report_stage cap_eco_before

set block [ord::get_db_block]
set cap_report $build/reports/cap_eco_violators.rpt
report_check_types -max_capacitance -violators > $cap_report
set pins {}
set in [open $cap_report r]
while {[gets $in line] >= 0} {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
}
close $in

# The buffer sits on the driver, so the old net keeps its wires up to the
# loads and the new one is a stub
set buffered 0
set touched {}
remove_fillers
global_route -start_incremental
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  set inner [odb::dbNet_create $block "cap_eco_net_[incr buffered]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "cap_eco_buffer_$buffered"]
  $term disconnect
  $term connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  lassign [$term getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched [$inner getName] $inner
  puts "cap_eco: $name buffered by cap_eco_buffer_$buffered"
}
puts "cap_eco: $buffered outputs buffered"
global_connect

# Only the new buffers move in legalisation
set fixed {}
foreach inst [$block getInsts] {
  if {[string match cap_eco_buffer_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }

dict for {name net} $touched { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
puts "cap_eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_cap_eco.rpt
detailed_route -output_drc $build/reports/cap_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/antenna_cap_eco.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

report_stage cap_eco
save_checkpoint 11_cap_eco
