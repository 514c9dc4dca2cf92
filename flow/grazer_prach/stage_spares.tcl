source flow/spares.tcl

# The block's clusters stand among dense registers, where legalizing moved a
# cluster's cells up to 20 um from its site and left a register 150.04 um
# from its nearest NOR2. Each cluster's gates and flop are set instead in two
# abutted lines on the rows at its site, and fixed so that no later stage
# moves them. Their ties are left to the legalizer.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc row_at {x y} {
  set best {}
  set best_distance inf
  foreach row $::rows {
    lassign $row x_min y_min x_max y_max
    set dx [expr {$x < $x_min ? $x_min - $x : ($x > $x_max ? $x - $x_max : 0)}]
    set dy [expr {$y < $y_min ? $y_min - $y : ($y >= $y_max ? $y - $y_max + 1 : 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < $best_distance} { set best $row; set best_distance $distance }
  }
  return $best
}

# A row next to the given one that holds the span from x_min to x_max
proc row_beside {row x_min x_max} {
  lassign $row -> y_min -> y_max
  foreach other $::rows {
    lassign $other other_x_min other_y_min other_x_max other_y_max
    if {$other_y_min != $y_max && $other_y_max != $y_min} continue
    if {$other_x_min <= $x_min && $other_x_max >= $x_max} { return $other }
  }
  return {}
}

proc line_width {insts} {
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  return $width
}

# Left edge of a line of this width centred on x, on the row's sites
proc line_start {row x width} {
  lassign $row x_min -> x_max -> -> site_width
  set start [expr {max($x_min, min($x_max - $width, round($x - $width / 2.0)))}]
  return [expr {$x_min + (($start - $x_min) / $site_width) * $site_width}]
}

proc place_line {insts row start} {
  lassign $row -> y_min -> -> orient
  set x $start
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y_min
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+_\d+(?:_x\d+)?)_(\d+)$} [$inst getName] -> cluster index]} {
    dict lappend members $cluster [list $index $inst]
  }
}
set fixed 0
dict for {cluster entries} $members {
  set insts [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
  set first [lindex $insts 0]
  lassign [$first getLocation] x y
  set x [expr {$x + [[$first getMaster] getWidth] / 2}]
  set y [expr {$y + [[$first getMaster] getHeight] / 2}]

  # The flop and the first gates on the site's row, the other gates beside it
  set flops [lmap inst $insts { if {![string match *df* [[$inst getMaster] getName]]} continue; set inst }]
  set gates [lmap inst $insts { if {[string match *df* [[$inst getMaster] getName]]} continue; set inst }]
  set line_a [concat $flops [lrange $gates 0 3]]
  set line_b [lrange $gates 4 end]
  set row [row_at $x $y]
  set start_a [line_start $row $x [line_width $line_a]]
  set start_b [line_start $row $x [line_width $line_b]]
  set beside [row_beside $row $start_b [expr {$start_b + [line_width $line_b]}]]
  if {$beside eq {}} { error "spares: no row beside cluster $cluster at ([expr {$x / $dbu}], [expr {$y / $dbu}])" }
  place_line $line_a $row $start_a
  place_line $line_b $beside $start_b
  incr fixed [llength $insts]
}
puts "spares: $fixed cells in [dict size $members] clusters fixed on their rows"
save_checkpoint 5_spares
