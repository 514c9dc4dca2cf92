# Before the tree: every clock gate is copied for each group of up to
# cts_gate_cluster_size of its registers, so that the gates sit at the leaves
# of the clk_core tree just ahead of their registers.

set cts_block [ord::get_db_block]

proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {$found} { return [list $x $y] }
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves along the wider side until every group is small enough. The cut
# falls on a multiple of the size, so that groups stay full.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} { return [list $sinks] }
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {([llength $sinks] + $size - 1) / $size}]
  set cut [expr {$size * ($groups / 2)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_sinks [lrange $sorted $cut end] $size]]
}

proc place_at_middle {inst group} {
  set sx 0
  set sy 0
  foreach sink $group {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
  $inst setPlacementStatus PLACED
}

# A buffer of its own for some loads of a net, placed at their middle. Its
# output net takes another name, since Verilog gives nets and instances one
# namespace: with the same name, sign-off found no parasitics on the net.
proc add_buffer {master terms name} {
  set block [ord::get_db_block]
  set input_net [[lindex $terms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType [$input_net getSigType]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  place_at_middle $buffer [lmap term $terms { list $term {*}[term_xy $term] }]
  return $buffer
}

# A buffer for each group of loads, level by level, until the driver sees at
# most a group's worth
proc buffer_loads {terms size master name} {
  set loads [lmap term $terms { list $term {*}[term_xy $term] }]
  set count 0
  while {[llength $loads] > $size} {
    set inputs {}
    foreach group [split_sinks $loads $size] {
      set buffer [add_buffer $master [lmap load $group { lindex $load 0 }] ${name}_[incr count]]
      set input [$buffer findITerm A]
      lappend inputs [list $input {*}[term_xy $input]]
    }
    set loads $inputs
  }
}

set gate_master [[ord::get_db] findMaster $cts_gate_master]
set gates {}
foreach inst [$cts_block getInsts] {
  if {[$inst getMaster] eq $gate_master} { lappend gates $inst }
}
if {![llength $gates]} { error "cts: no $cts_gate_master in the design" }

set clones 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend sinks [list $term {*}[term_xy $term]] }
  }
  set groups [split_sinks $sinks $cts_gate_cluster_size]
  place_at_middle $gate [lindex $groups 0]

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $cts_block $gate_master "[$gate getName]_clone_$index"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $cts_block "[$net getName]_clone_$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $clone_net
    }
    place_at_middle $clone $group
    incr clones
  }
}
puts "cts: [llength $gates] clock gates, $clones clones added"

# Enables. Each gate's enable now reaches all its copies, and repair_design
# would drive them through chains of the smallest buffer (up to 1 ns a stage
# at the slow corner), which gave back more than the copies gained.
set buffered 0
foreach gate $gates {
  set net [[$gate findITerm GATE] getNet]
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[$term getInst] getMaster] eq $gate_master} { lappend terms $term }
  }
  if {[llength $terms] <= $cts_gate_cluster_size} continue
  buffer_loads $terms $cts_gate_cluster_size $cts_enable_buffer "[$gate getName]_enable"
  incr buffered
}
puts "cts: $buffered enables buffered to their gates"

detailed_placement
estimate_parasitics -placement
