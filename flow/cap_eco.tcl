# Capacitance and slew ECO on the filled, routed block: an output still
# loaded past its capacitance limit after the post-route rounds, whose driver
# has no larger size of its function, and a tile output whose net has a load
# pin past its slew limit, get a buffer beside them that takes the net over.
# Only the driver's net and the new one are routed again, and the fill is
# placed again around the buffers.

source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint 11_fill
foreach corner $flow_corners { read_spef -corner $corner $build/postroute_final.$corner.spef }
report_stage cap_eco_before

set block [ord::get_db_block]
proc violators {report args} {
  report_check_types {*}$args -violators > $report
  set pins {}
  set in [open $report r]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  close $in
  return $pins
}
set pins [violators $build/reports/cap_eco_violators.rpt -max_capacitance]

# A load past its slew limit behind a tile output, which can't be sized,
# names that output. Without buffering in the post-route rounds, a tile
# output with 1.3 mm of wire reached 2.80 ns against 2.51 at slow.
foreach name [violators $build/reports/cap_eco_slew_violators.rpt -max_slew] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set term [sta::sta_to_db_pin $driver]
    if {$term eq "NULL" || ![[[$term getInst] getMaster] isBlock]} {
      puts "cap_eco: $name past its slew limit behind [get_full_name $driver], not a tile output, left as it is"
      continue
    }
    if {[get_full_name $driver] ni $pins} { lappend pins [get_full_name $driver] }
  }
}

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

# A buffer's output has less diffusion than the tile output it replaces as
# the driver of a long net
for {set pass 1} {$pass <= 2} {incr pass} {
  if {![check_antennas -report_file $build/reports/antenna_cap_eco_$pass.rpt]} break
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route -output_drc $build/reports/cap_eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
}
if {[check_antennas -report_file $build/reports/antenna_cap_eco.rpt]} {
  error "cap_eco: antenna violations left after repair"
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

report_stage cap_eco
save_checkpoint 11_cap_eco
