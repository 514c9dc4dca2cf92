# Holds the spare cells of a level's database to the spare settings.
# Usage: LEVEL=prach_tile DB=build/prach_tile/12_final.odb openroad -no_init -no_splash -exit scripts/check_spares.tcl

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "LEVEL"}]
set failed {}
set passed 0

proc verdict {name ok detail} {
  if {$ok} { incr ::passed; puts "pass  $name: $detail" } else { lappend ::failed $name; puts "FAIL  $name: $detail" }
}
proc finish {summary} {
  puts "check_spares: $::passed passed, [llength $::failed] failed"
  if {[llength $::failed]} {
    puts "FAIL spares $::level: [join $::failed {, }]"
    exit 1
  }
  puts "pass spares $::level: $summary"
  exit 0
}
proc some {items} {
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} { lappend shown ... }
  string trimright "[llength $items] $shown"
}
proc cannot_run {name detail} {
  verdict $name 0 $detail
  finish {}
}

# Settings and database
if {![info exists ::env(LEVEL)] || ![info exists ::env(DB)]} { cannot_run setup "LEVEL and DB must both be set" }
if {![file exists flow/$level/settings.tcl]} { cannot_run setup "flow/$level/settings.tcl is missing" }
source flow/kit.tcl
source flow/$level/settings.tcl
set needed {spare_mix spare_tie spare_reach spare_share}
if {$level eq "grazer_prach"} { lappend needed tile channel east_margin }
foreach name $needed {
  if {![info exists $name]} { cannot_run settings "$name is not set in flow/$level/settings.tcl" }
}
if {[llength $spare_mix] % 2 || ![llength $spare_mix] || [llength $spare_share] != 2} {
  cannot_run settings "spare_mix must pair masters with counts, spare_share must give two bounds"
}

set db_file $::env(DB)
if {![file exists $db_file]} { cannot_run database "$db_file is missing" }
if {[catch {read_db $db_file} message]} { cannot_run database "$db_file cannot be read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} { cannot_run database "$db_file holds no instances" }
set dbu [$block getDbUnitsPerMicron]

proc master_of {inst} { return [[$inst getMaster] getName] }
proc is_flop {inst} { string match sg13g2_*df* [master_of $inst] }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Spares by master and cluster
set spares {}
set ties {}
set misnamed {}
set clusters [dict create]
set by_master [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_tie_* $name]} {
    lappend ties $inst
    if {![regexp {^spare_tie_\d+_\d+(_x\d+)?_\d+$} $name]} { lappend misnamed $name }
  } elseif {[string match spare_* $name]} {
    lappend spares $inst
    dict lappend by_master [master_of $inst] $inst
    if {[regexp {^spare_(\d+_\d+(?:_x\d+)?)_\d+$} $name -> cluster]} { dict set clusters $cluster 1 } else { lappend misnamed $name }
  }
}
set cluster_count [dict size $clusters]
set cluster_size [tcl::mathop::+ {*}[dict values $spare_mix]]
puts "spares: [llength $spares] cells in $cluster_count clusters, [llength $ties] ties"
set missing {}
set wrong_count {}
foreach {master number} $spare_mix {
  set count [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
  puts [format "  %-18s %5d  (%d a cluster)" $master $count $number]
  if {!$count} { lappend missing $master }
  if {$count != $cluster_count * $number} { lappend wrong_count "$master $count" }
}
foreach master [dict keys $by_master] {
  if {![dict exists $spare_mix $master]} {
    puts [format "  %-18s %5d  (not in spare_mix)" $master [llength [dict get $by_master $master]]]
    lappend wrong_count "$master [llength [dict get $by_master $master]]"
  }
}
verdict spare_masters [expr {![llength $missing]}] "masters of spare_mix missing: [some $missing]"
if {!$cluster_count} {
  verdict spare_counts 0 "no cluster of spare_CLUSTER_INDEX cells"
} else {
  verdict spare_counts [expr {![llength $wrong_count]}] \
    "$cluster_count clusters of $cluster_size cells; masters whose count is not clusters x spare_mix: [some $wrong_count]"
}
verdict spare_names [expr {![llength $misnamed]}] "not named spare_CLUSTER_INDEX or spare_tie_CLUSTER_INDEX (CLUSTER: COLUMN_ROW or COLUMN_ROW_xN): [some $misnamed]"
set unplaced [lmap inst [concat $spares $ties] { if {[$inst isPlaced]} continue; $inst getName }]

# Share of the placed cells. The project's records count standard cells other
# than fill, decap and tap cells, so antenna diodes, ties and spares are in and
# macros are out.
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  incr placed_cells
}
lassign $spare_share share_low share_high
set share [expr {$placed_cells ? [llength $spares] / double($placed_cells) : 0.0}]
puts "placed cells: $placed_cells (standard cells other than fill, decap and tap; antenna diodes, ties and spares counted, macros not)"
verdict spare_share [expr {$share >= $share_low && $share <= $share_high}] \
  [format "%d spares are %.2f%% of %d placed cells (%.0f%% to %.0f%%)" [llength $spares] [expr {100 * $share}] $placed_cells \
    [expr {100 * $share_low}] [expr {100 * $share_high}]]

