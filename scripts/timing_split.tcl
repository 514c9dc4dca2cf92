# The flow's final timing taken to sign-off's one setting at a time, on
# sign-off's worst endpoints. Each STEP is one openroad session, and
# STEP=table (in tclsh) gathers them into timing_split.tsv.

set level $::env(LEVEL)
set build $::env(BUILD)
set signoff $::env(SIGNOFF)
set work $::env(WORK)
set count 20
set steps {flow views liberty rc extraction mode order clocks ocv checks}
array set corner_name {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set side_corner {setup slow hold fast}
array set side_delay {setup max hold min}

proc fail {message} {
  puts "FAIL timing_split $::level: $message"
  exit 1
}

# Sign-off's worst endpoints of mode func: {pin role is_port slack}
proc signoff_ends {side} {
  set file $::signoff/timing/func/$::corner_name($::side_corner($side))/sta.tsv
  if {[catch {open $file} in]} { fail "cannot read $file" }
  set rows {}
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $::side_delay($side)} continue
    lassign $fields - - role port slack pin
    if {[llength $fields] != 7 || ![string is double -strict $slack] || $pin eq ""} { fail "$file: cannot parse '$line'" }
    lappend rows [list $pin $role $port $slack]
  }
  close $in
  if {[llength $rows] < $::count} { fail "$file: [llength $rows] $side endpoints" }
  return [lrange [lsort -real -index 3 $rows] 0 $::count-1]
}

# Gathering: one row per endpoint, slack after each step and the parts
if {$::env(STEP) eq "table"} {
  set steps [concat groute $steps]
  set table [open $work/timing_split.tsv w]
  set header [list side endpoint role {*}$steps signoff]
  foreach step [lrange $steps 1 end] { lappend header d_$step }
  lappend header flow_crpr signoff_crpr flow_uncertainty signoff_uncertainty
  puts $table [join $header \t]
  set worst 0
  foreach side {setup hold} {
    foreach step $steps {
      set file $work/$side.$step.tsv
      if {[catch {open $file} in]} { fail "no step file $file" }
      while {[gets $in line] >= 0} {
        lassign [split $line \t] pin role slack crpr uncertainty
        if {![string is double -strict $slack]} { fail "$file: cannot parse '$line'" }
        set found($side,$step,$pin,$role) [list $slack $crpr $uncertainty]
      }
      close $in
    }
    foreach end [signoff_ends $side] {
      lassign $end pin role port reference
      set row [list $side $pin $role]
      set slacks {}
      foreach step $steps {
        if {![info exists found($side,$step,$pin,$role)]} { fail "$side step $step has no $role slack at $pin" }
        lappend slacks [lindex $found($side,$step,$pin,$role) 0]
      }
      foreach slack $slacks { lappend row [format %.4f $slack] }
      lappend row [format %.4f $reference]
      for {set at 1} {$at < [llength $steps]} {incr at} {
        lappend row [format %+.4f [expr {[lindex $slacks $at] - [lindex $slacks $at-1]}]]
      }
      lappend row [lindex $found($side,flow,$pin,$role) 1] [lindex $found($side,checks,$pin,$role) 1] \
        [lindex $found($side,flow,$pin,$role) 2] [lindex $found($side,checks,$pin,$role) 2]
      puts $table [join $row \t]
      set off [expr {abs([lindex $slacks end] - $reference)}]
      if {$off > $worst} { set worst $off }
      if {$off > 0.001} { fail "$side at $pin: last step [lindex $slacks end] ns, sign-off $reference ns" }
    }
    set own [open $work/$side.checks.sdc]
    set theirs [open $::signoff/timing/func/$::corner_name($::side_corner($side))/effective.sdc]
    if {[read $own] ne [read $theirs]} { fail "$side: the last step's constraints differ from sign-off's effective.sdc" }
    close $own
    close $theirs
  }
  close $table
  puts "pass timing_split $level: [expr {2 * $count}] endpoints, last step within [format %.4f $worst] ns of sign-off"
  exit 0
}

# The flow's global-route estimate is timed like the flow step, on the
# global-route database routed afresh with the flow's settings
set side $::env(SIDE)
set step $::env(STEP)
set at [lsearch -exact [concat groute $steps] $step]
if {$at < 0 || ![info exists side_corner($side)]} { fail "no step $step or side $side" }
if {$step eq "groute"} { set at 0 } else { incr at -1 }
set corner $side_corner($side)
set delay $side_delay($side)
proc from {name} { expr {$::at >= [lsearch -exact $::steps $name]} }

