# Holds the spare cells of a level's database to the spare settings.
# Usage: LEVEL=prach_tile DB=build/prach_tile/12_final.odb openroad -no_init -no_splash -exit scripts/check_spares.tcl
# PATCH overrides eco/LEVEL.patch, and PATCH= (empty) checks without a patch.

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
set needed {spare_mix spare_tie spare_tie_per spare_reach spare_share}
if {$level eq "grazer_prach"} { lappend needed tile channel east_margin }
foreach name $needed {
  if {![info exists $name]} { cannot_run settings "$name is not set in flow/$level/settings.tcl" }
}
if {[llength $spare_mix] % 2 || ![llength $spare_mix] || [llength $spare_share] != 2} {
  cannot_run settings "spare_mix must pair masters with counts, spare_share must give two bounds"
}
if {$spare_tie_per ni {pin cell}} { cannot_run settings "spare_tie_per must be pin or cell, not $spare_tie_per" }

# Patch of a metal-only change
if {[info exists ::env(PATCH)]} {
  set patch_file $::env(PATCH)
} elseif {[file exists eco/$level.patch]} {
  set patch_file eco/$level.patch
} else {
  set patch_file {}
}
namespace eval patch {
  variable functions {}
  variable connections {}
  proc function {name rtl equation} { variable functions; lappend functions $name }
  proc connect {instance pin net} { variable connections; lappend connections [list $instance $pin $net] }
}
if {$patch_file ne {}} {
  if {![file readable $patch_file]} { cannot_run patch "$patch_file cannot be read" }
  if {[catch {namespace eval patch [list source $patch_file]} message]} { cannot_run patch "$patch_file cannot be read: $message" }
  if {![llength $patch::connections]} { cannot_run patch "$patch_file connects nothing" }
}
set named [dict create]
set patched_pins [dict create]
foreach connection $patch::connections {
  lassign $connection instance pin
  if {![string match spare_* $instance] || [string match spare_tie_* $instance]} continue
  dict set named $instance 1
  dict set patched_pins $instance/$pin 1
}
if {$patch_file eq {}} {
  puts "patch: none, so no spare may be used"
} else {
  puts "patch: $patch_file, [llength $patch::functions] functions, [llength $patch::connections] connections,\
    [dict size $named] spares named"
}

set db_file $::env(DB)
if {![file exists $db_file]} { cannot_run database "$db_file is missing" }
if {[catch {read_db $db_file} message]} { cannot_run database "$db_file cannot be read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} { cannot_run database "$db_file holds no instances" }
set dbu [$block getDbUnitsPerMicron]

proc master_of {inst} { return [[$inst getMaster] getName] }
proc is_flop {inst} { string match sg13g2_*df* [master_of $inst] }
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
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Spares by master and cluster
set spares {}
set ties {}
set misnamed {}
set clusters [dict create]
set cluster_ties [dict create]
set by_master [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_tie_* $name]} {
    lappend ties $inst
    if {[regexp {^spare_tie_(\d+_\d+(?:_x\d+)?)_(\d+)$} $name -> cluster index]} {
      dict lappend cluster_ties $cluster [list $index $inst]
    } else {
      lappend misnamed $name
    }
  } elseif {[string match spare_* $name]} {
    lappend spares $inst
    dict lappend by_master [master_of $inst] $inst
    if {[regexp {^spare_(\d+_\d+(?:_x\d+)?)_(\d+)$} $name -> cluster index]} {
      dict lappend clusters $cluster [list $index $inst]
    } else {
      lappend misnamed $name
    }
  }
}
set cluster_count [dict size $clusters]
set cluster_size [tcl::mathop::+ {*}[dict values $spare_mix]]

# Ties to the inputs they were made for. The spare stage numbers a cluster's
# ties in the order of its cells and their input pins: one tie a pin where
# spare_tie_per is "pin", one a cell, shared by its inputs, where it is
# "cell". The ECO leaves the net of a tie whose inputs it took all without a
# load, so that order is the record of which tie served which inputs.
proc pin_name {term} { return [[$term getInst] getName]/[[$term getMTerm] getName] }
proc output_of {inst} {
  foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return $term } }
  return {}
}
set own_net [dict create]
set tie_input [dict create]
set unmatched {}
dict for {cluster entries} $clusters {
  set groups {}
  foreach entry [lsort -integer -index 0 $entries] {
    set inputs {}
    foreach term [[lindex $entry 1] getITerms] { if {[$term isInputSignal]} { lappend inputs $term } }
    if {$spare_tie_per eq "cell"} {
      if {[llength $inputs]} { lappend groups $inputs }
    } else {
      foreach term $inputs { lappend groups [list $term] }
    }
  }
  set own [expr {[dict exists $cluster_ties $cluster] ? [lsort -integer -index 0 [dict get $cluster_ties $cluster]] : {}}]
  if {[llength $own] != [llength $groups]} {
    lappend unmatched "$cluster\([llength $own]/[llength $groups]\)"
    continue
  }
  foreach entry $own group $groups {
    set tie [lindex $entry 1]
    set output [output_of $tie]
    foreach term $group {
      dict set own_net [pin_name $term] [expr {$output eq {} ? "NULL" : [$output getNet]}]
      dict lappend tie_input [$tie getName] [pin_name $term]
    }
  }
}
foreach cluster [dict keys $cluster_ties] {
  if {![dict exists $clusters $cluster]} { lappend unmatched "$cluster\([llength [dict get $cluster_ties $cluster]]/0\)" }
}

