# Load test of one hand-off folder in plain OpenSTA, reading only the
# folder's files, the kit's views and, at the block, the tile's folder.
#   STEP=liberty  the level's three Liberty files against its LEF's pins and
#                 outline, with supply pins, leakage and the kit's voltages
#   STEP=power    the netlist with power pins links
#   STEP=timing   netlist, SPEF and SDC of one mode at one corner
#   STEP=arcs     the clock tree path arcs of the level's Liberty at one
#                 corner against the latency that its netlist, SPEF and
#                 functional SDC give at each clock's sinks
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

# Supply voltage of the kit's cell library at a corner
proc kit_voltage {corner} {
  set channel [open [cell_lib $corner]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage]} {
      close $channel
      return $voltage
    }
  }
  close $channel
  error "no nom_voltage in [cell_lib $corner]"
}

# Each pin and bus group of the cell, and each member pin of a bus, with its
# related supply pins: a list of {name power ground}
proc signal_groups {text} {
  set stack {}
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> kind name]} {
      lappend stack [list $kind $name {} {}]
    } elseif {[string trim $line] eq "\x7d"} {
      if {![llength $stack]} { error "unbalanced braces" }
      lassign [lindex $stack end] kind name power ground
      set parents [lmap group [lrange $stack 0 end-1] { lindex $group 0 }]
      if {($parents eq {library cell} && $kind in {pin bus}) || ($parents eq {library cell bus} && $kind eq "pin")} {
        lappend groups [list $name $power $ground]
      }
      set stack [lrange $stack 0 end-1]
    } elseif {[string first "\x7b" $line] >= 0 || [string first "\x7d" $line] >= 0} {
      error "unreadable group line: [string trim $line]"
    } elseif {[regexp {^\s*related_(power|ground)_pin\s*:\s*"?(\w+)"?\s*;} $line -> kind pin] && [llength $stack]} {
      lset stack end [expr {$kind eq "power" ? 2 : 3}] $pin
    }
  }
  if {[llength $stack]} { error "unbalanced braces" }
  return $groups
}

