# After the tree: the SRAM clock pins join the register tree, and leaf nets
# whose sinks lie on both sides of an SRAM row are split.

set cts_block [ord::get_db_block]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} { return [inst_center [$term getInst]] }
  return [list $x $y]
}

proc is_clock_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]}]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

# SRAM clock pins on the register tree. The SRAMs take their inputs well
# after the clock edge (hold 0.7 to 1.4 ns, setup below zero at the slow
# corner), so each is clocked early, from the nearest buffer at the end of
# the register tree's level sram_tap_level, the one that drives the next
# level. On the block's tree, level 2 arrived about 0.5 ns before the
# registers' mean at the slow corner and level 3 about 0.15 ns before
# (placement parasitics, in a session of its own: within this one the
# estimates read every arrival some 50% late).
set next_level [expr {$sram_tap_level + 1}]
set taps {}
foreach inst [$cts_block getInsts] {
  if {![string match "clkbuf_${sram_tap_level}_*_clk_core_regs" [$inst getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match "clkbuf_${next_level}_*" [[$term getInst] getName]]} {
      lappend taps $inst
      break
    }
  }
}
puts "cts: [llength $taps] register-tree buffers end level $sram_tap_level"
if {![llength $taps]} { error "cts: no register-tree buffer ends level $sram_tap_level" }
foreach entry $::sram_clock_pins {
  lassign $entry inst pin_name net_name
  set term [$inst findITerm $pin_name]
  lassign [term_xy $term] px py
  set best {}
  set best_distance 1e18
  foreach tap $taps {
    lassign [inst_center $tap] tx ty
    set distance [expr {abs($tx - $px) + abs($ty - $py)}]
    if {$distance < $best_distance} { set best $tap; set best_distance $distance }
  }
  $term connect [output_net $best]
  puts "cts: [$inst getName]/$pin_name on [$best getName], [format %.0f [expr {$best_distance / 1000.0}]] um away"
}

# Leaf nets: where a leaf buffer's sinks lie in two groups further apart than
# cts_split_gap (both sides of an SRAM row), the far group gets a buffer of
# its own beside it, driven from the same net as the leaf buffer
proc split_leaf_net {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} { return 0 }
  set sinks {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[is_clock_buffer [$term getInst]]} { return 0 }
    lappend sinks [list $term {*}[term_xy $term]]
  }
  if {[llength $sinks] < 2} { return 0 }
  # The axis with the wider spread, and the widest gap along it
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set gap 0
  set cut 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$step > $gap} { set gap $step; set cut $i }
  }
  if {$gap < $::cts_split_gap * 1000} { return 0 }
  set near [lrange $sorted 0 [expr {$cut - 1}]]
  set far [lrange $sorted $cut end]
  # The driver stays with the group nearer to it
  lassign [inst_center $inst] dx dy
  set coordinate [expr {$axis == 1 ? $dx : $dy}]
  if {abs($coordinate - [lindex $far 0 $axis]) < abs($coordinate - [lindex $near end $axis])} {
    lassign [list $near $far] far near
  }
  set input [[$inst findITerm A] getNet]
  set fanout 0
  foreach term [$input getITerms] { if {[$term isInputSignal]} { incr fanout } }
  if {$fanout >= 8} { return 0 }
  set name "[$inst getName]_split"
  set buffer [odb::dbInst_create $::cts_block [$inst getMaster] $name]
  set split_net [odb::dbNet_create $::cts_block "[$net getName]_split"]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $split_net
  foreach group [list $near $far] target [list $inst $buffer] {
    set sx 0
    set sy 0
    foreach sink $group { set sx [expr {$sx + [lindex $sink 1]}]; set sy [expr {$sy + [lindex $sink 2]}] }
    set count [llength $group]
    $target setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $target setPlacementStatus PLACED
  }
  foreach sink $far {
    set term [lindex $sink 0]
    $term disconnect
    $term connect $split_net
  }
  return 1
}

set split 0
foreach inst [$cts_block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  incr split [split_leaf_net $inst]
}
puts "cts: $split leaf nets split"

# Every leaf buffer goes to the middle of its sinks before the tree is
# legalized. The tree builder leaves some where its topology put them, over an
# SRAM row, and legalizing those moved them up to 300 um from their sinks: in
# the first routed block such buffers gave register clock pins slews up to
# 394 ps at the typical corner.
set moved 0
foreach inst [$cts_block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set sx 0
  set sy 0
  set count 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[is_clock_buffer [$term getInst]]} { set count 0; break }
    lassign [term_xy $term] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "cts: $moved leaf buffers moved to the middle of their sinks"