# Reach from every register to the nearest spare of each type
set registers {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![is_flop $inst]} continue
  lappend registers [list [$inst getName] {*}[centre $inst]]
}
set too_far {}
set stranded [dict create]
set worst_reach 0.0
if {![llength $registers]} {
  verdict spare_reach 0 "no registers (sg13g2_*df*) found"
} elseif {![llength $spares]} {
  verdict spare_reach 0 "no spare cells to measure from [llength $registers] registers"
} else {
  puts "reach from [llength $registers] registers, centre to centre:"
  foreach {master number} $spare_mix {
    if {![dict exists $by_master $master]} {
      puts [format "  %-18s  absent" $master]
      lappend too_far $master
      continue
    }
    set points [lmap inst [dict get $by_master $master] { centre $inst }]
    set farthest -1.0
    set farthest_register {}
    foreach register $registers {
      lassign $register name x y
      set nearest Inf
      foreach point $points {
        lassign $point px py
        set distance [expr {($px - $x) ** 2 + ($py - $y) ** 2}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $spare_reach ** 2} { dict set stranded $name 1 }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_register $name
      }
    }
    set farthest [expr {sqrt($farthest)}]
    set worst_reach [expr {max($worst_reach, $farthest)}]
    puts [format "  %-18s %7.1f um  %s" $master $farthest $farthest_register]
    if {$farthest > $spare_reach} { lappend too_far $master }
  }
  verdict spare_reach [expr {![llength $too_far]}] \
    [format "largest %.1f um (at most %.1f), %d registers beyond it; types out of reach or absent: %s" \
      $worst_reach $spare_reach [dict size $stranded] [some $too_far]]
}

# Ties and connections
proc driver_of {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
  return {}
}
proc loads_of {net} {
  expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}
}
proc on_tie {term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  expr {$driver ne {} && [string match spare_tie_* [[$driver getInst] getName]] && [master_of [$driver getInst]] eq $::spare_tie}
}
proc judge {name offenders detail} {
  if {![llength $::spares]} {
    verdict $name 0 "no spare cells to judge"
    return
  }
  verdict $name [expr {![llength $offenders]}] "$detail: [some $offenders]"
}

