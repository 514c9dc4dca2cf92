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

# Sizing of the drivers of nets that break a limit, with no new net: clock
# pins slower than postroute_clock_slew at the slow corner (sign-off holds
# 150 ps at typical), data pins slower than postroute_data_slew, and outputs
# loaded past the cells' capacitance limit. Each driver takes the next drive
# strength of its own function, as long as one is left.
proc next_size {name} {
  if {![regexp {^(.*_)([0-9]+)$} $name -> base drive]} { return "" }
  set best ""
  set best_drive 1000
  foreach candidate [get_lib_cells */${base}*] {
    set other [get_name $candidate]
    if {![regexp {^(.*_)([0-9]+)$} $other -> other_base other_drive]} continue
    if {$other_base ne $base || $other_drive <= $drive || $other_drive >= $best_drive} continue
    if {$other in $::dont_use_cells} continue
    set best $other
    set best_drive $other_drive
  }
  return $best
}
proc report_violators {file args} {
  report_check_types {*}$args -violators > $file
  set pins {}
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  close $in
  return $pins
}
proc upsize_drivers {pins} {
  set done {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $inst]
      if {[dict exists $done $inst_name]} continue
      dict set done $inst_name 1
      set bigger [next_size [get_property $inst ref_name]]
      if {$bigger ne ""} { replace_cell $inst [lindex [get_lib_cells */$bigger] 0] }
    }
  }
  return [dict size $done]
}
# Clock pins are read one by one: report_check_types leaves them out of a
# clock-path limit here
set slow_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $postroute_clock_slew} { lappend slow_clock_pins [get_full_name $pin] }
}
set sized [upsize_drivers $slow_clock_pins]
puts "postroute round $round: [llength $slow_clock_pins] clock pins over $postroute_clock_slew ns, $sized drivers"

# A clock pin still slow in a later round, its driver sized already, gets a
# buffer of the driver's size beside it: the far register that the tree
# builder hung on a branch net, 410 um from its buffer
set beside 0
if {$round > 1} {
  foreach name $slow_clock_pins {
    set term [sta::sta_to_db_pin [get_pins $name]]
    set net [$term getNet]
    set driver_master ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver_master [[$other getInst] getMaster] }
    }
    if {$driver_master eq ""} continue
    set buffer [odb::dbInst_create $block $driver_master "clock_sink_buffer_${round}_[incr beside]"]
    set own [odb::dbNet_create $block "clock_sink_net_${round}_$beside"]
    $own setSigType CLOCK
    $term disconnect
    $term connect $own
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $own
    lassign [$term getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "postroute round $round: $beside slow clock pins given a buffer beside them"
set_max_transition -data_path $postroute_data_slew [all_clocks]
foreach check {-max_slew -max_capacitance} {
  incr sized [upsize_drivers [report_violators $build/reports/postroute_${round}$check.rpt $check]]
}
puts "postroute round $round: $sized drivers sized up for slew and capacitance"
set_max_transition -data_path 10.0 [all_clocks]

# A macro's output can't be sized: where one is loaded past its limit, a
# buffer beside the pin takes the net over
set buffered 0
foreach name [report_violators $build/reports/postroute_${round}_macro_cap.rpt -max_capacitance] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || ![[[$term getInst] getMaster] isBlock]} continue
  set net [$term getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "macro_out_buffer_[incr buffered]"]
  set inner [odb::dbNet_create $block "macro_out_net_$buffered"]
  $term disconnect
  $term connect $inner
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  lassign [$term getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "postroute round $round: $buffered macro outputs buffered"

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental
# The tile's first trial inserted four fanout buffers here, and their new
# nets, routed after the repair, cost 1.0 ns of setup once extracted
if {$round == 1 && $postroute_repair_design} { repair_design -slew_margin 10 -cap_margin 10 }
# Setup by sizing only, so that every net keeps its extracted wires: a first
# trial that also buffered went from -0.37 to -2.08 ns once the new nets were
# routed and extracted
repair_timing -setup -setup_margin $postroute_setup_margin -repair_tns 100 -skip_gate_cloning \
  -skip_buffering -skip_pin_swap
repair_timing -hold -hold_margin $postroute_hold_margin

# Cells on paths with slack to spare are sized down, for area and power,
# where the settings ask for it
if {[info exists postroute_recover_margin]} {
  repair_timing -recover_power 100 -setup_margin $postroute_recover_margin
  repair_timing -hold -hold_margin $postroute_hold_margin
}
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