if {$step eq "liberty"} {
  set channel [open [need $folder/$top.lef]]
  set lef [read $channel]
  close $channel
  set lef_pins [regexp -all -inline -line {^  PIN (\S+)$} $lef]
  set lef_pins [lsort [lmap {match name} $lef_pins { if {$name in {VDD VSS}} continue; set name }]]
  if {![regexp -line {^  SIZE ([0-9.]+) BY ([0-9.]+) ;$} $lef -> width height]} {
    error "no SIZE in $folder/$top.lef"
  }
  set outline [expr {$width * $height}]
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

    set channel [open $folder/${top}_$corner.lib]
    set text [read $channel]
    close $channel

    # Supplies: VDD at the kit's voltage of the corner and VSS at 0, both as
    # pg_pin groups and never as signal pins
    set voltage [kit_voltage $corner]
    set maps {}
    foreach {match name value} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([^)\s]+)\s*\)\s*;} $text] {
      dict set maps $name $value
    }
    foreach {name wanted} [list VDD $voltage VSS 0] {
      if {![dict exists $maps $name]} {
        puts "FAIL liberty $corner: no voltage_map of $name"
        set failed 1
      } elseif {![string is double -strict [dict get $maps $name]] || abs([dict get $maps $name] - $wanted) > 1e-6} {
        puts "FAIL liberty $corner: voltage_map $name at [dict get $maps $name] V, the kit's corner is at $wanted V"
        set failed 1
      }
    }
    set pg_pins {}
    foreach {match name body} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}} $text] {
      dict set pg_pins $name $body
    }
    foreach {name type} {VDD primary_power VSS primary_ground} {
      if {![dict exists $pg_pins $name]} {
        puts "FAIL liberty $corner: no pg_pin $name"
        set failed 1
        continue
      }
      set body [dict get $pg_pins $name]
      if {![regexp "voltage_name\\s*:\\s*\"?$name\"?\\s*;" $body] || ![regexp "pg_type\\s*:\\s*$type\\s*;" $body]} {
        puts "FAIL liberty $corner: pg_pin $name is not voltage_name $name with pg_type $type"
        set failed 1
      }
    }
    set supplies [lmap pin $lib_bits { if {$pin ni {VDD VSS}} continue; set pin }]
    if {[llength $supplies]} {
      puts "FAIL liberty $corner: supply pins $supplies written as signal pins"
      set failed 1
    }
    set lib_bits [lmap pin $lib_bits { if {$pin in {VDD VSS}} continue; set pin }]
    set unrelated {}
    set groups [signal_groups $text]
    foreach group $groups {
      lassign $group name power ground
      if {$power ne "VDD" || $ground ne "VSS"} { lappend unrelated $name }
    }
    if {[llength $unrelated]} {
      puts "FAIL liberty $corner: [llength $unrelated] of [llength $groups] pin and bus groups without related_power_pin VDD and related_ground_pin VSS: [lrange $unrelated 0 9]"
      set failed 1
    } else {
      puts "liberty $corner: VDD $voltage V, VSS 0 V, [llength $groups] pin and bus groups related to both"
    }

    # Leakage, and the LEF outline's area to rounding
    set leakages [regexp -all -inline {\ycell_leakage_power\s*:\s*([^;\s]+)\s*;} $text]
    if {[llength $leakages] != 2 || ![string is double -strict [lindex $leakages 1]] || [lindex $leakages 1] <= 0} {
      puts "FAIL liberty $corner: no single positive cell_leakage_power"
      set failed 1
    } elseif {![regexp {leakage_power_unit\s*:\s*"?([^";\s]+)"?\s*;} $text -> unit]} {
      puts "FAIL liberty $corner: no leakage_power_unit"
      set failed 1
    } else {
      puts "liberty $corner: cell_leakage_power [lindex $leakages 1] (unit $unit)"
    }
    set areas [regexp -all -inline -line {^\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$} $text]
    if {[llength $areas] != 2} {
      puts "FAIL liberty $corner: [expr {[llength $areas] / 2}] area attributes, expected one"
      set failed 1
    } elseif {abs([lindex $areas 1] - $outline) > 0.01} {
      puts "FAIL liberty $corner: area [lindex $areas 1], the LEF outline $width x $height is [format %.3f $outline]"
      set failed 1
    } else {
      puts "liberty $corner: area [lindex $areas 1] as the LEF outline $width x $height"
    }

    # Each clock pin's clock tree path arcs: both present, min at most max
    set clock_pins [regexp -all -inline {pin\("([^"]+)"\) \{[^{}]*\sclock : true;} $text]
    if {![llength $clock_pins]} {
      puts "FAIL liberty $corner: no clock pin"
      set failed 1
    }
    foreach {match clock} $clock_pins {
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
  puts "pass $level liberty: three corners, [llength $lef_pins] signal pins as in the LEF, supply pins, leakage and outline area"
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

# Clock tree path arcs of one corner, the only one loaded. The Liberty's
# arcs come from report_clock_latency in the hand-off step; here each clock's
# sinks are taken from all_registers, the arrival at each sink's clock pin is
# read from the timing graph, and a hardened macro's own tree is added from
# the min and max arcs of its Liberty file as read here. As the view was
# written: functional constraints without a driving cell and no derates.
proc tree_arcs {file clock} {
  set channel [open [need $file]]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} { return {} }
  set end [string length $text]
  foreach next [list "\n    pin(" "\n    bus("] {
    set at [string first $next $text [expr {$start + 1}]]
    if {$at > 0 && $at < $end} { set end $at }
  }
  set group [string range $text $start [expr {$end - 1}]]
  set arcs {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\);\\s*\\x7d\\s*cell_fall\\(scalar\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\);" \
            $group -> rise fall]} {
      error "no ${kind}_clock_tree_path arc with rise and fall on $clock in $file"
    }
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "unreadable ${kind}_clock_tree_path of $clock in $file"
    }
    dict set arcs $kind rise $rise
    dict set arcs $kind fall $fall
  }
  return $arcs
}

