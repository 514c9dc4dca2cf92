# Flat timing of grazer_prach with its six tiles, one corner a session:
#   BUILD=build CORNER=slow sta -no_init -no_splash -exit scripts/flat_timing.tcl

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0.0}]
set offset_limit [expr {[info exists ::env(OFFSET_LIMIT)] ? $::env(OFFSET_LIMIT) : 0.150}]
set csv_file [expr {[info exists ::env(CSV)] ? $::env(CSV) : "$build/checks/flat_$corner.csv"}]
set ::env(BUILD) $build
source flow/kit.tcl
source flow/grazer_prach/settings.tcl
if {$corner ni {slow fast}} { error "flat: corner $corner is not slow or fast" }

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5}
set lanes {0 1}
set srams [lmap macro $macros { if {[is_kit_sram $macro]} { set macro } else continue }]

# Max RC at slow and min RC at fast, as sign-off extracts them
set tile_spef $build/$tile/$tile.$corner.spef
set top_spef $build/$top/$top.$corner.spef
set inputs [list $build/$tile/12_final.v $build/$top/12_final.v $tile_spef $top_spef \
  $constraints [cell_lib $corner] {*}[lmap macro $srams { macro_lib $macro $corner }]]
foreach file $inputs {
  if {![file readable $file]} { error "flat: $file is missing" }
}

