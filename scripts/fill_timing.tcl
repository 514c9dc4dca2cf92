# What a level's metal fill does to its timing: the final database extracted
# with the fill of its filled GDS added as one grounded net, against the same
# extraction without it, and both timed as sign-off times them. Each STEP is
# one session: extract and time in openroad, capacitance and table in tclsh.

set level $::env(LEVEL)
set work $::env(WORK)
set step $::env(STEP)

proc fail {message} {
  puts "FAIL fill_timing $::level: $message"
  exit 1
}

proc read_table {file} {
  if {[catch {open $file} in]} { fail "cannot read $file" }
  set rows {}
  while {[gets $in line] >= 0} { lappend rows [split $line \t] }
  close $in
  return $rows
}

proc ns {value} { format %+.3f $value }

# Extraction, with or without the fill
if {$step eq "extract"} {
  set parasitics $::env(PARASITICS)
  set ::env(BUILD_DIR) $::env(BUILD)/$level
  source flow/common.tcl
  source flow/spef_corners.tcl
  read_views
  read_db $build/12_final.odb
  set block [ord::get_db_block]

  # Fill as rectangles of one ground net. A wire's coupling to a ground net
  # goes whole into its capacitance, where floating fill would pass on only
  # part of it, so each wire's added capacitance is an upper bound.
  if {$parasitics eq "fill"} {
    set rectangles $::env(RECTS)
    if {[catch {open $rectangles} in]} { fail "cannot read $rectangles" }
    set net [odb::dbNet_create $block FILL_GROUND]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set die [$block getDieArea]
    set added 0
    set outside 0
    while {[gets $in line] >= 0} {
      lassign $line name left bottom right top
      if {![info exists layer($name)]} {
        set layer($name) [[ord::get_db_tech] findLayer $name]
        if {$layer($name) eq "NULL"} { fail "$rectangles: no layer $name" }
        set count($name) 0
      }
      odb::dbSBox_create $wire $layer($name) $left $bottom $right $top FILLWIRE
      if {$left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax]} { incr outside }
      incr count($name)
      incr added
    }
    close $in
    foreach name [lsort [array names count]] { puts "fill $name: $count($name) rectangles" }
    puts "fill: $added rectangles from $rectangles, $outside of them beyond the die"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $work/$parasitics.spef
  write_corner_spefs $work/$parasitics

  # Each net's capacitance, coupling included, as the SPEF totals it
  set out [open $work/$parasitics.capacitance.tmp w]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    puts $out [join [list [$net getName] [$net getSigType] [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]] \t]
  }
  close $out
  file rename -force $work/$parasitics.capacitance.tmp $work/$parasitics.capacitance
  exit 0
}

# What the fill adds to each net. Equal totals mean that the extraction
# did not see the fill, and nothing after it would be a measurement.
if {$step eq "capacitance"} {
  foreach parasitics {baseline fill} {
    foreach row [read_table $work/$parasitics.capacitance] {
      lassign $row name type value
      set capacitance($parasitics,$name) $value
      set kind($name) $type
    }
  }
  set totals {baseline 0.0 fill 0.0 clock_baseline 0.0 clock_fill 0.0}
  set added {}
  set clock_added {}
  foreach name [array names kind] {
    foreach parasitics {baseline fill} {
      if {![info exists capacitance($parasitics,$name)]} { fail "net $name has no $parasitics capacitance" }
      dict set totals $parasitics [expr {[dict get $totals $parasitics] + $capacitance($parasitics,$name)}]
      if {$kind($name) eq "CLOCK"} {
        dict set totals clock_$parasitics [expr {[dict get $totals clock_$parasitics] + $capacitance($parasitics,$name)}]
      }
    }
    set row [list $name $capacitance(baseline,$name) $capacitance(fill,$name) \
      [expr {$capacitance(fill,$name) - $capacitance(baseline,$name)}]]
    lappend added $row
    if {$kind($name) eq "CLOCK"} { lappend clock_added $row }
  }
  set added [lsort -real -decreasing -index 3 $added]
  set clock_added [lsort -real -decreasing -index 3 $clock_added]
  set total_added [expr {[dict get $totals fill] - [dict get $totals baseline]}]

  set lines {}
  lappend lines [format "signal and clock nets: %d, %.1f fF without fill, %.1f fF with it, %+.1f fF (%+.2f%%)" \
    [array size kind] [dict get $totals baseline] [dict get $totals fill] $total_added \
    [expr {100 * $total_added / [dict get $totals baseline]}]]
  lappend lines [format "clock nets: %d, %.1f fF without fill, %.1f fF with it, %+.1f fF" [llength $clock_added] \
    [dict get $totals clock_baseline] [dict get $totals clock_fill] \
    [expr {[dict get $totals clock_fill] - [dict get $totals clock_baseline]}]]
  foreach {title rows} [list "largest added capacitance" [lrange $added 0 9] \
    "largest added capacitance on clock nets" [lrange $clock_added 0 9]] {
    lappend lines "" "$title (fF)" [format "%10s %10s %9s %7s  %s" baseline fill added % net]
    foreach row $rows {
      lassign $row name before after more
      set share [expr {$before > 0 ? [format %+6.1f%% [expr {100 * $more / $before}]] : "-"}]
      lappend lines [format "%10.2f %10.2f %+9.2f %7s  %s" $before $after $more $share $name]
    }
  }
  set out [open $work/capacitance.txt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  # The SPEF holds capacitance to 1e-3 fF
  if {$total_added < 0.001} {
    fail "the fill adds [format %.4f $total_added] fF in all: the extraction did not see it"
  }
  exit 0
}

# Setup at slow or hold at fast, in one mode, on one SPEF: the final netlist
# timed as sign-off times it, the SPEF read before the constraints and again
# after them
if {$step eq "time"} {
  set parasitics $::env(PARASITICS)
  set corner $::env(CORNER)
  set mode $::env(MODE)
  source flow/kit.tcl
  source flow/$level/settings.tcl
  set_thread_count $::env(THREADS)
  set build $::env(BUILD)/$level
  set delay [dict get {slow max fast min} $corner]
  set spef $work/$parasitics.$corner.spef
  set sdc constraints/${top}_$mode.sdc
  foreach file [list $spef $sdc $build/12_final.v] {
    if {![file readable $file]} { fail "$file is missing" }
  }

  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $macros { read_lef [macro_lef $macro] }
  read_liberty [cell_lib $corner]
  foreach macro $macros { read_liberty [macro_lib $macro $corner] }
  read_verilog $build/12_final.v
  link_design $top
  read_spef $spef
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_CORNER $cell_corner($corner) SIGNOFF_ROLE $corner SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
  }
  source $sdc
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $spef
  report_parasitic_annotation

  # Every endpoint's worst slack by check
  set name $mode.$corner.$parasitics
  set out [open $work/$name.slack.tmp w]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    puts $out [join [list [$end check_role] [get_full_name [$end pin]] [get_property $end slack]] \t]
  }
  close $out
  file rename -force $work/$name.slack.tmp $work/$name.slack
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $work/$name.rpt
  puts "$name: worst [format %.3f [sta::worst_slack -$delay]] ns"
  exit 0
}