set gates_free {}
set flops_held {}
set untied {}
set loaded {}
set clocked {}
set scanned {}
foreach inst $spares {
  set name [$inst getName]
  if {[is_flop $inst]} {
    if {[$inst isDoNotTouch]} { lappend flops_held $name }
  } elseif {![$inst isDoNotTouch]} {
    lappend gates_free $name
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    set pin $name/[[$term getMTerm] getName]
    if {[$term isInputSignal] && ![on_tie $term]} { lappend untied $pin }
    if {[$term isOutputSignal] && $net ne "NULL" && [loads_of $net]} { lappend loaded $pin }
  }
  if {![is_flop $inst]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![on_tie $clock] || [[$clock getNet] getSigType] eq "CLOCK"} { lappend clocked $name }
  set scan_in [$inst findITerm SCD]
  set scan_out [$inst findITerm Q]
  if {$scan_in eq "NULL" || ![on_tie $scan_in] || [llength [[$scan_in getNet] getBTerms]]} {
    lappend scanned $name
  } else {
    foreach term [[$scan_in getNet] getITerms] {
      if {[$term isInputSignal] && ![string match spare_* [[$term getInst] getName]]} { lappend scanned $name }
    }
  }
  if {$scan_out ne "NULL" && [$scan_out getNet] ne "NULL" && [loads_of [$scan_out getNet]]} { lappend scanned $name }
}
set tie_wrong {}
set tie_crowded {}
set most_loads 0
foreach tie $ties {
  if {[master_of $tie] ne $spare_tie} { lappend tie_wrong "[$tie getName] [master_of $tie]" }
  foreach term [$tie getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set loads [loads_of [$term getNet]]
    set most_loads [expr {max($most_loads, $loads)}]
    if {$loads > 8} { lappend tie_crowded "[$tie getName] $loads" }
  }
}
judge spare_placed $unplaced "spares and ties unplaced"
judge spare_gates_dont_touch $gates_free "spare gates not dont_touch"
judge spare_flops_free $flops_held "spare flops dont_touch"
judge spare_inputs_tied $untied "spare input pins not on a net driven by a $spare_tie spare_tie_* cell"
judge spare_outputs_open $loaded "spare output pins with a load"
judge spare_clock $clocked "spare flops whose CLK is not on a tie's net"
judge spare_scan [lsort -unique $scanned] "spare flops whose SCD or Q reaches other than a tie or spare inputs"
if {![llength $ties]} {
  verdict spare_ties 0 "no spare_tie_* cells"
} else {
  verdict spare_ties [expr {![llength $tie_wrong] && ![llength $tie_crowded]}] \
    "[llength $ties] ties, at most $most_loads loads each (8 allowed); over 8: [some $tie_crowded]; not $spare_tie: [some $tie_wrong]"
}

# Block only: keep-out, macros and the channels between tiles
proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}
set cluster_cells [concat $spares $ties]
if {$level ne "grazer_prach"} {
  puts "keep-out, macros and channels: judged at the block only"
} elseif {[set tile_master [[ord::get_db] findMaster $tile]] eq "NULL"} {
  verdict spare_keep_out 0 "the database has no master $tile, so the keep-out cannot be derived"
} else {
  set die [$block getDieArea]
  set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
  set tile_pitch [expr {floor(($tile_width + $channel) / 0.48) * 0.48}]
  set keep [list [expr {round((2 * $tile_pitch + $tile_width + $east_margin) * $dbu)}] \
    [expr {[$die yMax] - [$die dx] / 4}] [$die xMax] [$die yMax]]
  set in_keep_out [lmap inst $cluster_cells { if {![overlaps [$inst getBBox] {*}$keep]} continue; $inst getName }]
  if {![llength $spares]} {
    verdict spare_keep_out 0 "no spare cells to judge"
  } else {
    verdict spare_keep_out [expr {![llength $in_keep_out]}] [format "spares and ties in the keep-out from (%.2f, %.2f): %s" \
      [expr {[lindex $keep 0] / double($dbu)}] [expr {[lindex $keep 1] / double($dbu)}] [some $in_keep_out]]
  }

  set macros {}
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[master_of $inst] eq $tile} { dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst] }
  }
  set in_macro {}
  foreach inst $cluster_cells {
    foreach macro $macros {
      set box [$macro getBBox]
      if {[overlaps [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend in_macro "[$inst getName] [$macro getName]" }
    }
  }
  judge spare_macros $in_macro "spares and ties inside the box of one of [llength $macros] macros"

  set channels {}
  dict for {bottom members} $rows {
    set previous {}
    foreach item [lsort -integer -index 0 $members] {
      set box [[lindex $item 1] getBBox]
      if {$previous ne {}} { lappend channels [list [$previous xMax] [$box yMin] [$box xMin] [$box yMax]] }
      set previous $box
    }
  }
  set in_channel [lmap inst $cluster_cells {
    set hit 0
    foreach gap $channels { if {[overlaps [$inst getBBox] {*}$gap]} { set hit 1 } }
    if {!$hit} continue
    $inst getName
  }]
  if {[llength $channels] != 4} {
    verdict spare_channels 0 "[llength $channels] channels between tiles found, 4 expected"
  } else {
    judge spare_channels $in_channel "spares and ties in the 4 channels between tiles"
  }
}

finish [format "%d spares in %d clusters, %d ties, %.2f%% of the placed cells, nearest spare of each type within %.1f um" \
  [llength $spares] $cluster_count [llength $ties] [expr {100 * $share}] $worst_reach]
