# Clock tree queries shared by the CTS stage, its arrival sessions and the clock report

proc is_clock_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

proc is_clock_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {$found} { return [list $x $y] }
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sorts the loads of a clock net into tiles, SRAM clock pins, clock gates,
# repeaters, antenna diodes and registers. Anything else on the net is an error.
proc clock_sink_kind {term} {
  set master [[$term getInst] getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master getName] eq $::tile} { return tile }
  if {[$master getType] eq "CORE_ANTENNACELL"} { return diode }
  if {[is_kit_sram [$master getName]]} { return sram }
  if {[is_clock_gate $master] && $pin eq "CLK"} { return gate }
  if {[is_clock_repeater $master]} { return repeater }
  if {$pin eq "CLK" && [$master getType] eq "CORE"} { return register }
  error "clock: [term_name $term] is no known clock sink"
}

# Leaf clock pins below a net, through repeaters and, if asked, through gates
proc clock_leaves {net {through_gates 1}} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set kind [clock_sink_kind $term]
      if {$kind eq "diode"} continue
      if {$kind eq "repeater" || ($kind eq "gate" && $through_gates)} {
        set next [output_net [$term getInst]]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend leaves $term
      }
    }
  }
  return $leaves
}

# Every net of a clock tree, through repeaters and gates
proc clock_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    lappend found $current
    foreach term [$current getITerms] {
      if {![$term isInputSignal] || [clock_sink_kind $term] ni {repeater gate}} continue
      set next [output_net [$term getInst]]
      if {$next ne "NULL"} { lappend nets $next }
    }
  }
  return $found
}

# The tile's own clock latency at a corner, from the clock tree path arcs on
# its clock pin that write_timing_model puts in its Liberty view
proc tile_tree_latency {corner} {
  set file [macro_lib $::tile $corner]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} { error "clock: no clk_core pin in $file" }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start $end]
  set latency {}
  foreach type {min max} {
    set pattern "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)"
    if {![regexp $pattern $body -> value]} { error "clock: no ${type}_clock_tree_path rise arc on clk_core in $file" }
    lappend latency $value
  }
  return $latency
}

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