# Views and netlists: the tile's netlist stands for each of its instances
define_corners $corner
read_liberty [cell_lib $corner]
foreach macro $srams { read_liberty [macro_lib $macro $corner] }
read_verilog $build/$tile/12_final.v
read_verilog $build/$top/12_final.v
link_design $top
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [[$cell cell] liberty_cell] eq "NULL"} { lappend boxes [get_full_name $cell] }
}
if {[llength $boxes]} { error "flat: [llength $boxes] cells have no Liberty view, e.g. [lrange $boxes 0 2]" }
foreach inst $tiles {
  set cell [get_cells -quiet $inst]
  if {$cell eq "" || [get_property $cell ref_name] ne $tile} { error "flat: $inst is not an instance of $tile" }
  if {![llength [get_cells -quiet $inst/*]]} { error "flat: $inst was linked as a leaf cell" }
}

# Parasitics, the tile's once per instance. A driver left unannotated fails
# unless it drives nothing (dummy clock loads, unused SRAM outputs).
read_spef $top_spef
foreach inst $tiles { read_spef -path $inst $tile_spef }
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { error "flat: no parasitic annotation report" }
set unannotated {}
set missing [dict create block 0]
foreach inst $tiles { dict set missing $inst 0 }
# A driver is listed with one space of indent; under a partly annotated
# driver its unannotated loads follow with two, and are not counted.
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)\s*$} $line -> name]} continue
  set group [expr {[regexp {^(u_tile\d)/} $name -> inst] ? $inst : "block"}]
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] eq "NULL"} continue
  if {$pin ne "NULL" && [llength [get_pins -quiet -of_objects [$pin net]]] < 2
      && ![llength [get_ports -quiet -of_objects [$pin net]]]} continue
  dict incr missing $group
  lappend unannotated $name
}

# Coverage per SPEF read: drivers with parasitics over all drivers, those that
# drive nothing counted as covered, so that a SPEF read under the wrong path or
# of the wrong design shows as such
set min_coverage 0.99
set coverage {}
foreach group [concat block $tiles] {
  if {$group eq "block"} {
    set cells [get_cells -quiet -filter "ref_name != $tile" *]
    set drivers [llength [get_ports -quiet -filter "direction == input" *]]
  } else {
    set cells [get_cells -quiet $group/*]
    set drivers 0
  }
  incr drivers [llength [get_pins -quiet -of_objects $cells -filter "direction == output"]]
  set annotated [expr {$drivers - [dict get $missing $group]}]
  set ratio [expr {$drivers ? double($annotated) / $drivers : 0.0}]
  lappend coverage [list $group $annotated $drivers $ratio]
}
set sparse {}
foreach entry $coverage {
  lassign $entry group annotated drivers ratio
  set line "$group $annotated of $drivers ([format %.1f [expr {100 * $ratio}]]%)"
  puts "parasitics: $line"
  if {$ratio < $min_coverage} { lappend sparse $line }
}
if {[llength $sparse]} { error "flat: parasitics on too few drivers: [join $sparse {, }]" }
if {[llength $unannotated]} {
  error "flat: [llength $unannotated] connected drivers without parasitics, e.g. [lrange $unannotated 0 4]"
}

# Constraints as built: propagated clocks and 5% derates. The two clocks
# share no period, which every cross-clock report repeats.
suppress_msg 1010
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc ns {value} { return [format %.3f $value] }
set figures {}
proc figure {name value} {
  lappend ::figures [list $name $value]
}

# Whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns] {
  if {![string is double -strict $value]} { error "flat: no slack was found ($value)" }
}
figure setup_wns_ns [ns $setup_wns]
figure setup_tns_ns [ns $setup_tns]
figure hold_wns_ns [ns $hold_wns]

# Registers that start paths into a tile's port pins
set registers {}
foreach cell [all_registers -edge_triggered] { dict set registers [get_full_name $cell] 1 }
proc launching {pins} {
  set found {}
  foreach cell [get_fanin -to $pins -flat -startpoints_only -only_cells] {
    if {[dict exists $::registers [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

# Endpoints behind a tile's pins, of one lane or of all. The broadcast lands
# in the tile's single input register, which both lanes read (synthesis names
# it after lane 0's ports), so it is taken whole for each lane. The stall
# reaches each lane's clock gates and that register's gates, which count for
# both lanes. Antenna diodes end fanout too, and are skipped as cells
# without an output.
proc tile_endpoints {inst pins {lane ""}} {
  set found {}
  foreach pin [get_fanout -from $pins -flat -endpoints_only] {
    set name [get_full_name $pin]
    if {![string match $inst/* $name]} continue
    set cell [get_cells -of_objects $pin]
    if {![llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} continue
    if {$lane ne "" && [regexp {gen_lane\\?\[(\d+)\\?\]} $name -> owner] && $owner != $lane} continue
    lappend found $pin
  }
  return $found
}

proc worst_path {from through to side} {
  set ends [find_timing_paths -from $from -through $through -to $to -path_delay $side \
    -group_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set rows {}
set stall_launch {}
set broadcast_launch {}
set worst_row_setup ""
set worst_row_hold ""
foreach inst $tiles {
  set stall_pin [get_pins $inst/bc_stall]
  set broadcast_pins [get_pins [list $inst/bc_sample* $inst/bc_valid $inst/bc_first $inst/bc_last]]
  set stall_from [launching $stall_pin]
  set broadcast_from [launching $broadcast_pins]
  if {![llength $stall_from]} { error "flat: no register drives $inst/bc_stall" }
  if {![llength $broadcast_from]} { error "flat: no register drives the broadcast pins of $inst" }
  lappend stall_launch {*}[lmap cell $stall_from { get_full_name $cell }]
  lappend broadcast_launch {*}[lmap cell $broadcast_from { get_full_name $cell }]
  foreach lane $lanes {
    set row [list $inst $lane]
    foreach from [list $stall_from $broadcast_from] through [list $stall_pin $broadcast_pins] kind {stall broadcast} \
      lane_filter [list $lane ""] {
      set to [tile_endpoints $inst $through $lane_filter]
      if {![llength $to]} { error "flat: no $kind endpoint of lane $lane in $inst" }
      foreach side {max min} check {setup hold} {
        set slack [worst_path $from $through $to $side]
        if {$slack eq "" || ![string is double -strict $slack]} {
          error "flat: no $check path of the $kind into lane $lane of $inst"
        }
        lappend row $slack
        set worst_name worst_row_$check
        if {[set $worst_name] eq "" || $slack < [set $worst_name]} { set $worst_name $slack }
      }
      lappend row [llength $to]
    }
    lappend rows $row
  }
}

# Clock latency at the block's own flops and at each tile's flops
proc latency {clock_pins} {
  set early {}
  set late {}
  foreach pin $clock_pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $late]} { return {} }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean [llength $late]]
}
set groups [dict create block {}]
foreach inst $tiles { dict set groups $inst {} }
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_tile\d)/} $name -> inst] ? $inst : "block"}]
  dict lappend groups $group $pin
}
set latencies {}
dict for {group pins} $groups {
  set measured [latency $pins]
  if {![llength $measured]} { error "flat: no clk_core register in $group" }
  dict set latencies $group $measured
}
set block_mean [lindex [dict get $latencies block] 2]
set offsets {}
dict for {group measured} $latencies {
  lassign $measured low high mean count
  figure ${group}_latency_min_ns [ns $low]
  figure ${group}_latency_max_ns [ns $high]
  if {$group ne "block"} {
    dict set offsets $group [expr {$mean - $block_mean}]
    figure ${group}_offset_ns [ns [dict get $offsets $group]]
  }
}
foreach row $rows {
  lassign $row inst lane stall_setup stall_hold stall_ends broadcast_setup broadcast_hold broadcast_ends
  foreach name {stall_setup stall_hold broadcast_setup broadcast_hold} {
    figure ${inst}_lane${lane}_${name}_ns [ns [set $name]]
  }
}

# Report
puts "\nflat timing of $top with six $tile instances, corner $corner, build $build"
puts "parasitics: $top_spef, $tile_spef for each tile"
puts [format "%-8s %10s %10s %9s" group annotated drivers coverage]
foreach entry $coverage {
  lassign $entry group annotated drivers ratio
  puts [format "%-8s %10d %10d %8.2f%%" $group $annotated $drivers [expr {100 * $ratio}]]
}
puts ""
puts [format "%-22s %10s" "setup WNS (ns)" [ns $setup_wns]]
puts [format "%-22s %10s" "setup TNS (ns)" [ns $setup_tns]]
puts [format "%-22s %10s" "hold WNS (ns)" [ns $hold_wns]]
puts "\nslack (ns) from the feeder's stall and broadcast registers to each lane's registers and clock gates"
puts "(ends: endpoints counted; the broadcast ends in the tile's input register, which both lanes read)"
puts [format "%-8s %4s %12s %12s %5s %12s %12s %5s %8s" tile lane "stall setup" "stall hold" ends \
  "bcast setup" "bcast hold" ends offset]
foreach row $rows {
  lassign $row inst lane stall_setup stall_hold stall_ends broadcast_setup broadcast_hold broadcast_ends
  puts [format "%-8s %4s %12s %12s %5d %12s %12s %5d %8s" $inst $lane [ns $stall_setup] [ns $stall_hold] \
    $stall_ends [ns $broadcast_setup] [ns $broadcast_hold] $broadcast_ends [ns [dict get $offsets $inst]]]
}
puts "stall registers: [lsort -unique $stall_launch]"
puts "broadcast registers: [llength [lsort -unique $broadcast_launch]]"
puts "\nclk_core latency (ns) at the flops; offset is the tile's mean less the block's"
puts [format "%-8s %6s %8s %8s %8s %8s" group flops min max mean offset]
dict for {group measured} $latencies {
  lassign $measured low high mean count
  set offset ""
  if {$group ne "block"} { set offset [ns [dict get $offsets $group]] }
  puts [format "%-8s %6d %8s %8s %8s %8s" $group $count [ns $low] [ns $high] [ns $mean] $offset]
}
puts ""
foreach entry $figures { puts "flat ${corner}_[lindex $entry 0] [lindex $entry 1]" }

# Table for the documents
file mkdir [file dirname $csv_file]
set csv [open $csv_file.tmp w]
puts $csv "corner,tile,lane,stall_setup_ns,stall_hold_ns,broadcast_setup_ns,broadcast_hold_ns,latency_offset_ns"
foreach row $rows {
  lassign $row inst lane stall_setup stall_hold stall_ends broadcast_setup broadcast_hold broadcast_ends
  puts $csv [join [list $corner $inst $lane [ns $stall_setup] [ns $stall_hold] [ns $broadcast_setup] \
    [ns $broadcast_hold] [ns [dict get $offsets $inst]]] ,]
}
close $csv
file rename -force $csv_file.tmp $csv_file

puts ""
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# Verdict
set failures {}
if {$setup_wns < $setup_margin} { lappend failures "setup WNS [ns $setup_wns] ns" }
if {$hold_wns < $hold_margin} { lappend failures "hold WNS [ns $hold_wns] ns" }
if {$worst_row_setup < $setup_margin} { lappend failures "worst lane setup [ns $worst_row_setup] ns" }
if {$worst_row_hold < $hold_margin} { lappend failures "worst lane hold [ns $worst_row_hold] ns" }
# Each tile's mean clock arrival within offset_limit of the block's, at slow
if {$corner eq "slow"} {
  dict for {group offset} $offsets {
    if {abs($offset) > $offset_limit} { lappend failures "$group clock offset [ns $offset] ns beyond $offset_limit" }
  }
}
set summary "setup WNS [ns $setup_wns] ns, hold WNS [ns $hold_wns] ns, lanes setup [ns $worst_row_setup] ns,\
  hold [ns $worst_row_hold] ns (margins $setup_margin and $hold_margin ns)"
if {$corner eq "slow"} { append summary ", tile clock offsets within $offset_limit ns" }
if {[llength $failures]} {
  puts "FAIL flat $corner: [join $failures {, }]; $summary"
  exit 1
}
puts "pass flat $corner: $summary"
