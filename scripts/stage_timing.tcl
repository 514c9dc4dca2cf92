# Timing, cells and placement moves of one checkpoint, timed as the flow does
#   LEVEL=prach_tile THREADS=4 BUILD_DIR=build/prach_tile DB=8_groute PREVIOUS=7_cts \
#     PARASITICS=global_routing OUT=file TO="pins" openroad -no_init -no_splash -exit -threads 4 scripts/stage_timing.tcl
# Moves are measured from global placement (5_place) and from PREVIOUS, and
# distances from the middles of the spare grid, with or without spares.

source flow/common.tcl
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics ni {placement global_routing}} { error "stage timing: parasitics $parasitics unknown" }
foreach name {DB OUT} {
  if {![info exists ::env($name)]} { error "stage timing: $name is not set" }
}
if {![info exists spare_pitch]} { error "stage timing: spare_pitch is not set in flow/$level/settings.tcl" }
if {![file exists $build/$::env(DB).odb] || ![file exists $build/5_place.odb]} {
  error "stage timing: $build/$::env(DB).odb or $build/5_place.odb is missing"
}
if {$::env(DB) ni {5_place 5_spares 6_detail}} { set ::clock_tree_built 1 }
open_checkpoint $::env(DB)
estimate_parasitics -$parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set out [open $::env(OUT) w]
proc say {text} { puts $::out $text; puts $text }
proc um {value} { expr {double($value) / $::dbu} }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

say "stage timing: $build/$::env(DB).odb, $parasitics parasitics, corners $flow_corners"
say [format "setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# Middles of the spare grid, as flow/spares.tcl lays it over the core
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend sites [list [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}] \
      [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($rows))}]]
  }
}
proc to_spares {point} {
  set best inf
  foreach site $::sites {
    set best [expr {min($best, abs([lindex $site 0] - [lindex $point 0]) + abs([lindex $site 1] - [lindex $point 1]))}]
  }
  um $best
}

# Cells by kind
set kinds {register logic tie clock repair hold spare spare_tie diode}
foreach kind $kinds { dict set count $kind 0; dict set area $kind 0.0 }
proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set output_net NULL
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { set output_net [$term getNet] }
  }
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} { return diode }
  if {[string match spare_tie_* $name]} { return spare_tie }
  if {[string match spare_* $name]} { return spare }
  if {[string match sg13g2_tie* $master]} { return tie }
  if {[string match clkload* $name] || ($output_net ne "NULL" && [$output_net getSigType] eq "CLOCK")} { return clock }
  if {[string match sg13g2_dlygate* $master] || [string match hold* $name]} { return hold }
  if {[regexp {^(rebuffer|split|clone|input|output|wire|max_|load_slew|fanout)} $name]} { return repair }
  if {[string match sg13g2_*df* $master]} { return register }
  return logic
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_ANTENNACELL}} continue
  set kind [kind_of $inst]
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set total_count [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
say [format "cells: %d, %.0f um2, %.2f%% of the rows" $total_count $total_area [expr {100 * $total_area / $row_area}]]
foreach kind $kinds {
  say [format "  %-10s %6d  %9.0f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}

# Moves since global placement, and in this stage
proc open_other {name} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::build/$name.odb
  [$db getChip] getBlock
}
set placed_block [open_other 5_place]
set previous_block [expr {[info exists ::env(PREVIOUS)] ? [open_other $::env(PREVIOUS)] : "NULL"}]
proc moved {inst other} {
  if {$other eq "NULL"} { return {} }
  set before [$other findInst [$inst getName]]
  if {$before eq "NULL"} { return {} }
  lassign [centre $before] x0 y0
  lassign [centre $inst] x y
  um [expr {abs($x - $x0) + abs($y - $y0)}]
}
set near_moves {}
set far_moves {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  set move [moved $inst $placed_block]
  if {$move eq {}} continue
  if {[to_spares [centre $inst]] <= 20.0} { lappend near_moves $move } else { lappend far_moves $move }
}
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} { return "none" }
  format "%d cells, mean %.2f um, 95%% %.2f um, max %.2f um" $count \
    [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted [expr {$count * 95 / 100}]] [lindex $sorted end]
}
set spare_distances {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { lappend spare_distances [to_spares [centre $inst]] }
}
if {[llength $spare_distances]} {
  say [format "spares and their ties: %d cells, within %.1f um of a grid site" [llength $spare_distances] \
    [tcl::mathfunc::max {*}$spare_distances]]
} else {
  say "spares and their ties: none"
}
set hpwl 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [string match spare_* [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set box [$net getTermBBox]
  incr hpwl [expr {[$box dx] + [$box dy]}]
}
say [format "nets' HPWL, spare nets left out: %.0f um" [um $hpwl]]
say "moves since global placement, within 20 um of a spare site: [spread $near_moves]"
say "moves since global placement, further: [spread $far_moves]"

# Worst setup paths: clocks, cell and wire delay, and the cells in order.
# Each path end is read whole before any pin arrival, since that query frees
# the path ends
proc path_facts {path} {
  set points [get_property $path points]
  set cell_delay 0.0
  set wire_delay 0.0
  set previous {}
  set insts {}
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne {}} {
      if {[$pin is_driver]} {
        set cell_delay [expr {$cell_delay + $time - $previous}]
      } else {
        set wire_delay [expr {$wire_delay + $time - $previous}]
      }
    }
    set previous $time
    if {![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ni $insts} { lappend insts $inst }
    }
  }
  dict create start [get_property $path startpoint] end [get_property $path endpoint] \
    slack [get_property $path slack] first [get_property [lindex $points 0] arrival] arrival $previous \
    cells $cell_delay wires $wire_delay \
    points [llength $points] insts $insts
}

