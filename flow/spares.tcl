source flow/common.tcl
open_checkpoint 5_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Grid of squares over the core
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set square_x [expr {double([$core dx]) / $columns}]
set square_y [expr {double([$core dy]) / $rows}]
proc square_of {x y} {
  set column [expr {min(int(($x - [$::core xMin]) / $::square_x), $::columns - 1)}]
  set row [expr {min(int(($y - [$::core yMin]) / $::square_y), $::rows - 1)}]
  return [list $column $row]
}

# Registers by square
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  dict lappend registers [square_of $x $y] [list $x $y]
}
if {![dict size $registers]} { error "spares: no registers found" }

# The register nearest the middle of the smallest circle around a group
proc central_register {points} {
  set x [expr {[tcl::mathfunc::min {*}[lmap point $points { lindex $point 0 }]]}]
  set y [expr {[tcl::mathfunc::min {*}[lmap point $points { lindex $point 1 }]]}]
  for {set step 1} {$step <= 200} {incr step} {
    set far {}
    set far_distance -1
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$distance > $far_distance} { set far $point; set far_distance $distance }
    }
    set x [expr {$x + ([lindex $far 0] - $x) / ($step + 1.0)}]
    set y [expr {$y + ([lindex $far 1] - $y) / ($step + 1.0)}]
  }
  return [nearest $points $x $y]
}
proc nearest {points x y} {
  set best {}
  set best_distance inf
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $best_distance} { set best $point; set best_distance $distance }
  }
  return $best
}
proc distance_to {sites point} {
  lassign $point x y
  set best inf
  dict for {key site} $sites {
    set best [expr {min($best, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
  }
  return $best
}

# Over the whole core one cluster at the middle of every square. Over the
# registers one in every square that holds some, moved in rounds to the
# middle of the registers nearest to it, then more where registers are still
# further than spare_cover from every cluster.
set sites {}
if {$spare_where eq "core"} {
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      dict set sites [list $column $row] [list \
        [expr {round([$core xMin] + ($column + 0.5) * $square_x)}] \
        [expr {round([$core yMin] + ($row + 0.5) * $square_y)}]]
    }
  }
} else {
  dict for {square points} $registers { dict set sites $square [central_register $points] }
  set all [concat {*}[dict values $registers]]
  for {set round 0} {$round < 3} {incr round} {
    set groups {}
    foreach point $all {
      set best {}
      set best_distance inf
      dict for {key site} $sites {
        set distance [expr {hypot([lindex $site 0] - [lindex $point 0], [lindex $site 1] - [lindex $point 1])}]
        if {$distance < $best_distance} { set best $key; set best_distance $distance }
      }
      dict lappend groups $best $point
    }
    dict for {key points} $groups { dict set sites $key [central_register $points] }
  }
  set cover [expr {$spare_cover * $dbu}]
  set extra 0
  while 1 {
    set uncovered [lmap point $all { if {[distance_to $sites $point] <= $cover} continue; set point }]
    if {![llength $uncovered]} break
    set best {}
    set best_count 0
    foreach point $uncovered {
      set count 0
      foreach other $uncovered {
        if {hypot([lindex $other 0] - [lindex $point 0], [lindex $other 1] - [lindex $point 1]) <= $cover} { incr count }
      }
      if {$count > $best_count} { set best $point; set best_count $count }
    }
    lassign [square_of {*}$best] column row
    dict set sites [list $column $row x[incr extra]] $best
  }
}

# Cells of a cluster, every input tied low
set tie_master [$db findMaster $spare_tie]
set spares 0
set ties 0
set untouchable {}
dict for {square site} $sites {
  set name [join $square _]
  lassign $site x y
  set inputs {}
  set index 0
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${name}_$index]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      # A dont_touch flop stops the clock tree builder
      if {![string match *df* $master_name]} { lappend untouchable $inst }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend inputs $term }
      }
      incr index
      incr spares
    }
  }
  # Ties by spare_tie_per: "pin" gives each input a tie of its own, "cell"
  # one tie to each spare cell, shared by that cell's inputs. Release 1.1's
  # extraction read a tie net shared by several cells as open where the
  # router joined it at a T-junction; nets within one cell were read whole
  # (runs/tile_recovery_1.3.rst). The ties are numbered in the order of the
  # cluster's cells (and of their input pins, one a pin), which the spare
  # check reads as the record of which tie serves which inputs.
  if {$spare_tie_per eq "pin"} {
    set groups [lmap term $inputs { list $term }]
  } elseif {$spare_tie_per eq "cell"} {
    set groups {}
    set previous {}
    foreach term $inputs {
      set cell [[$term getInst] getName]
      if {$cell ne $previous} { lappend groups {} }
      lset groups end [concat [lindex $groups end] [list $term]]
      set previous $cell
    }
  } else {
    error "spares: spare_tie_per must be pin or cell, not $spare_tie_per"
  }
  foreach group $groups {
    set tie [odb::dbInst_create $block $tie_master spare_tie_${name}_$ties]
    lassign [[[lindex $group 0] getInst] getLocation] tie_x tie_y
    $tie setLocation $tie_x $tie_y
    $tie setPlacementStatus PLACED
    lappend untouchable $tie
    # A net named as its tie cell breaks the netlist's and the SPEF's names
    set net [odb::dbNet_create $block spare_low_${name}_$ties]
    [$tie findITerm L_LO] connect $net
    foreach term $group { $term connect $net }
    $net setDoNotTouch 1
    incr ties
  }
}
global_connect
foreach inst $untouchable { $inst setDoNotTouch 1 }
puts "spares: $spares cells and $ties ties in [dict size $sites] clusters on a grid of $columns x $rows"

estimate_parasitics -placement
report_stage spares
save_checkpoint 5_spares
