# Sizing down for power: each combinational cell above the smallest drive of
# its function whose output has at least min_slack of setup slack (the worst
# over the loaded corners) is set to the next smaller drive, the cells with
# the most slack first. Each cell's slack is read again just before it is
# changed, so that earlier changes on the same paths count. The timer reads
# stale parasitics for a resized cell's nets until they are estimated again,
# which is done after every downsize_batch cells (a first version that
# estimated only at the end read -5.5 ns in between, and -0.20 ns, the
# figure before, once estimated). After each batch a cell goes back to its
# drive where its output slews past max_slew at any loaded corner, and at the
# end where the smaller drive breaks a slew or capacitance limit. Clock
# network cells (any pin that a clock reaches), cells without a timed output
# (spares), dont_touch cells, registers and clock gates are left as they are.
# Returns the number of cells sized down.

proc smaller_size {name} {
  if {![regexp {^(.*_)([0-9]+)$} $name -> base drive]} { return "" }
  set best ""
  set best_drive 0
  foreach candidate [get_lib_cells */${base}*] {
    set other [get_name $candidate]
    if {![regexp {^(.*_)([0-9]+)$} $other -> other_base other_drive]} continue
    if {$other_base ne $base || $other_drive >= $drive || $other_drive <= $best_drive} continue
    if {$other in $::dont_use_cells} continue
    set best $other
    set best_drive $other_drive
  }
  return $best
}

proc downsize_for_power {min_slack max_slew report} {
  set candidates {}
  foreach inst [get_cells *] {
    set ref [get_property $inst ref_name]
    if {![regexp {^sg13g2_(.*)_([0-9]+)$} $ref -> base drive] || $drive < 2} continue
    if {[regexp {sdf|dfr|dll|dlh|lgcp|tie|antenna|fill|decap|dly|sighold} $base]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {[$db_inst isDoNotTouch]} continue
    set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
    if {[llength $outputs] != 1} continue
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[llength [get_property $pin clocks]]} { set clocked 1; break }
    }
    if {$clocked} continue
    set slack [get_property $outputs slack_max]
    if {![string is double -strict $slack] || $slack > 1e6 || $slack < $min_slack} continue
    if {[smaller_size $ref] eq ""} continue
    lappend candidates [list [get_full_name $inst] $slack]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]

  # In batches: the parasitics of a resized cell's nets are estimated again
  # after each batch (the timer read stale values between), and a cell whose
  # output then slews past max_slew goes back
  set changed {}
  set slewed 0
  set batch {}
  lappend candidates {}
  foreach item $candidates {
    if {$item ne {}} {
      lassign $item name
      set inst [get_cells $name]
      set output [get_pins -of_objects $inst -filter "direction==output"]
      # Read again: earlier changes on the same paths count
      if {[get_property $output slack_max] < $min_slack} continue
      set ref [get_property $inst ref_name]
      replace_cell $inst [lindex [get_lib_cells */[smaller_size $ref]] 0]
      dict set changed $name $ref
      lappend batch $name
    }
    if {[llength $batch] < $::downsize_batch && $item ne {}} continue
    estimate_parasitics -global_routing
    foreach name $batch {
      set inst [get_cells $name]
      if {[get_property [get_pins -of_objects $inst -filter "direction==output"] slew_max] > $max_slew} {
        replace_cell $inst [lindex [get_lib_cells */[dict get $changed $name]] 0]
        dict unset changed $name
        incr slewed
      }
    }
    set batch {}
  }
  estimate_parasitics -global_routing
  set candidates [lrange $candidates 0 end-1]

  # Limits: a sized-down cell that now drives a net past a slew or
  # capacitance limit takes its drive back
  set restored 0
  report_check_types -max_slew -max_capacitance -violators > $report
  set stream [open $report r]
  set pins {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  close $stream
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $changed $inst_name]} {
        replace_cell [get_cells $inst_name] [lindex [get_lib_cells */[dict get $changed $inst_name]] 0]
        dict unset changed $inst_name
        incr restored
      }
    }
  }
  puts "downsize: [llength $candidates] candidates at $min_slack ns or more,\
    [dict size $changed] sized down, $slewed kept for slew over $max_slew ns, $restored restored for limits"
  return [dict size $changed]
}
