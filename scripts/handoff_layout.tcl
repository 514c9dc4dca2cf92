# Netlists of a level's final database and, with ABSTRACT=1, its LEF with antenna areas
# LEVEL=grazer_prach ABSTRACT=1 BUILD=build OUT=build/handoff/grazer_prach openroad scripts/handoff_layout.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set out $::env(OUT)
source flow/kit.tcl
source flow/$level/settings.tcl
file mkdir $out

read_db $build/$level/12_final.odb
set fill {sg13g2_fill_1 sg13g2_fill_2}

# Netlists, without fill
write_verilog -remove_cells $fill $out/$top.v.tmp
file rename -force $out/$top.v.tmp $out/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill $out/$top.pg.v.tmp
file rename -force $out/$top.pg.v.tmp $out/$top.pg.v

if {![info exists ::env(ABSTRACT)] || !$::env(ABSTRACT)} { exit }

# Gate and diffusion areas of every cell and macro pin, from their LEFs
proc read_antenna_areas {file} {
  set channel [open $file]
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        set kind [dict get {ANTENNAGATEAREA gate ANTENNADIFFAREA diff} [lindex $words 0]]
        set area [lindex $words 1]
        set key [list $macro $pin $kind]
        if {![info exists ::antenna($key)] || $area > $::antenna($key)} { set ::antenna($key) $area }
      }
    }
  }
  close $channel
}
read_antenna_areas $cell_lef
foreach macro $macros { read_antenna_areas [macro_lef $macro] }

# Sum over the cells that each pin's net reaches inside the level. A cell
# input with no gate area, or an output with no diffusion area, in its LEF
# leaves the pin's figure unknown, which stops the run.
set areas {}
set unknown {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [list [$master getName] [[$iterm getMTerm] getName]]
      set known 0
      if {[info exists ::antenna([concat $key gate])]} {
        set gate [expr {$gate + $::antenna([concat $key gate])}]
        set known 1
      }
      if {[info exists ::antenna([concat $key diff])]} {
        set diff [expr {$diff + $::antenna([concat $key diff])}]
        set known 1
      }
      if {!$known} { lappend unknown "$name: [join $key /]" }
    }
  }
  # An input that reaches no cell, such as the tile's unread scan_mode, has
  # no gate area, and says so
  set direction [$bterm getIoType]
  set connected [expr {$net ne "NULL" && [llength [$net getITerms]]}]
  if {$connected && (($direction eq "INPUT" && $gate == 0.0) || ($direction eq "OUTPUT" && $diff == 0.0))} {
    lappend unknown "$name: $direction pin with gate area $gate and diffusion area $diff"
  }
  dict set areas $name [list $direction $gate $diff]
}
if {[llength $unknown]} {
  error "antenna areas unknown on [llength $unknown] connections: [join [lrange $unknown 0 9] {; }]"
}

# The abstract as the flow writes it, with the areas after each pin's USE.
# A hard placement blockage marks a keep-out, whose routing obstructions the
# floorplan puts on every layer. They are taken out first, since the abstract
# would otherwise bloat them into a TopMetal2 obstruction over the whole die,
# and each obstruction is then cut back to leave the keep-out to the chip.
set keep_out {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keep_out [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set inside [$obstruction getBBox]
    if {[$inside xMin] >= [$box xMin] && [$inside yMin] >= [$box yMin] &&
        [$inside xMax] <= [$box xMax] && [$inside yMax] <= [$box yMax]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
write_abstract_lef -bloat_occupied_layers $out/$top.lef.raw
set channel [open $out/$top.lef.raw]
set lines [split [read $channel] \n]
close $channel
set annotated {}
set pin ""
set section ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1]; set section pin }
    OBS { set section obs }
    END { if {[llength $words] == 1} { set section "" } }
  }
  if {$section eq "obs" && [lindex $words 0] eq "RECT" && [llength $keep_out]} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$x0 < $kx0 && $x1 >= $kx1 && $y0 < $ky0 && $y1 >= $ky1} {
      lappend annotated "     RECT  $x0 $y0 $kx0 $y1 ;" "     RECT  $kx0 $y0 $x1 $ky0 ;"
      continue
    }
  }
  lappend annotated $line
  if {[lindex $words 0] eq "USE" && [dict exists $areas $pin]} {
    lassign [dict get $areas $pin] direction gate diff
    if {$gate > 0 || $direction eq "INPUT"} { lappend annotated "    ANTENNAGATEAREA [format %.4f $gate] ;" }
    if {$diff > 0 || $direction eq "OUTPUT"} { lappend annotated "    ANTENNADIFFAREA [format %.4f $diff] ;" }
    dict unset areas $pin
  }
}
if {[dict size $areas]} { error "pins missing from the abstract: [dict keys $areas]" }
set channel [open $out/$top.lef.tmp w]
puts -nonewline $channel [join $annotated \n]
close $channel
file delete $out/$top.lef.raw
file rename -force $out/$top.lef.tmp $out/$top.lef
puts "wrote $out/$top.lef"
