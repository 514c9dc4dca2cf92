source flow/common.tcl

# One corner a session, so that each view has its own corner's delays
set corner $::env(CORNER)
set source $::env(ABSTRACT_FROM)
set step [scan $source %d]
set ::abstract_view 1
if {$corner eq "layout"} {
  read_db $build/$source.odb
  write_abstract_lef -bloat_occupied_layers $build/$top.lef.tmp

  # Antenna areas of the kit's cell pins, the largest where a pin has several
  set cell_areas {}
  set stream [open $cell_lef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> cell]} continue
    if {[regexp {^  PIN (\S+)} $line -> pin]} continue
    if {[regexp {ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
      set key [list $cell $pin $kind]
      if {![dict exists $cell_areas $key] || [dict get $cell_areas $key] < $area} {
        dict set cell_areas $key $area
      }
    }
  }
  close $stream

  # Each signal pin carries the gate area that its net reaches inside the
  # tile and the diffusion of its diodes and drivers, on the pin's layer
  set pin_antenna {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set areas {GATE 0.0 DIFF 0.0}
    foreach iterm [[$port getNet] getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set known 0
      foreach kind {GATE DIFF} {
        if {[dict exists $cell_areas [list $cell $pin $kind]]} {
          dict set areas $kind [expr {[dict get $areas $kind] + [dict get $cell_areas [list $cell $pin $kind]]}]
          set known 1
        }
      }
      if {!$known && [$iterm getIoType] eq "INPUT"} {
        error "abstract: $cell/$pin on port $name has no antenna area in the cell LEF"
      }
    }
    if {[dict get $areas DIFF] == 0} { error "abstract: port $name has no diode or driver" }
    set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set lines [list [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $areas DIFF] $layer]]
    if {[dict get $areas GATE] > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" \
        [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $areas GATE] $layer]
    }
    dict set pin_antenna $name $lines
  }

  # Into the written LEF, ahead of each pin's shapes
  set stream [open $build/$top.lef.tmp]
  set text [split [read -nonewline $stream] "\n"]
  close $stream
  set annotated {}
  set done {}
  set current {}
  foreach line $text {
    regexp {^  PIN (\S+)$} $line -> current
    if {$line eq "    PORT" && [dict exists $pin_antenna $current] && $current ni $done} {
      lappend annotated {*}[dict get $pin_antenna $current]
      lappend done $current
    }
    lappend annotated $line
  }
  if {[llength $done] != [dict size $pin_antenna]} {
    error "abstract: antenna areas on [llength $done] of [dict size $pin_antenna] signal pins"
  }
  set stream [open $build/$top.lef.tmp w]
  puts $stream [join $annotated "\n"]
  close $stream
  puts "abstract: antenna areas on [llength $done] signal pins"

  file rename -force $build/$top.lef.tmp $build/$top.lef
} else {
  read_views $corner
  read_db $build/$source.odb
  set ::clock_tree_built [expr {$step >= 7}]
  read_constraints
  set_wire_parasitics
  if {$source eq "12_final"} {
    # Each view from its corner's extraction, as sign-off and the flat check read them
    read_spef [dict get [list slow $build/$top.slow.spef typ $build/$top.spef fast $build/$top.fast.spef] $corner]
  } elseif {$step >= 8} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib.tmp

  # write_timing_model writes no supply pins or leakage, lists VDD and VSS
  # as signal inputs and gives the cells' area, so the view is mended from
  # the kit's library of the corner, a power report and the LEF. The report
  # must come after the model: ahead of it, it moved the model's output
  # arcs by about 50 ps at the slow corner.
  file mkdir $build/reports
  report_power -digits 6 > $build/reports/power_$corner.rpt
  exec python3 scripts/liberty_supply.py $build/${top}_$corner.lib.tmp --lef $build/$top.lef \
    --supply [cell_lib $corner] --power $build/reports/power_$corner.rpt >@ stdout 2>@ stderr
  file rename -force $build/${top}_$corner.lib.tmp $build/${top}_$corner.lib
}