# Baseline against fill, endpoint by endpoint
if {$step eq "table"} {
  set out [open $work/fill_timing.txt w]
  set summary {}
  foreach mode $::env(MODES) {
    foreach {corner check} {slow setup fast hold} {
      foreach parasitics {baseline fill} {
        foreach row [read_table $work/$mode.$corner.$parasitics.slack] {
          lassign $row role pin slack
          if {![string is double -strict $slack]} continue
          set key [list $role $pin]
          if {![info exists slacks($parasitics,$key)] || $slack < $slacks($parasitics,$key)} {
            set slacks($parasitics,$key) $slack
          }
        }
      }
      set rows {}
      foreach entry [array names slacks baseline,*] {
        set key [string range $entry [string length baseline,] end]
        if {![info exists slacks(fill,$key)]} { fail "$mode $corner: $key has no slack with fill" }
        lappend rows [list {*}$key $slacks(baseline,$key) $slacks(fill,$key) \
          [expr {$slacks(fill,$key) - $slacks(baseline,$key)}]]
      }
      if {[llength $rows] != [llength [array names slacks fill,*]]} { fail "$mode $corner: the endpoints differ" }
      if {![llength $rows]} { fail "$mode $corner: no endpoints" }
      array unset slacks

      set worst_baseline [lindex [lsort -real -index 2 $rows] 0 2]
      set worst_fill [lindex [lsort -real -index 3 $rows] 0 3]
      set loss [lindex [lsort -real -index 4 $rows] 0]
      set gain [lindex [lsort -real -decreasing -index 4 $rows] 0]
      lappend summary [format "%-6s %-5s %-5s %9s %9s %8s %10s" $mode $check $corner [ns $worst_baseline] \
        [ns $worst_fill] [ns [expr {$worst_fill - $worst_baseline}]] [ns [lindex $loss 4]]]
      puts $out "$mode, $check at $corner: [llength $rows] endpoints, worst [ns $worst_baseline] ns without fill,\
        [ns $worst_fill] ns with it"
      puts $out "largest loss [ns [lindex $loss 4]] ns at [lindex $loss 1] ([lindex $loss 0],\
        [ns [lindex $loss 2]] to [ns [lindex $loss 3]]); largest gain [ns [lindex $gain 4]] ns"
      foreach {order title} {2 "without fill" 3 "with fill"} {
        puts $out "worst 10 $title"
        puts $out [format "%9s %9s %8s  %s" baseline fill change endpoint]
        foreach row [lrange [lsort -real -index $order $rows] 0 9] {
          lassign $row role pin before after change
          puts $out [format "%9s %9s %8s  %s (%s)" [ns $before] [ns $after] [ns $change] $pin $role]
        }
      }
      puts $out ""
    }
  }
  puts $out [format "%-6s %-5s %-5s %9s %9s %8s %10s" mode check corner baseline fill change "most lost"]
  foreach line $summary { puts $out $line }
  close $out
  puts [format "%-6s %-5s %-5s %9s %9s %8s %10s" mode check corner baseline fill change "most lost"]
  foreach line $summary { puts $line }
  exit 0
}

fail "no step $step"
