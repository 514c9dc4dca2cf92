# Stand-alone SDC of one level, mode and corner, its clock reference given as figures
# LEVEL=prach_tile MODE=func CORNER=slow BUILD=build OUT=build/handoff/prach_tile sta scripts/handoff_sdc.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set build $::env(BUILD)
set out $::env(OUT)
source flow/kit.tcl
source flow/$level/settings.tcl
set sdc constraints/${level}_$mode.sdc
array set spef_suffix {slow .slow typ "" fast .fast}
set spef $build/$level/$top$spef_suffix($corner).spef
if {![file exists $spef]} { error "no SPEF $spef" }

# Sign-off's view of the final layout at this corner
read_liberty [cell_lib $corner]
foreach macro $macros { read_liberty [macro_lib $macro $corner] }
read_verilog $build/$level/12_final.v
link_design $top
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# Sign-off counts each budget from the clock's arrival at the register
# nearest the mean: the late arrival for -max, the early one for -min.
set arrivals {}
set references {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  set vertex [lindex [$reference vertices] 0]
  foreach side {min max} name {early late} {
    set found [dict filter [::clock_arrival::edges $vertex rise $side] script {key time} {
      expr {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"}
    }]
    if {[dict size $found] != 1} { error "$clock: no single $name arrival at [get_full_name $reference]" }
    dict set arrivals $clock $name [format %.3f [sta::time_sta_ui [lindex $found 1]]]
  }
  dict set references $clock [get_full_name $reference]
  puts "arrival $clock $corner $mode: mean [format %.3f [mean_clock_arrival $clock]],\
    reference [get_full_name $reference] early [dict get $arrivals $clock early] late [dict get $arrivals $clock late] ns"
}

# Replay the SDC in an interpreter of its own that writes each command out.
# Object queries are kept as text, and at_mean_arrival becomes a marker that
# turns the delay into the budget plus (inputs) or less (outputs) the
# measured arrival.
set lines {}
proc record {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0 || ![string match @* [lindex $args $at+1]]} {
    lappend ::lines [join [concat $command $args]]
    return
  }
  set clock [string range [lindex $args $at+1] 1 end]
  set words [lreplace $args $at $at+1]
  set sides {}
  foreach side {max min} { if {"-$side" in $words} { lappend sides $side } }
  if {![llength $sides]} { set sides {max min} }
  set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
  set delay -1
  for {set i 0} {$i < [llength $words]} {incr i} {
    if {[lindex $words $i] eq "-clock"} { incr i; continue }
    if {![string match -* [lindex $words $i]]} { set delay $i; break }
  }
  if {$delay < 0 || ![string is double -strict [lindex $words $delay]]} { error "no delay in: $command $args" }
  set sign [dict get {set_input_delay + set_output_delay -} $command]
  foreach side $sides {
    set arrival [dict get {max late min early} $side]
    set line [lreplace $words $delay $delay "\[expr {[lindex $words $delay] $sign \$${clock}_$arrival}\]"]
    lappend ::lines [join [concat $command [linsert $line $delay -$side]]]
  }
}
proc query {command args} {
  return "\[[list $command {*}$args]\]"
}

set replay [interp create]
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell
    set_load set_max_fanout set_timing_derate set_input_delay set_output_delay set_multicycle_path
    set_max_delay set_false_path} {
  $replay alias $command record $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks all_clocks all_inputs all_outputs current_design} {
  $replay alias $command query $command
}
$replay alias at_mean_arrival apply {{clock} { list -clock $clock -reference_pin @$clock }}
$replay alias source apply {{file} {
  if {$file ne "/opt/signoff/sdc.tcl"} { error "the SDC sources $file" }
}}
$replay eval {set ::clock_tree_built 1}
set channel [open $sdc]
$replay eval [read $channel]
close $channel
interp delete $replay

# Hand-off file
array set corner_name {slow "slow (1.08 V, 125 C, max RC)" typ "typical (1.20 V, 25 C, nominal RC)" fast "fast (1.32 V, -40 C, min RC)"}
file mkdir $out
set file $out/${top}_${mode}_$corner.sdc
set channel [open $file.tmp w]
puts $channel "# $top, $mode mode, $corner_name($corner) corner"
puts $channel "# Written by scripts/handoff_sdc.tcl from $sdc on the final layout."
puts $channel "# Port budgets count from the clock arrival at one register, which a new"
puts $channel "# clock tree moves."
puts $channel ""
puts $channel "# Clock arrival at the register nearest the mean, ns: late for -max budgets, early for -min"
dict for {clock times} $arrivals {
  puts $channel "# $clock: [dict get $references $clock]"
  puts $channel "set ${clock}_late [dict get $times late]"
  puts $channel "set ${clock}_early [dict get $times early]"
}
puts $channel ""
puts $channel [join $lines \n]
close $channel
file rename -force $file.tmp $file
puts "wrote $file"
