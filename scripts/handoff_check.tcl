# Load test of one hand-off folder in plain OpenSTA, reading only the
# folder's files, the kit's views and, at the block, the tile's folder.
#   STEP=liberty  the level's three Liberty files against its LEF's pins
#   STEP=power    the netlist with power pins links
#   STEP=timing   netlist, SPEF and SDC of one mode at one corner
# LEVEL=grazer_prach STEP=timing MODE=func CORNER=slow HANDOFF=build/handoff sta scripts/handoff_check.tcl

set level $::env(LEVEL)
set step $::env(STEP)
set handoff $::env(HANDOFF)
set folder $handoff/$level
source flow/kit.tcl
source flow/$level/settings.tcl

proc need {file} {
  if {![file exists $file]} { error "missing $file" }
  return $file
}

# Macro views: the kit's SRAMs, and hardened levels from their own folders
proc read_macro_views {corner} {
  foreach macro $::macros {
    if {[is_kit_sram $macro]} {
      read_liberty [macro_lib $macro $corner]
    } else {
      read_liberty [need $::handoff/$macro/${macro}_$corner.lib]
    }
  }
}

if {$step eq "liberty"} {
  set channel [open [need $folder/$top.lef]]
  set lef_pins [regexp -all -inline -line {^  PIN (\S+)$} [read $channel]]
  close $channel
  set lef_pins [lsort [lmap {match name} $lef_pins { if {$name in {VDD VSS}} continue; set name }]]
  set failed 0
  foreach corner {slow typ fast} {
    read_liberty [need $folder/${top}_$corner.lib]
    set library [get_libs ${top}_$corner]
    set cell [get_lib_cells ${top}_$corner/$top]
    set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
    set buses [lsort [lmap pin [get_lib_pins -of_objects $cell] {
      if {![regexp {^(.*)\[\d+\]$} [get_name $pin] -> base]} continue; set base
    }]]
    set lib_bits [lsort [lmap pin $lib_pins { if {$pin in $buses} continue; set pin }]]
    puts "liberty $corner: [get_name $library], cell $top, [llength $lib_bits] pins"

    # Supplies are the LEF's; write_timing_model in OpenROAD turns them into
    # plain input pins, which is noted and left to the reader
    set supplies [lmap pin $lib_bits { if {$pin ni {VDD VSS}} continue; set pin }]
    if {[llength $supplies]} { puts "note liberty $corner: supply pins $supplies written as signal pins" }
    set lib_bits [lmap pin $lib_bits { if {$pin in {VDD VSS}} continue; set pin }]
    # Each clock pin's clock tree path arcs: both present, min at most max
    set channel [open $folder/${top}_$corner.lib]
    set text [read $channel]
    close $channel
    foreach {match clock} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;} $text] {
      set start [string first $match $text]
      set end [string length $text]
      foreach next [list "\n    pin(" "\n    bus("] {
        set at [string first $next $text [expr {$start + 1}]]
        if {$at > 0 && $at < $end} { set end $at }
      }
      set group [string range $text $start [expr {$end - 1}]]
      set arcs {}
      foreach kind {min max} {
        if {[regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\);\\s*\\x7d\\s*cell_fall\\(scalar\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\);" \
              $group -> rise fall]} {
          dict set arcs $kind [list $rise $fall]
        }
      }
      if {[dict size $arcs] != 2} {
        puts "FAIL liberty $corner: clock $clock has no min and max clock tree path arcs"
        set failed 1
        continue
      }
      lassign [dict get $arcs min] min_rise min_fall
      lassign [dict get $arcs max] max_rise max_fall
      if {$min_rise > $max_rise || $min_fall > $max_fall} {
        puts "FAIL liberty $corner: clock $clock tree path min above max (rise $min_rise > $max_rise or fall $min_fall > $max_fall)"
        set failed 1
      } else {
        puts "liberty $corner: clock $clock tree path rise $min_rise..$max_rise, fall $min_fall..$max_fall"
      }
    }
    if {$lib_bits ne $lef_pins} {
      set only_lef [lmap pin $lef_pins { if {$pin in $lib_bits} continue; set pin }]
      set only_lib [lmap pin $lib_bits { if {$pin in $lef_pins} continue; set pin }]
      puts "FAIL liberty $corner: pins differ from the LEF's, LEF alone [lrange $only_lef 0 9], Liberty alone [lrange $only_lib 0 9]"
      set failed 1
    }
  }
  if {$failed} { exit 1 }
  puts "pass $level liberty: three corners, [llength $lef_pins] signal pins as in the LEF"
  exit
}

if {$step eq "power"} {
  read_liberty [cell_lib typ]
  read_macro_views typ
  read_verilog [need $folder/$top.pg.v]
  if {![link_design $top]} { error "$top.pg.v does not link" }
  set instances [llength [get_cells *]]
  puts "pass $level power netlist: $instances instances, [llength [get_ports *]] ports"
  exit
}

# Timing of one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
array set spef_suffix {slow .slow typ "" fast .fast}
read_liberty [cell_lib $corner]
read_macro_views $corner
read_verilog [need $folder/$top.v]
link_design $top
read_spef [need $folder/$top$spef_suffix($corner).spef]
read_sdc [need $folder/${top}_${mode}_$corner.sdc]

puts "timing $level $mode $corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_clock_latency -include_internal_latency -digits 3
# Drivers and input ports that reach no load need no parasitics or budget
proc loads {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} {
    set net [$pin net]
    set count -1
  } else {
    set net [sta::find_net $name]
    set count 0
  }
  if {$net eq "NULL"} { return 0 }
  set pins [$net pin_iterator]
  while {[$pins has_next]} { $pins next; incr count }
  $pins finish
  return $count
}

proc report_lines {name command} {
  set file $::handoff/check_${::level}_${::mode}_${::corner}_$name
  {*}$command > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  file delete $file
  puts $text
  return $text
}

set failed 0
set annotation [report_lines annotation {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no count of unannotated drivers in the annotation report"
}
set listed [lrange [regexp -all -inline -line {^ (\S+)$} $annotation] 0 end]
set unannotated [lmap {line name} $listed { if {![loads $name]} continue; set name }]
puts "unannotated drivers with a load: [llength $unannotated]"
if {[llength $unannotated]} {
  puts "FAIL $level $mode $corner: [llength $unannotated] loaded nets without parasitics: [lrange $unannotated 0 9]"
  set failed 1
}

set setup [report_lines setup {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}]
if {$setup ne ""} {
  puts "FAIL $level $mode $corner: check_setup finds unconstrained or unclocked endpoints, loops or clock faults"
  set failed 1
}
set inputs [report_lines inputs {check_setup -verbose -no_input_delay}]
set unbudgeted [lmap {line name} [regexp -all -inline -line {^  (\S+)$} $inputs] { if {![loads $name]} continue; set name }]
if {[llength $unbudgeted]} {
  puts "FAIL $level $mode $corner: inputs with loads and no input delay: $unbudgeted"
  set failed 1
}
if {$failed} { exit 1 }
puts "pass $level $mode $corner: every loaded net annotated, every endpoint constrained"
