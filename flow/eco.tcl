# Metal-only change on a routed base: the patch eco/LEVEL.patch connects
# spare cells and moves pins between nets, and only the nets it touches lose
# their wires and are routed again, globally here and in detail in eco_route.
# No cell is added, removed, moved or resized.
#   ECO_BASE    the base's final database

source flow/common.tcl
set ::clock_tree_built 1
read_views
read_db $::env(ECO_BASE)
read_constraints
set_wire_parasitics
set_routing_layers -signal $route_layers -clock $route_layers
set block [ord::get_db_block]

proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
set before [cell_state]

# Guides for the routed nets, so that the incremental route has them
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion
global_route -start_incremental

# Database names escape the brackets of bus bits
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$::block findNet $name] }
  return $net
}

set touched {}
set created {}
set cut_ties {}
set untouchable {}
set functions {}

proc function {name rtl equation} {
  lappend ::functions $name
  puts "eco: $name ($rtl)"
}

proc connect {inst_name pin net_name} {
  set inst [$::block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $inst_name] }
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  # Spares and their tie nets are dont_touch, which also bars these edits
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set ::untouchable [$inst getName] $inst
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [db_name $net_name]]
    lappend ::created $net_name
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} { error "eco: $inst_name/$pin is already on $net_name" }
    if {[string match spare_low_* [$old getName]]} { lappend ::cut_ties [$old getName] }
    $old setDoNotTouch 0
    dict set ::touched [$old getName] $old
    $term disconnect
  }
  $term connect $net
  dict set ::touched [$net getName] $net
}

source eco/$level.patch
dict for {name inst} $untouchable { $inst setDoNotTouch 1 }

# A tie whose inputs were all taken keeps its cell and its net, now without
# a load: with the net gone, sign-off counted the tie as a removed cell. A
# tie shared by a cell's inputs (spare_tie_per cell) that still serves some
# of them is routed again to those alone.
set cut 0
foreach name [lsort -unique $cut_ties] {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  if {[llength [$net getITerms]] > 1} continue
  dict unset touched $name
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr cut
}

# Every connection has a driver and a load
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { incr drivers } elseif {[$term isInputSignal]} { incr loads }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1 || $loads < 1} { error "eco: net $name has $drivers drivers and $loads loads" }
}

if {[cell_state] ne $before} { error "eco: the patch changed cells" }

dict for {name net} $touched { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
puts "eco: [llength $functions] functions, [dict size $touched] nets to route, [llength $created] new,\
  [llength [lsort -unique $cut_ties]] spare tie nets cut from inputs, $cut of them left without a load"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

set file [open $build/reports/eco_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

estimate_parasitics -global_routing
report_stage eco
save_checkpoint 11_eco
