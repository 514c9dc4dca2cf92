# Slack of the paths through the cells that a level's patch connects, at the
# slow corner with max RC (setup) and the fast corner with min RC (hold), on
# the final database and the SPEFs that the final stage writes.
# Usage: LEVEL=grazer_prach BUILD=build openroad -no_init -no_splash -exit scripts/eco_paths.tcl

set level $::env(LEVEL)
set build $::env(BUILD)/$level
set ::env(BUILD_DIR) $build
set ::env(THREADS) 2
source flow/common.tcl

set patch eco/$level.patch
if {![file exists $patch]} { puts "FAIL eco_paths $level: $patch is missing"; exit 1 }
foreach file [list $build/12_final.odb $build/$top.slow.spef $build/$top.fast.spef] {
  if {![file exists $file]} { puts "FAIL eco_paths $level: $file is missing"; exit 1 }
}

# Instances named in the patch, in its order
set insts {}
proc function {args} {}
proc connect {inst pin net} {
  if {[lsearch -exact $::insts $inst] < 0} { lappend ::insts $inst }
}
source $patch

read_views {slow fast}
read_db $build/12_final.odb
read_constraints
read_spef -corner slow $build/$top.slow.spef
read_spef -corner fast $build/$top.fast.spef

proc db_name {name} { string map {[ \\[ ] \\]} $name }

puts [format "%-44s %-18s %10s %10s" instance cell "setup ns" "hold ns"]
set worst_setup inf
set worst_hold inf
foreach name $insts {
  set inst [get_cells -quiet [db_name $name]]
  if {$inst eq ""} { puts "FAIL eco_paths $level: no cell $name"; exit 1 }
  set master [get_property $inst ref_name]
  # Through the cell's output, or into a register's data and scan pins
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set pins [expr {[string match *dfrbp* $master] ? [get_pins -of_objects $inst -filter "direction == input"] : $outputs}]
  set setup inf
  set hold inf
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] eq "CLK"} continue
    foreach {corner delay variable} {slow max setup fast min hold} {
      if {[get_property $pin direction] eq "output"} {
        set path [find_timing_paths -through $pin -path_delay $delay -corner $corner]
      } else {
        set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
      }
      if {[llength $path]} {
        set slack [get_property [lindex $path 0] slack]
        if {$slack < [set $variable]} { set $variable $slack }
      }
    }
  }
  foreach variable {setup hold} {
    set value [set $variable]
    set text($variable) [expr {$value == inf ? "untimed" : [format %.3f $value]}]
  }
  if {$setup < $worst_setup} { set worst_setup $setup }
  if {$hold < $worst_hold} { set worst_hold $hold }
  puts [format "%-44s %-18s %10s %10s" $name $master $text(setup) $text(hold)]
}
puts [format "worst setup %.3f ns, worst hold %.3f ns over %d cells" $worst_setup $worst_hold [llength $insts]]
if {$worst_setup < 0 || $worst_hold < 0} { puts "FAIL eco_paths $level: a patched path misses"; exit 1 }
puts "pass eco_paths $level"
