# Holds a placed database and the flow settings to the floorplan and scan
# targets. Usage: LEVEL=prach_tile DB=build/prach_tile/5_place.odb openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set db_file $::env(DB)
source flow/kit.tcl
source flow/$level/settings.tcl
set failed 0
set passed 0

proc verdict {name ok detail} {
  if {$ok} { incr ::passed; puts "pass  $name: $detail" } else { incr ::failed; puts "FAIL  $name: $detail" }
}

if {![file exists $db_file]} {
  puts "FAIL  database: $db_file is missing"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc master_of {inst} { return [[$inst getMaster] getName] }
proc micron {value} { return [expr {$value / double($::dbu)}] }
proc instances_of {master_name} {
  lmap inst [$::block getInsts] { if {[master_of $inst] ne $master_name} continue; set inst }
}

# Utilization of the free core area by standard cells
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [micron [$box dx]] * [micron [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
verdict utilization [expr {$utilization <= $max_utilization}] \
  [format "%.1f%% of the rows (at most %.0f%%)" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]

# Placement legality of every instance and macro
set unplaced 0
foreach inst [$block getInsts] { if {![$inst isPlaced]} { incr unplaced } }
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
set off_grid {}
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] % 5 || [$box yMin] % 5} { lappend off_grid [$inst getName] }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$inst getName]
  }
}
verdict macro_grid [expr {![llength $off_grid]}] "off the 5 nm grid: [llength $off_grid] $off_grid"
verdict macro_inside [expr {![llength $outside]}] "outside the die: [llength $outside] $outside"

# Ports: edges
proc port_box {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { return {} }
  set box [lindex [$pin getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}
proc on_edge {bterm edge} {
  set box [port_box $bterm]
  if {$box eq {}} { return 0 }
  lassign $box x1 y1 x2 y2
  switch $edge {
    north { return [expr {$y2 == [$::die yMax]}] }
    south { return [expr {$y1 == [$::die yMin]}] }
    east { return [expr {$x2 == [$::die xMax]}] }
    west { return [expr {$x1 == [$::die xMin]}] }
  }
}
proc check_ports {name pattern edge {test {}}} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set ok [on_edge $bterm $edge]
    if {$ok && $test ne {}} { set ok [apply [list {box} $test] [port_box $bterm]] }
    if {!$ok} { lappend wrong [$bterm getName] }
  }
  verdict $name [expr {$count > 0 && ![llength $wrong]}] "$count ports, [llength $wrong] not on the $edge edge or not in place [lrange $wrong 0 4]"
}

# Layers: signal pins and wires at most on the top signal layer, nothing on TopMetal2
set top_signal [lindex [split $signal_layers -] 1]
set top_number [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    set box [port_box $bterm]
    if {$box ne {} && [[[ord::get_db_tech] findLayer [lindex $box 4]] getRoutingLevel] > $top_number} {
      lappend high [$bterm getName]
    }
  }
}
proc supply_boxes {} {
  set found {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] { if {![$box isVia]} { lappend found $box } }
    }
  }
  return $found
}
set top_metal2 0
foreach box [supply_boxes] { if {[[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 } }
verdict pin_layers [expr {![llength $high]}] "signal pins above $top_signal: [llength $high]"
verdict no_top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 supply shapes on TopMetal2"

# Scan chains: each scan_out port traced back through SCD to its scan_in port
proc driver_of {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
  return {}
}
set chains 0
set flops_in_chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set steps 0
  while {1} {
    set term [driver_of $net]
    if {$term eq {}} break
    set inst [$term getInst]
    set master [master_of $inst]
    if {[string match sg13g2_sdf* $master]} {
      incr flops_in_chains
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm [regsub {scan_out} [[$term getMTerm] getName] scan_in]] ne "NULL" && [[$inst getMaster] isBlock]} {
      set net [[$inst findITerm [regsub {scan_out} [[$term getMTerm] getName] scan_in]] getNet]
    } else {
      break
    }
    if {$net eq "NULL" || [incr steps] > 100000} break
  }
  if {$net ne "NULL" && [llength [$net getBTerms]] && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
    incr chains
  }
}
# Free spare flops stay out of the chains, and the spare check holds them to
# that. A spare flop that a metal-only change clocks (its CLK off its tie
# net) is a register of the design and must be on a chain.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [master_of $inst]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {[string match spare_* [$inst getName]] && ($clock eq "NULL" || [string match spare_low_* [$clock getName]])} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
verdict scan_chains [expr {$chains == $scan_chains}] "$chains chains traced from scan_out to scan_in (target $scan_chains)"
verdict scan_flops [expr {$scan_flops > 0 && $flops_in_chains == $scan_flops}] "$flops_in_chains of $scan_flops scan flops in chains ($spare_flops free spare flops left out)"