set ::env(BUILD) $build
source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count 1
set ends [signoff_ends $side]

# Sign-off's libraries, as its own session lists them. Its project root is
# another clone, whose build folder is BUILD.
set script $signoff/timing/func/$corner_name($corner)/sta.tcl
if {[catch {open $script} in]} { fail "cannot read $script" }
set text [read $in]
close $in
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> quoted]} { fail "$script: no library list" }
if {![regexp {set ::so::root "([^"]*)"} $text -> root]} { fail "$script: no project root" }
set signoff_libs [string map [list $root/build/ $build/] [lmap file $quoted { set file }]]

# Views: the flow loads both corners in one session
if {![from views]} {
  define_corners slow fast
  foreach view {slow fast} {
    read_liberty -corner $view [cell_lib $view]
    foreach macro $macros { read_liberty -corner $view [macro_lib $macro $view] }
  }
} elseif {![from liberty]} {
  read_liberty [cell_lib $corner]
  foreach macro $macros { read_liberty [macro_lib $macro $corner] }
} else {
  foreach file $signoff_libs { read_liberty $file }
}
read_db $build/$level/[expr {$step eq "groute" ? "8_groute" : "12_final"}].odb

# Parasitics: nominal, the flow's corner copy, or sign-off's own extraction
if {![from rc]} {
  set spef $build/$level/$top.spef
} elseif {![from extraction]} {
  set spef $build/$level/$top.$corner.spef
} else {
  set spef $signoff/parasitics/$corner_name($corner).spef
}
if {$step ne "groute" && ![file exists $spef]} { fail "no SPEF $spef" }

# Constraints: the flow reads its SDC and then the SPEF; sign-off reads the
# SPEF, sources the SDC with its mode's variables, and reads the SPEF again
set ::clock_tree_built 1
if {![from mode]} { set ::flow_scan_free 1 }
if {[from order]} {
  read_spef $spef
  foreach {name value} [list SIGNOFF_CORNER $corner_name($corner) SIGNOFF_ROLE $corner SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
  }
  source $constraints
} else {
  read_sdc $constraints
}
if {[from clocks]} {
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
}
if {[from ocv]} { sta::set_analysis_type_cmd on_chip_variation }
if {[from checks]} {
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
if {$step eq "groute"} {
  set ::env(BUILD_DIR) $build/$level
  set ::env(THREADS) 1
  set kept $build
  source flow/common.tcl
  set build $kept
  set_wire_parasitics
  set_routing_layers -signal $route_layers -clock $route_layers
  foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set spef "global-route estimate"
} else {
  read_spef $spef
}

# Slack at each endpoint, and the pessimism credit and uncertainty that its
# report gives
set rows [open $work/$side.$step.tsv.tmp w]
set report [open $work/$side.$step.rpt w]
puts $report "$level $side step $step: spef $spef, analysis [sta::operating_condition_analysis_type],\
  recovery/removal [sta::recovery_removal_checks_enabled], worst [format %.4f [sta::worst_slack -$delay]] ns"
foreach end $ends {
  lassign $end name role
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { fail "no pin $name" }
  set slack {}
  foreach path [sta::find_timing_paths -path_delay $delay -to $pin -group_path_count 100 -endpoint_path_count 1] {
    if {[$path check_role] ne $role} continue
    set value [expr {[$path slack] * 1e9}]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$slack eq ""} { fail "step $step: no $role path to $name" }
  sta::redirect_string_begin
  report_checks -path_delay $delay -to $pin -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  puts $report $text
  set crpr 0
  set uncertainty {}
  regexp -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr
  regexp -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
  if {![regexp -line {^\s+(-?[0-9.]+)\s+slack} $text -> printed] || $uncertainty eq ""} {
    fail "step $step: cannot parse the report to $name"
  }
  if {abs($printed - $slack) > 0.0001} { fail "step $step: report to $name gives $printed ns, path $slack ns" }
  puts $rows [join [list $name $role [format %.6f $slack] $crpr $uncertainty] \t]
}
close $report
close $rows

# Constraints as this step holds them, in sign-off's units
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $work/$side.$step.sdc
file rename -force $work/$side.$step.tsv.tmp $work/$side.$step.tsv
puts "timing_split $level $side $step: [llength $ends] endpoints"