# Used spares: a pin on any net but its own tie's, or an output connected
proc on_own_tie {term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return 0 }
  set pin [pin_name $term]
  if {[dict exists $::own_net $pin]} { return [expr {$net eq [dict get $::own_net $pin]}] }
  on_tie $term
}
proc is_used {inst} {
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL"} continue
    if {[$term isOutputSignal] || ([$term isInputSignal] && ![on_own_tie $term])} { return 1 }
  }
  return 0
}
set used {}
set used_by_master [dict create]
foreach inst $spares {
  if {![is_used $inst]} continue
  lappend used [$inst getName]
  dict incr used_by_master [master_of $inst]
}
set used [lsort -dictionary $used]

puts "spares: [llength $spares] cells in $cluster_count clusters, [llength $ties] ties, [llength $used] used"
set missing {}
set wrong_count {}
foreach {master number} $spare_mix {
  set count [expr {[dict exists $by_master $master] ? [llength [dict get $by_master $master]] : 0}]
  set used_count [expr {[dict exists $used_by_master $master] ? [dict get $used_by_master $master] : 0}]
  puts [format "  %-18s %5d  (%d a cluster)  %3d used  %3d free" $master $count $number $used_count [expr {$count - $used_count}]]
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
if {[llength $used]} { puts "used: [join $used]" }
verdict spare_names [expr {![llength $misnamed]}] "not named spare_CLUSTER_INDEX or spare_tie_CLUSTER_INDEX (CLUSTER: COLUMN_ROW or COLUMN_ROW_xN): [some $misnamed]"
set unnamed [lmap name $used { if {[dict exists $named $name]} continue; set name }]
if {$patch_file eq {}} {
  verdict spare_used_named [expr {![llength $unnamed]}] "used spares, with no patch: [some $unnamed]"
} else {
  set idle [lmap name [lsort -dictionary [dict keys $named]] { if {$name in $used} continue; set name }]
  verdict spare_used_named [expr {![llength $unnamed]}] "used spares that $patch_file does not name: [some $unnamed]"
  verdict spare_named_used [expr {![llength $idle]}] "spares that $patch_file names and the database does not use: [some $idle]"
}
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

# Reach from every register to the nearest spare of each type. A used spare
# flop is a register of the design, and only free spares serve a later change,
# so where spares are used the nearest free one is measured too, and registers
# that are within the reach of a spare but not of a free one are listed as
# gaps without failing.
set used_set [dict create]
foreach name $used { dict set used_set $name 1 }
set registers {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  if {[string match spare_* [$inst getName]] && ![dict exists $used_set [$inst getName]]} continue
  lappend registers [list [$inst getName] {*}[centre $inst]]
}
set too_far {}
set stranded [dict create]
set worst_reach 0.0
set worst_free 0.0
set gaps {}
if {![llength $registers]} {
  verdict spare_reach 0 "no registers (sg13g2_*df*) found"
} elseif {![llength $spares]} {
  verdict spare_reach 0 "no spare cells to measure from [llength $registers] registers"
} else {
  if {[llength $used]} {
    puts "reach from [llength $registers] registers, centre to centre, to the nearest spare and the nearest free spare:"
  } else {
    puts "reach from [llength $registers] registers, centre to centre:"
  }
  foreach {master number} $spare_mix {
    if {![dict exists $by_master $master]} {
      puts [format "  %-18s  absent" $master]
      lappend too_far $master
      continue
    }
    set points [lmap inst [dict get $by_master $master] {
      list {*}[centre $inst] [expr {![dict exists $used_set [$inst getName]]}]
    }]
    set farthest -1.0
    set farthest_register {}
    set farthest_free -1.0
    set farthest_free_register {}
    set beyond {}
    foreach register $registers {
      lassign $register name x y
      set nearest Inf
      set nearest_free Inf
      foreach point $points {
        lassign $point px py free
        set distance [expr {($px - $x) ** 2 + ($py - $y) ** 2}]
        if {$distance < $nearest} { set nearest $distance }
        if {$free && $distance < $nearest_free} { set nearest_free $distance }
      }
      if {$nearest > $spare_reach ** 2} {
        dict set stranded $name 1
      } elseif {$nearest_free > $spare_reach ** 2} {
        lappend beyond [list $name [expr {sqrt($nearest_free)}]]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_register $name
      }
      if {$nearest_free > $farthest_free} {
        set farthest_free $nearest_free
        set farthest_free_register $name
      }
    }
    set farthest [expr {sqrt($farthest)}]
    set farthest_free [expr {sqrt($farthest_free)}]
    set worst_reach [expr {max($worst_reach, $farthest)}]
    set worst_free [expr {max($worst_free, $farthest_free)}]
    if {[llength $used]} {
      puts [format "  %-18s %7.1f um  %-50s %7.1f um  %s" $master $farthest $farthest_register $farthest_free $farthest_free_register]
    } else {
      puts [format "  %-18s %7.1f um  %s" $master $farthest $farthest_register]
    }
    if {$farthest > $spare_reach} { lappend too_far $master }
    if {[llength $beyond]} { lappend gaps $master [lsort -real -decreasing -index 1 $beyond] }
  }
  verdict spare_reach [expr {![llength $too_far]}] \
    [format "largest %.1f um (at most %.1f), %d registers beyond it; types out of reach or absent: %s" \
      $worst_reach $spare_reach [dict size $stranded] [some $too_far]]
  foreach {master beyond} $gaps {
    set names [lmap entry [lrange $beyond 0 2] { lindex $entry 0 }]
    if {[llength $beyond] > 3} { lappend names ... }
    puts [format "gap   spare_reach %s: %d registers beyond %.1f um from a free one, worst %.1f um: %s" \
      $master [llength $beyond] $spare_reach [lindex $beyond 0 1] [join $names]]
  }
  if {[llength $used]} { puts "reach gaps: [expr {[llength $gaps] / 2}] types, listed and not failed" }
}

# Ties and connections
proc judge {name offenders detail} {
  if {![llength $::spares]} {
    verdict $name 0 "no spare cells to judge"
    return
  }
  verdict $name [expr {![llength $offenders]}] "$detail: [some $offenders]"
}

# Spares the patch names are held only to their dont_touch and to having no
# open input, since it ties them into the design.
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
  if {[dict exists $named $name]} {
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] eq "NULL"} { lappend untied "[pin_name $term] open" }
    }
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    set pin [pin_name $term]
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

