# Liberty of a hardened level at one corner, the only one loaded, with the
# clock tree's latency in the clock arcs.
# LEVEL=grazer_prach CORNER=slow BUILD=build OUT=build/handoff/grazer_prach sta scripts/handoff_liberty.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set build $::env(BUILD)
set out $::env(OUT)
source flow/kit.tcl
source flow/$level/settings.tcl
array set spef_suffix {slow .slow typ "" fast .fast}
set spef $build/$level/$top$spef_suffix($corner).spef
if {![file exists $spef]} { error "no SPEF $spef" }

read_liberty [cell_lib $corner]
foreach macro $macros { read_liberty [macro_lib $macro $corner] }
read_verilog $build/$level/12_final.v
link_design $top
read_spef $spef

# As the tile's views: functional constraints with the scan enable free, and
# no driving cell, which write_timing_model would count into every arc. The
# block's SDC sets one unconditionally, so the command is skipped here.
set ::clock_tree_built 1
set ::flow_scan_free 1
set ::abstract_view 1
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $constraints
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

file mkdir $out
set file $out/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $file.tmp

# Clock tree path arcs. write_timing_model (OpenSTA 3.1.0) picks the earliest
# and latest sinks on their latency with a macro's own tree counted, but
# writes the arrival at the chosen sink's pin alone: where the latest sink is
# a tile, the max arc loses the tile's tree and can fall below the min arc.
# The arcs are replaced by report_clock_latency's figures with the macros'
# trees included and the derates taken off, as write_timing_model takes them
# off for every other arc.
unset_timing_derate
proc clock_latency {clock} {
  set report [file join [file dirname $::file] .latency_$::corner.rpt]
  sta::redirect_file_begin $report
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  sta::redirect_file_end
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $report
  set figures {}
  set edge ""
  foreach line $lines {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> min max]} {
      if {![string is double -strict $min] || ![string is double -strict $max] || $min > $max} {
        error "unreadable or reversed $edge latency of $clock: $line"
      }
      dict set figures min $edge $min
      dict set figures max $edge $max
      set edge ""
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $figures min $edge]} { error "no $edge latency of $clock in report_clock_latency" }
  }
  return $figures
}

set channel [open $file.tmp]
set text [read $channel]
close $channel
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set figures [clock_latency $clock]
  # The clock pin's group: from its header to the next pin or bus group
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} { error "no pin $clock in the model" }
  set end [string length $text]
  foreach next [list "\n    pin(" "\n    bus("] {
    set at [string first $next $text [expr {$start + 1}]]
    if {$at > 0 && $at < $end} { set end $at }
  }
  set group [string range $text $start [expr {$end - 1}]]
  set written {}
  foreach kind {min max} {
    set pattern "(timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\")(\[^\"\]*)(\"\\);\\s*\\x7d\\s*cell_fall\\(scalar\\) \\x7b\\s*values\\(\")(\[^\"\]*)(\")"
    if {![regexp $pattern $group -> a rise b fall c]} {
      error "no ${kind}_clock_tree_path arc with rise and fall on $clock in the model"
    }
    dict set written $kind "$rise $fall"
    set new_rise [format %.5f [dict get $figures $kind rise]]
    set new_fall [format %.5f [dict get $figures $kind fall]]
    if {[regsub $pattern $group "\\1$new_rise\\3$new_fall\\5" group] != 1} {
      error "${kind}_clock_tree_path of $clock not replaced"
    }
  }
  set text [string replace $text $start [expr {$end - 1}] $group]
  puts "clock tree arcs $clock $corner: min rise [dict get $figures min rise] fall [dict get $figures min fall],\
    max rise [dict get $figures max rise] fall [dict get $figures max fall];\
    write_timing_model gave min [dict get $written min], max [dict get $written max]"
}
set channel [open $file.tmp w]
puts -nonewline $channel $text
close $channel

# Supply pins, leakage and the outline's area, as in the tile's views. The
# leakage includes the tiles' own, from their views.
set report $build/$level/reports/power_$corner.rpt
file mkdir [file dirname $report]
report_power -digits 6 > $report
exec python3 scripts/liberty_supply.py $file.tmp --lef $out/$top.lef \
  --supply [cell_lib $corner] --power $report >@ stdout 2>@ stderr
file rename -force $file.tmp $file
puts "wrote $file"