# The launch clock is read only once the tree is built: an ideal clock's pin
# arrival is not the latency that the path starts from
proc path_summary {facts} {
  set start [dict get $facts start]
  set launch "ideal"
  if {[info exists ::clock_tree_built] && ![$start is_top_level_port]} {
    set launch [format %.3f [get_property [sta::find_pin "[get_full_name [$start instance]]/CLK"] arrival_max_rise]]
  }
  set arrival [dict get $facts arrival]
  say [format "path %s -> %s, slack %.3f ns: launch clock %s, startpoint %.3f, cells %.3f, wires %.3f, arrival %.3f, required %.3f ns, %d points" \
    [get_full_name $start] [get_full_name [dict get $facts end]] [dict get $facts slack] $launch \
    [dict get $facts first] [dict get $facts cells] [dict get $facts wires] $arrival \
    [expr {$arrival + [dict get $facts slack]}] [dict get $facts points]]
}

proc path_cells {facts} {
  say [format "  %-48s %-18s %8s %8s %7s %7s %7s %8s" cell master x y placed stage spares net_hpwl]
  set length 0.0
  set insts [dict get $facts insts]
  foreach inst $insts {
    set net_length ""
    if {$inst ne [lindex $insts end]} {
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set box [[$term getNet] getTermBBox]
        set net_length [um [expr {[$box dx] + [$box dy]}]]
      }
      set length [expr {$length + $net_length}]
      set net_length [format %.1f $net_length]
    }
    lassign [centre $inst] x y
    set columns {}
    foreach other [list $::placed_block $::previous_block] {
      set move [moved $inst $other]
      lappend columns [expr {$move eq {} ? ($other eq "NULL" ? "-" : "new") : [format %.1f $move]}]
    }
    say [format "  %-48s %-18s %8.2f %8.2f %7s %7s %7.1f %8s" [$inst getName] [[$inst getMaster] getName] \
      [um $x] [um $y] {*}$columns [to_spares [list $x $y]] $net_length]
  }
  say [format "  nets' HPWL %.1f um" $length]
}

set worst_paths [lmap path [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] { path_facts $path }]
set endpoint_paths {}
if {[info exists ::env(TO)]} {
  foreach pin $::env(TO) {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $pin]] 0]
    if {$path eq ""} { error "stage timing: no setup path to $pin" }
    lappend endpoint_paths [path_facts $path]
  }
}
set slacks [lmap path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.3 -sort_by_slack] { get_property $path slack }]
set line "setup endpoints below"
foreach limit {0.1 0.15 0.2 0.3} {
  append line [format " %.2f: %d," $limit [llength [lmap slack $slacks { if {$slack < $limit} { set slack } else continue }]]]
}
set worst_100 [lrange [lsort -real $slacks] 0 99]
if {[llength $worst_100]} {
  append line [format " mean of the worst %d: %.3f ns" [llength $worst_100] [expr {[tcl::mathop::+ {*}$worst_100] / [llength $worst_100]}]]
}
say $line
foreach facts $worst_paths { path_summary $facts }
say "worst setup path, cells in order (um: place, move since global placement, move in this stage, distance to a spare site, HPWL of the output net):"
path_summary [lindex $worst_paths 0]
path_cells [lindex $worst_paths 0]
foreach facts $endpoint_paths {
  say "worst setup path to [get_full_name [dict get $facts end]]:"
  path_summary $facts
  path_cells $facts
}
close $out

set file [open $::env(OUT) a]
puts $file ""
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $::env(OUT)
if {[info exists ::env(TO)]} {
  report_checks -path_delay max -to [get_pins $::env(TO)] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $::env(OUT)
}
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(OUT)
report_wns -digits 3 >> $::env(OUT)
report_tns -digits 3 >> $::env(OUT)
report_design_area >> $::env(OUT)
