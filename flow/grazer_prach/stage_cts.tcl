source flow/common.tcl
source flow/grazer_prach/clock_tree.tcl
open_checkpoint 6_detail
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan_mode is held by case analysis in every mode's SDC, so the earlier
# repairs left its die-wide net, from the port to the six tiles and the reset
# muxes, without a buffer. It is repaired here with the case analysis lifted.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Sinks of clk_core, taken off the port net
set clock_net [$block findNet clk_core]
array set sinks {tile {} sram {} gate {} register {}}
foreach term [$clock_net getITerms] {
  if {![$term isInputSignal]} continue
  lappend sinks([clock_sink_kind $term]) $term
}
foreach kind {tile sram gate register} {
  puts "cts: [llength $sinks($kind)] $kind clock pins on clk_core"
  foreach term $sinks($kind) { $term disconnect }
}
if {[llength $sinks(tile)] != 6 || [llength $sinks(sram)] != 7} {
  error "cts: expected six tile and seven SRAM clock pins"
}

# Floorplan landmarks: the central channel between the SRAM rows, the feeder
# gap in the lower row, and the middle of each logic band
set lower {}
set upper {}
foreach inst [$block getInsts] {
  if {![is_kit_sram [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set row [expr {[$inst getOrient] eq "MX" ? "lower" : "upper"}]
  lappend $row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set channel_bottom [tcl::mathfunc::max {*}[lmap box $lower { lindex $box 3 }]]
set channel_top [tcl::mathfunc::min {*}[lmap box $upper { lindex $box 2 }]]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
set gap_width 0
set row_boxes [lsort -integer -index 0 $lower]
for {set i 1} {$i < [llength $row_boxes]} {incr i} {
  set west [lindex $row_boxes [expr {$i - 1}] 1]
  set east [lindex $row_boxes $i 0]
  if {$east - $west > $gap_width} { set gap_width [expr {$east - $west}]; set gap_x [expr {($west + $east) / 2}] }
}
set tile_edges {}
foreach term $sinks(tile) { lappend tile_edges [lindex [term_xy $term] 1] }
set south_y [expr {([tcl::mathfunc::min {*}$tile_edges] + [tcl::mathfunc::min {*}[lmap box $lower { lindex $box 2 }]]) / 2}]
set north_y [expr {([tcl::mathfunc::max {*}$tile_edges] + [tcl::mathfunc::max {*}[lmap box $upper { lindex $box 3 }]]) / 2}]
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
puts [format "cts: channel y %.1f, feeder gap x %.1f (%.0f um wide), bands y %.1f and %.1f" \
  [expr {$channel_y / $dbu}] [expr {$gap_x / $dbu}] [expr {$gap_width / $dbu}] \
  [expr {$south_y / $dbu}] [expr {$north_y / $dbu}]]

# A chain of buffers along a path of points, one at each given distance from
# its start; returns the last buffer's output net. Nets and instances never
# share a name: OpenSTA then reads a net's inner SPEF nodes as pins of the
# instance and leaves the net without parasitics.
proc path_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $to eq [lindex $points end]} {
      set fraction [expr {$length > 0 ? min(1.0, double($distance) / $length) : 0.0}]
      return [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $length}]
  }
}

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc buffer_chain {input points distances master name} {
  set net $input
  set index 0
  foreach distance $distances {
    lassign [path_point $points $distance] x y
    set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_$index]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    incr index
  }
  return $net
}

# Distances of count buffers spread evenly along a path, the last at its end
proc spaced {length count} {
  set distances {}
  for {set k 1} {$k <= $count} {incr k} { lappend distances [expr {round(double($length) * $k / $count)}] }
  return $distances
}

set db [ord::get_db]
set step [expr {$clock_trunk_step * $dbu}]

# Trunk from the east pin along the central channel to the feeder gap
set inset [expr {round(20 * $dbu)}]
set trunk [list [list [expr {$port_x - $inset}] $port_y] [list [expr {$port_x - $inset}] $channel_y] [list $gap_x $channel_y]]
set length [path_length $trunk]
set count [expr {int(ceil(double($length) / $step)) + 1}]
set gap_net [buffer_chain $clock_net $trunk [concat 0 [spaced $length [expr {$count - 1}]]] sg13g2_buf_16 clk_core_trunk]
puts "cts: trunk of $count buffers over [expr {$length / $dbu}] um"