if {$step eq "arcs"} {
  set corner $::env(CORNER)
  set tolerance 0.001
  array set spef_suffix {slow .slow typ "" fast .fast}
  read_liberty [cell_lib $corner]
  read_macro_views $corner
  read_verilog [need $folder/$top.v]
  link_design $top
  read_spef [need $folder/$top$spef_suffix($corner).spef]
  rename set_driving_cell set_driving_cell_skipped
  proc set_driving_cell {args} {}
  read_sdc [need $folder/${top}_func_$corner.sdc]
  rename set_driving_cell {}
  rename set_driving_cell_skipped set_driving_cell
  unset_timing_derate

  # Own tree of each hardened macro's clock pins, from its Liberty file
  set internal {}
  foreach macro $::macros {
    if {[is_kit_sram $macro]} continue
    dict set internal $macro $::handoff/$macro/${macro}_$corner.lib
  }
  set failed 0
  set view $folder/${top}_$corner.lib
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {![llength $clocks]} { error "no clock in ${top}_func_$corner.sdc" }
  foreach clock $clocks {
    set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
    if {![llength $sinks]} { error "clock $clock has no sinks" }
    # Arrivals count from the clock's edges at its source
    set waveform [lmap time [[get_clocks $clock] waveform] { sta::time_sta_ui $time }]
    if {[llength $waveform] != 2} { error "clock $clock has waveform {$waveform}, not one rising and one falling edge" }
    set edge_time [dict create rise [lindex $waveform 0] fall [lindex $waveform 1]]
    set measured {}
    set counted 0
    foreach pin $sinks {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set own {min {rise 0.0 fall 0.0} max {rise 0.0 fall 0.0}}
      if {[dict exists $internal $cell]} {
        set own [tree_arcs [dict get $internal $cell] [get_property $pin lib_pin_name]]
        if {![dict size $own]} { error "no clock pin [get_full_name $pin] in [dict get $internal $cell]" }
        incr counted
      }
      foreach kind {min max} {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_${kind}_$edge]
          if {![string is double -strict $arrival]} {
            error "no $kind $edge clock arrival at [get_full_name $pin]"
          }
          set latency [expr {$arrival - [dict get $edge_time $edge] + [dict get $own $kind $edge]}]
          if {![dict exists $measured $kind $edge] ||
              ($kind eq "min" && $latency < [lindex [dict get $measured $kind $edge] 0]) ||
              ($kind eq "max" && $latency > [lindex [dict get $measured $kind $edge] 0])} {
            dict set measured $kind $edge [list $latency [get_full_name $pin]]
          }
        }
      }
    }
    set arcs [tree_arcs $view $clock]
    if {![dict size $arcs]} {
      puts "FAIL arcs $level $corner: clock $clock has no pin in ${top}_$corner.lib"
      set failed 1
      continue
    }
    foreach kind {min max} {
      foreach edge {rise fall} {
        lassign [dict get $measured $kind $edge] latency sink
        set arc [dict get $arcs $kind $edge]
        set line [format "%s %s %s: Liberty %.5f, sinks %.5f at %s (%d sinks, %d with their own tree)" \
          $clock $kind $edge $arc $latency $sink [llength $sinks] $counted]
        if {abs($arc - $latency) > $tolerance} {
          puts "FAIL arcs $level $corner: $line, apart by more than $tolerance ns"
          set failed 1
        } else {
          puts "arcs $corner: $line"
        }
      }
    }
  }
  if {$failed} { exit 1 }
  puts "pass $level arcs $corner: [llength $clocks] clocks' tree path arcs within $tolerance ns of the latency at their sinks"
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

set setup [report_lines setup {check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks}]
if {$setup ne ""} {
  puts "FAIL $level $mode $corner: check_setup finds unconstrained endpoints, loops or clock faults"
  set failed 1
}

# The spare flops' clocks are tied low; any other unclocked register fails
set unclocked [report_lines unclocked {check_setup -verbose -no_clock}]
set others {}
set spares 0
foreach line [split $unclocked "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} continue
  if {[regexp {^  (spare_[0-9_x]+)/CLK$} $line -> name] && [string match sg13g2_sdf* [get_property [get_cells $name] ref_name]]} {
    incr spares
  } else {
    lappend others [string trim $line]
  }
}
if {[llength $others]} {
  puts "FAIL $level $mode $corner: unclocked registers other than the spare flops: [lrange $others 0 9]"
  set failed 1
}
puts "spare flops with their clocks tied: $spares"
set inputs [report_lines inputs {check_setup -verbose -no_input_delay}]
set unbudgeted [lmap {line name} [regexp -all -inline -line {^  (\S+)$} $inputs] { if {![loads $name]} continue; set name }]
if {[llength $unbudgeted]} {
  puts "FAIL $level $mode $corner: inputs with loads and no input delay: $unbudgeted"
  set failed 1
}
if {$failed} { exit 1 }
puts "pass $level $mode $corner: every loaded net annotated, every endpoint constrained, no register unclocked but the $spares spare flops"