# A tie may drive nothing only where the patch took its input
set tie_wrong {}
set tie_crowded {}
set tie_open {}
set tie_cut 0
set most_loads 0
foreach tie $ties {
  set name [$tie getName]
  if {[master_of $tie] ne $spare_tie} { lappend tie_wrong "$name [master_of $tie]" }
  set output [output_of $tie]
  if {$output eq {} || [$output getNet] eq "NULL" || ![loads_of [$output getNet]]} {
    set served [expr {[dict exists $tie_input $name] ? [dict get $tie_input $name] : {}}]
    set kept [lmap input $served { if {[dict exists $patched_pins $input]} continue; set input }]
    if {[llength $served] && ![llength $kept]} { incr tie_cut } else { lappend tie_open "$name\([join $served ,]\)" }
    continue
  }
  set loads [loads_of [$output getNet]]
  set most_loads [expr {max($most_loads, $loads)}]
  if {$loads > 8} { lappend tie_crowded "$name $loads" }
}
judge spare_placed $unplaced "spares and ties unplaced"
judge spare_gates_dont_touch $gates_free "spare gates not dont_touch"
judge spare_flops_free $flops_held "spare flops dont_touch"
judge spare_inputs_tied $untied \
  "input pins of spares the patch does not name that are not on a net driven by a $spare_tie spare_tie_* cell, or open pins of named ones"
judge spare_outputs_open $loaded "output pins with a load, of spares the patch does not name"
judge spare_clock $clocked "spare flops the patch does not name whose CLK is not on a tie's net"
judge spare_scan [lsort -unique $scanned] "spare flops the patch does not name whose SCD or Q reaches other than a tie or spare inputs"
if {![llength $ties]} {
  verdict spare_ties 0 "no spare_tie_* cells"
} else {
  verdict spare_ties [expr {![llength $tie_wrong] && ![llength $tie_crowded] && ![llength $tie_open] && ![llength $unmatched]}] \
    "[llength $ties] ties (one a $spare_tie_per), at most $most_loads loads each (8 allowed), $tie_cut driving nothing where the patch took every input they served;\
      over 8: [some $tie_crowded]; not $spare_tie: [some $tie_wrong]; driving nothing otherwise: [some $tie_open];\
      clusters with ties and their cells' inputs in different numbers (ties/${spare_tie_per}s): [some $unmatched]"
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

set summary [format "%d spares in %d clusters, %d ties, %.2f%% of the placed cells, nearest spare of each type within %.1f um" \
  [llength $spares] $cluster_count [llength $ties] [expr {100 * $share}] $worst_reach]
if {[llength $used]} {
  append summary [format ", %d used and %d free, nearest free spare of each type within %.1f um, gaps in %d types" \
    [llength $used] [expr {[llength $spares] - [llength $used]}] $worst_free [expr {[llength $gaps] / 2}]]
}
finish $summary
