# Setup shared by the OpenROAD stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)
set flow_corners {slow fast}

proc read_views {{corners {}}} {
  if {$corners eq {}} { set corners $::flow_corners }
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner [cell_lib $corner]
    foreach macro $::macros { read_liberty -corner $corner [macro_lib $macro $corner] }
  }
}

proc read_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::macros { read_lef [macro_lef $macro] }
}

# Wire RC from the kit's extraction rules, per layer and per cut. Metal5 is
# taken from a fit of the routed block's extraction (7,370 nets), which read
# it at 2.3 times the rules' value, next to the grid's straps. Sign-off
# extracts once and scales every capacitance by its corner (slow 1.12,
# fast 0.88, flow/spef_corners.tcl), with each cut at the technology LEF's
# resistance (20 ohm on Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2), so the
# estimates of each loaded corner are scaled and the cuts set the same way.
set layer_rc {
  Metal1 8.54576E-03 1E-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 1.98E-04
}
set via_resistance {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
set wire_rc {signal {2.07259E-03 1.73072E-04} clock {2.48603E-03 1.44812E-04}}
proc corner_cap_scale {corner} {
  set scales {slow 1.12 fast 0.88 typ 1.0}
  if {![dict exists $scales $corner]} { error "no capacitance scale for corner $corner" }
  dict get $scales $corner
}
proc set_wire_parasitics {} {
  foreach corner $::loaded_corners {
    set scale [corner_cap_scale $corner]
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    dict for {via resistance} $::via_resistance { set_layer_rc -corner $corner -via $via -resistance $resistance }
    dict for {kind values} $::wire_rc {
      lassign $values resistance capacitance
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}

# The flow times the functional SDC with scan_en left free, so that shift
# paths are repaired too
proc read_constraints {} {
  set ::flow_scan_free 1
  read_sdc $::constraints
  set_dont_use $::dont_use_cells
}

# A routed checkpoint timed as sign-off times it: each corner's SPEF, then
# the constraints, whose port budgets count from the mean clock arrival and
# so from the parasitics read by then, then the SPEFs again, since the timer
# keeps each net's reduced model from the first reading
proc time_extracted {name spef} {
  read_views
  read_db $::build/$name.odb
  foreach corner $::flow_corners { read_spef -corner $corner $spef.$corner.spef }
  read_constraints
  foreach corner $::flow_corners { read_spef -corner $corner $spef.$corner.spef }
}

proc open_checkpoint {name} {
  read_views
  read_db $::build/$name.odb
  read_constraints
  set_wire_parasitics
  set_routing_layers -signal $::route_layers -clock $::route_layers
}

proc save_checkpoint {name} {
  write_db $::build/$name.odb.tmp
  file rename -force $::build/$name.odb.tmp $::build/$name.odb
}

proc report_stage {name} {
  set file $::build/reports/$name.rpt
  report_worst_slack -max -digits 3 > $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts "$name: setup WNS [format %.3f [sta::worst_slack -max]] ns,\
    TNS [format %.3f [sta::total_negative_slack -max]] ns,\
    hold WNS [format %.3f [sta::worst_slack -min]] ns"
}

# repair_timing can string long runs of one-input rebuffers along a side path
# and then fail on it. Such runs are taken out before the next round.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match rebuffer* [[$term getInst] getName]]} {
        lappend chained [$inst getName]
      }
    }
  }
  if {[llength $chained]} { remove_buffers {*}$chained }
  puts "removed [llength $chained] chained rebuffers"
}