# Spines through the gap into both logic bands, and from each band a chain to
# every tile's clock pin. Every tile chain has as many buffers as the longest.
set tile_paths {}
foreach term $sinks(tile) {
  lassign [term_xy $term] x y
  set band_y [expr {$y < $channel_y ? $south_y : $north_y}]
  set near [expr {$y < $channel_y ? $y + $inset : $y - $inset}]
  lappend tile_paths [list $term [list [list $gap_x $band_y] [list $x $band_y] [list $x $near]]]
}
set tile_stages 1
foreach entry $tile_paths {
  set tile_stages [expr {max($tile_stages, int(ceil(double([path_length [lindex $entry 1]]) / $step)))}]
}
foreach band {south north} band_y [list $south_y $north_y] {
  set spine [list [list $gap_x $channel_y] [list $gap_x $band_y]]
  set length [path_length $spine]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set band_net($band) [buffer_chain $gap_net $spine [spaced $length $count] sg13g2_buf_16 clk_core_$band]
}
foreach entry $tile_paths {
  lassign $entry term points
  set band [expr {[lindex $points 0 1] == $south_y ? "south" : "north"}]
  set name clk_core_[[$term getInst] getName]
  set net [buffer_chain $band_net($band) $points [spaced [path_length $points] $tile_stages] sg13g2_buf_16 $name]
  $term connect $net
}
puts "cts: $tile_stages buffers from each band to each tile"

# Roots of the block's own trees. Sinks in a logic band hang on that band's
# node and those in the central channel on the gap, so that no tree has to
# cross an SRAM row. Clock gates and registers get separate roots, since the
# gated registers come a gate and a tree later. The SRAM clock pins, which
# must lead the registers, share the channel's gate root. The channel's free
# registers are split along it into stretches, whose roots move onto the
# gates' tree once it is built.
proc add_root {name terms driver} {
  if {![llength $terms]} { return {} }
  set location [dict get $::clock_nodes $driver]
  set inst [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_16] ${name}_root]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $driver
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach term $terms { $term connect $net }
  lappend ::tree_nets $name
  return $inst
}

proc sink_place {term} {
  set y [lindex [term_xy $term] 1]
  if {$y < $::lower_row_bottom} { return south }
  if {$y > $::upper_row_top} { return north }
  return channel
}

set lower_row_bottom [tcl::mathfunc::min {*}[lmap box $lower { lindex $box 2 }]]
set upper_row_top [tcl::mathfunc::max {*}[lmap box $upper { lindex $box 3 }]]
set clock_nodes [dict create $gap_net [list $gap_x $channel_y] $band_net(south) [list $gap_x $south_y] \
  $band_net(north) [list $gap_x $north_y]]
array set placed {}
foreach kind {gate register} {
  foreach term $sinks($kind) { lappend placed([sink_place $term],$kind) $term }
}
set tree_nets {}
set gate_roots {}
set register_roots {}
foreach band {south north} {
  foreach kind {gate register} roots {gate_roots register_roots} {
    if {![info exists placed($band,$kind)]} continue
    lappend $roots [add_root clk_core_${band}_${kind}s $placed($band,$kind) $band_net($band)]
  }
}
set channel_gates [add_root clk_core_channel_gates [concat $placed(channel,gate) $sinks(sram)] $gap_net]
lappend gate_roots $channel_gates
set registers [lsort -integer -index 1 [lmap term $placed(channel,register) { list $term [lindex [term_xy $term] 0] }]]
set size [expr {int(ceil(double([llength $registers]) / $clock_register_regions))}]
set channel_roots {}
for {set region 0} {$region < $clock_register_regions} {incr region} {
  set terms [lmap entry [lrange $registers [expr {$region * $size}] [expr {($region + 1) * $size - 1}]] { lindex $entry 0 }]
  set root [add_root clk_core_channel_registers_$region $terms $gap_net]
  lappend register_roots $root
  lappend channel_roots $root
}
puts "cts: [llength $gate_roots] roots for clock gates, [llength $register_roots] for free registers"