# Level targets
proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}
if {$level eq "prach_tile"} {
  set aspect [expr {max($width / $height, $height / $width)}]
  verdict aspect [expr {$aspect <= 1.5}] [format "%.2f (at most 1.5)" $aspect]
  check_ports ports_north * north [format {
    lassign $box x1 y1 x2 y2
    expr {abs(($x1 + $x2) / 2.0 - %f) <= %f}
  } [expr {[$die xMax] / 2.0}] [expr {[$die dx] / 4.0}]]
  set clock [port_box [$block findBTerm clk_core]]
  set middle [expr {([lindex $clock 0] + [lindex $clock 2]) / 2.0 / $dbu}]
  set xs [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [port_box $bterm]; expr {([lindex $box 0] + [lindex $box 2]) / 2.0 / $dbu}
  }]
  set zone_middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  verdict clock_middle [expr {abs($middle - $zone_middle) <= 2 * $pin_pitch}] \
    [format "clk_core at %.2f, zone middle %.2f" $middle $zone_middle]
  set supply_layers [lsort -unique [lmap box [supply_boxes] { [$box getTechLayer] getName }]]
  set levels [lmap name $supply_layers { [[ord::get_db_tech] findLayer $name] getRoutingLevel }]
  verdict supply_layers [expr {"Metal5" in $supply_layers && [tcl::mathfunc::max {*}$levels] <= 5}] \
    "supply shapes on $supply_layers, Metal5 at the top"
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] { foreach box [$pin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] } }
  }
  verdict supply_pins [expr {[lsort -unique $pin_layers] eq "Metal5"}] "supply pins on [lsort -unique $pin_layers]"
} else {
  set ratio [expr {$width / $height}]
  verdict aspect [expr {abs($ratio - 4.0 / 3) <= 0.01}] [format "%.4f, about 4:3" $ratio]

  # Keep-out square: no instance, row, blockage gap or shape inside it
  set tile_width [micron [[[ord::get_db] findMaster $tile] getWidth]]
  set tile_pitch [expr {floor(($tile_width + $channel) / 0.48) * 0.48}]
  set keep [list [expr {round((2 * $tile_pitch + $tile_width + $east_margin) * $dbu)}] \
    [expr {[$die yMax] - [$die dx] / 4}] [$die xMax] [$die yMax]]
  set inside 0
  foreach inst [$block getInsts] { if {[overlaps [$inst getBBox] {*}$keep]} { incr inside } }
  foreach row [$block getRows] { if {[overlaps [$row getBBox] {*}$keep]} { incr inside } }
  foreach box [supply_boxes] { if {[overlaps $box {*}$keep]} { incr inside } }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keep 0] && [$box yMin] <= [lindex $keep 1] && [$box xMax] >= [lindex $keep 2] && [$box yMax] >= [lindex $keep 3]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} { lappend open_layers [$layer getName] }
  }
  verdict keep_out_blocked [expr {![llength $open_layers]}] "routing layers not blocked over the keep-out: $open_layers"
  verdict keep_out [expr {$inside == 0}] "$inside instances, rows or supply shapes in the keep-out from ([micron [lindex $keep 0]], [micron [lindex $keep 1]])"

  # Tiles in two rows three wide, channels at most the setting
  set tiles [lsort -integer -index 1 [lmap inst [instances_of $tile] { list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin] [$inst getOrient] }]]
  verdict tile_count [expr {[llength $tiles] == 6}] "[llength $tiles] tiles"
  set gaps {}
  set orient_wrong {}
  foreach row {south north} {
    set members [lmap item $tiles { if {($row eq "south") != ([lindex $item 2] == [$die yMin])} continue; set item }]
    set previous {}
    foreach item $members {
      set box [[lindex $item 0] getBBox]
      if {$previous ne {}} { lappend gaps [micron [expr {[$box xMin] - $previous}]] }
      set previous [$box xMax]
      set expected [expr {$row eq "south" ? "R0" : "MX"}]
      if {[lindex $item 3] ne $expected} { lappend orient_wrong [[lindex $item 0] getName] }
    }
  }
  verdict channels [expr {[llength $gaps] == 4 && [tcl::mathfunc::max {*}$gaps] <= $channel + 0.01}] "channels between tiles $gaps um (at most $channel)"
  verdict tile_orientation [expr {![llength $orient_wrong]}] "south tiles R0, north tiles MX; wrong: $orient_wrong"

  # SRAMs: pins on their bottom edge, so the lower row is mirrored and the upper row drawn as is
  set channel_middle [expr {(([$die yMax] - [[[ord::get_db] findMaster $tile] getHeight]) + [[[ord::get_db] findMaster $tile] getHeight]) / 2}]
  set wrong {}
  foreach master [list $sample_buffer $twiddle_table $bank] {
    foreach inst [instances_of $master] {
      set box [$inst getBBox]
      set lower [expr {[$box yMax] <= $channel_middle}]
      set expected [expr {$lower ? "MX" : "R0"}]
      if {[$inst getOrient] ne $expected} { lappend wrong [$inst getName] }
    }
  }
  verdict sram_orientation [expr {![llength $wrong]}] "SRAM pins face the central channel; wrong: $wrong"

  set keep_x [micron [lindex $keep 0]]
  set keep_y [micron [lindex $keep 1]]
  set below "expr {\[lindex \$box 3\] <= [lindex $keep 1]}"
  set pocket "expr {\[lindex \$box 0\] >= [lindex $keep 0]}"
  check_ports ports_samples smp_* west
  check_ports ports_bins bin_* east $below
  check_ports ports_core_clock clk_core east $below
  check_ports ports_core_reset rst_core_n east $below
  check_ports ports_ring ring_* south $pocket
  check_ports ports_ring_clock clk_ring south $pocket
  check_ports ports_ring_reset rst_ring_n south $pocket
  check_ports ports_scan scan_* south $pocket
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