# Gated registers on both sides of an SRAM row: each side gets a buffer of
# its own beside the gate, so that each side's tree is built and balanced
# alone. A tree over both sides is balanced on distances that global routing
# then lengthens round the row, by up to 0.7 ns.
array set groups {}
set split_buffers {}
foreach term $sinks(gate) {
  set inst [$term getInst]
  set net [output_net $inst]
  array unset side
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { lappend side([sink_place $load]) $load }
  }
  if {[array size side] < 2} {
    set groups([term_name $term]) [list [list $term $net]]
    continue
  }
  lassign [term_xy $term] x y
  foreach place [lsort [array names side]] {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] [$inst getName]_$place]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set side_net [odb::dbNet_create $block [$net getName]_$place]
    $side_net setSigType CLOCK
    [$buffer findITerm X] connect $side_net
    foreach load $side($place) {
      $load disconnect
      $load connect $side_net
    }
    lappend groups([term_name $term]) [list [$buffer findITerm A] $side_net]
    lappend split_buffers [list $buffer $x $y]
  }
}
set split 0
foreach term $sinks(gate) {
  if {[llength $groups([term_name $term])] > 1} { incr split }
  foreach group $groups([term_name $term]) { lappend tree_nets [[lindex $group 1] getName] }
}
puts "cts: $split gated nets split at an SRAM row"

# Trees below the roots, the gates and the split buffers. The kit's fanout
# limit of 8 binds the clock tree too.
lappend tree_nets clk_ring
foreach net [clock_nets [$block findNet clk_ring]] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_clock_gate [[$driver getInst] getMaster]]} { lappend tree_nets [$net getName] }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none

# The tree builder moves the driver of each net it is given to the middle of
# the net's sinks, which left the split buffers beyond the SRAM row and the
# gates (slgcp_1) driving the row's crossing: 1.5 ns with a slew of 1.9 ns.
# They go back beside their gates.
foreach entry $split_buffers {
  lassign $entry buffer x y
  $buffer setLocation $x $y
}

# Drivers over the fanout limit. With buffers 200 um apart the tree builder
# left some roots driving 16 or 32 branches over one wire tree. Each is
# copied on the same input, and the copies share its loads by place.
proc clock_loads {net} {
  return [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
}

proc split_clock_driver {net limit} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_repeater [[$driver getInst] getMaster]]} { return 0 }
  set loads [clock_loads $net]
  if {[llength $loads] <= $limit} { return 0 }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set sorted [lsort -integer -index 1 [lmap term $loads { list $term {*}[term_xy $term] }]]
  set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set group 1} {$group < $groups} {incr group} {
    set part [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set copy [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_copy$group"]
    set copy_net [odb::dbNet_create $::block "[$net getName]_copy$group"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    foreach entry $part {
      set term [lindex $entry 0]
      $term disconnect
      $term connect $copy_net
    }
    $copy setLocation [expr {round([mean [lmap entry $part { lindex $entry 1 }]])}] \
      [expr {round([mean [lmap entry $part { lindex $entry 2 }]])}]
    $copy setPlacementStatus PLACED
  }
  return [expr {$groups - 1}]
}

proc clock_tree_nets {} {
  return [concat [clock_nets [$::block findNet clk_core]] [clock_nets [$::block findNet clk_ring]]]
}

for {set round 0} {$round < 4} {incr round} {
  set copies 0
  foreach net [clock_tree_nets] { incr copies [split_clock_driver $net $cts_cluster_size] }
  puts "cts: $copies copies of clock drivers over the fanout limit"
  if {!$copies} break
}

# The channel's free registers hang on the last level of the gates' tree, on
# the buffer with room nearest to each stretch's root. Their trees then share
# the gates' tree, and need only the gate's and its tree's delay as pads:
# hung on the gap they needed 2 ns of pads each, which the 5% derates count
# against every hold check between them and their gated neighbours.
foreach root $channel_roots {
  set best {}
  set best_distance 1e18
  lassign [$root getLocation] rx ry
  foreach net [clock_nets [output_net $channel_gates] ] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_repeater [[$driver getInst] getMaster]]} continue
    set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { clock_sink_kind $term } else continue }]
    if {[lsearch $loads gate] < 0 || [llength $loads] >= $cts_cluster_size} continue
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $rx) + abs($by - $ry)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  if {$best eq ""} { error "cts: no buffer of the gates' tree has room for [$root getName]" }
  set input [$root findITerm A]
  $input disconnect
  $input connect $best
  puts [format "cts: %s on %s, %.0f um away" [$root getName] [[[$best getFirstOutput] getInst] getName] [expr {$best_distance / $dbu}]]
}

# Every leaf buffer goes to the middle of its sinks before the tree is
# legalized. The tree builder leaves some over an SRAM row, and legalizing
# those moved them up to 300 um from their sinks.
set moved 0
foreach net [clock_nets $clock_net] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_repeater [[$driver getInst] getMaster]]} continue
  set points {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[clock_sink_kind $term] ne "register"} { set points {}; break }
    lappend points [term_xy $term]
  }
  if {![llength $points]} continue
  set inst [$driver getInst]
  $inst setLocation [expr {round([mean [lmap p $points { lindex $p 0 }]])}] [expr {round([mean [lmap p $points { lindex $p 1 }]])}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "cts: $moved leaf buffers moved to the middle of their sinks"
detailed_placement

# Balance. Each round measures arrivals in sessions of their own and pads
# every group up to the latest of the first round: the tiles' registers (clock
# pin plus the tile's own latency from its Liberty), each stretch of free
# registers, and the registers behind each clock gate. The SRAM clock pins are
# padded to lead the registers by sram_clock_lead.
set pad_count 0

# Early rounds round the pad count down, since a pad cannot be taken back and
# long chains come out slower than their count
proc pad_pin {term delay name} {
  set count [expr {max(0, int(floor($delay / $::clock_pad_delay + $::pad_rounding)))}]
  lassign [term_xy $term] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::clock_pad_cell -load_pins [get_pins [term_name $term]] \
      -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
      -buffer_name ${name}_pad -net_name ${name}_pad_net
    incr ::pad_count
  }
  return $count
}

# Arrivals at the slow and the fast corner, each in a session of its own
proc measure_arrivals {} {
  set database $::build/7_cts_balance.odb
  write_db $database
  set threads [expr {max(1, $::env(THREADS) / 2)}]
  set command "openroad -no_init -no_splash -exit -threads $threads flow/grazer_prach/clock_arrivals.tcl"
  exec bash -c "export ARRIVAL_DB=$database ARRIVAL_PARASITICS=$::clock_balance_parasitics
    ARRIVAL_CORNER=slow ARRIVAL_FILE=$::build/reports/cts_arrivals_slow.txt $command > $::build/logs/cts_arrivals_slow.log 2>&1 &
    slow=\$!
    ARRIVAL_CORNER=fast ARRIVAL_FILE=$::build/reports/cts_arrivals_fast.txt $command > $::build/logs/cts_arrivals_fast.log 2>&1 &
    fast=\$!
    wait \$slow && wait \$fast"
  file delete $database
  array unset ::arrival
  foreach corner {slow fast} {
    set channel [open $::build/reports/cts_arrivals_$corner.txt]
    foreach line [split [string trim [read $channel]] "\n"] {
      lassign $line kind pin value
      set ::arrival($corner,$pin) $value
    }
    close $channel
  }
}

# Mean arrival of the registers behind a net at a corner
proc group_mean {corner net} {
  return [mean [lmap term [clock_leaves $net] { set ::arrival($corner,[term_name $term]) }]]
}

array set tile_latency [list slow [mean [tile_tree_latency slow]] fast [mean [tile_tree_latency fast]]]
puts [format "cts: tile clock latency %.3f ns at slow and %.3f at fast, from its Liberty" $tile_latency(slow) $tile_latency(fast)]

for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  measure_arrivals
  set tiles {}
  foreach term $sinks(tile) {
    lappend tiles [expr {$arrival(slow,[term_name $term]) + $tile_latency(slow)}]
  }
  set gate_means {}
  foreach term $sinks(gate) {
    foreach group $groups([term_name $term]) {
      set group_mean([lindex $group 0]) [group_mean slow [lindex $group 1]]
      lappend gate_means $group_mean([lindex $group 0])
    }
  }
  set region_means [lmap root $register_roots { group_mean slow [output_net $root] }]
  foreach corner {slow fast} {
    set values {}
    foreach root [concat $register_roots [lmap term $sinks(gate) { $term getInst }]] {
      foreach term [clock_leaves [output_net $root]] { lappend values $arrival($corner,[term_name $term]) }
    }
    set block_mean($corner) [mean $values]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}$tiles {*}$region_means {*}$gate_means]
  }
  puts [format "cts: round %d, target %.3f ns, block mean %.3f (fast %.3f), tiles' registers %.3f to %.3f, free registers %s, gated %.3f to %.3f" \
    $round $target $block_mean(slow) $block_mean(fast) [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] \
    [join [lmap value $region_means { format %.3f $value }] " "] \
    [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means]]
  if {$round == $clock_balance_rounds} break
  set pad_rounding [expr {$round < $clock_balance_rounds - 1 ? 0.1 : 0.5}]

  # Block groups up to the target at the slow corner, the part that every
  # gate on a root needs ahead of that root
  foreach term $sinks(gate) {
    set need([term_name $term]) [tcl::mathfunc::min {*}[lmap group $groups([term_name $term]) {
      expr {$target - $group_mean([lindex $group 0])}
    }]]
  }
  foreach root $gate_roots {
    set gates [lmap term [clock_leaves [output_net $root] 0] {
      if {[clock_sink_kind $term] ne "gate"} continue
      set term
    }]
    set common [tcl::mathfunc::min {*}[lmap term $gates { set need([term_name $term]) }]]
    set common [expr {[pad_pin [$root findITerm A] $common [$root getName]] * $clock_pad_delay}]
    foreach term $gates {
      set gate_ahead [expr {$common + [pad_pin $term [expr {$need([term_name $term]) - $common}] clk_core_gate] * $clock_pad_delay}]
      set gate_groups $groups([term_name $term])
      if {[llength $gate_groups] < 2} continue
      foreach group $gate_groups {
        set input [lindex $group 0]
        pad_pin $input [expr {$target - $group_mean($input) - $gate_ahead}] [[$input getInst] getName]
      }
    }
    set root_ahead($root) $common
    if {$root eq $channel_gates} {
      foreach term $sinks(sram) {
        pad_pin $term [expr {$target - $sram_clock_lead - $arrival(slow,[term_name $term]) - $common}] clk_core_sram
      }
    }
  }

  foreach root $register_roots value $region_means {
    set ahead_root [expr {$root in $channel_roots ? $root_ahead($channel_gates) : 0}]
    pad_pin [$root findITerm A] [expr {$target - $value - $ahead_root}] [$root getName]
  }

  # Tiles: to the target at first, then to the pad count that keeps their
  # registers nearest the block's mean at both corners. The tile's own tree
  # scales less from slow to fast than the block's buffers and wires.
  set fast_pad [expr {$clock_pad_delay * $block_mean(fast) / $block_mean(slow)}]
  foreach term $sinks(tile) {
    set last [[[$term getNet] getFirstOutput] getInst]
    set pin [term_name $term]
    if {$round == 1} {
      pad_pin [$last findITerm A] [expr {$target - $tile_latency(slow) - $arrival(slow,$pin)}] [$last getName]
      continue
    }
    set slow [expr {$arrival(slow,$pin) + $tile_latency(slow) - $block_mean(slow)}]
    set fast [expr {$arrival(fast,$pin) + $tile_latency(fast) - $block_mean(fast)}]
    set best 0
    set best_offset 1e9
    for {set count 0} {$count <= 5} {incr count} {
      set offset [expr {max(abs($slow + $count * $clock_pad_delay), abs($fast + $count * $fast_pad))}]
      if {$offset < $best_offset} { set best $count; set best_offset $offset }
    }
    pad_pin [$last findITerm A] [expr {$best * $clock_pad_delay}] [$last getName]
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach term $sinks(sram) {
  puts [format "cts: %s at %.3f ns" [term_name $term] $arrival(slow,[term_name $term])]
}
puts "cts: $pad_count pad buffers in all"

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $build/reports/clock_skew.rpt
report_clock_latency > $build/reports/clock_latency.rpt

repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# No clock driver over the fanout limit
set crowded {}
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set count [llength [clock_loads $net]]
  if {$count > $cts_cluster_size} { lappend crowded "[[$driver getInst] getName] $count" }
}
if {[llength $crowded]} { error "cts: clock drivers over the fanout limit: [lrange $crowded 0 4]" }

report_stage cts
save_checkpoint 7_cts
