# Register clock arrivals of a level's final database at one corner, on its
# own corner's extraction, with the clock cell that drives each register and
# whether it sits on a port path. A measurement for
# scripts/clock_skew_summary.py, not a check.
#   LEVEL=prach_tile BUILD_DIR=build/prach_tile THREADS=2 CORNER=slow OUT=file \
#     openroad -no_init -no_splash -exit -threads 2 scripts/clock_skew_probe.tcl
# OUT: one line a register clock pin: pin, arrival (ns), driving pin, cell,
# "in" (fan-out of an input port), "out" (fan-in of an output port) or "-".
source flow/common.tcl
set corner $::env(CORNER)
read_views $corner
read_db $build/12_final.odb
set ::clock_tree_built 1
read_constraints
read_spef [dict get [list slow $build/$top.slow.spef typ $build/$top.spef fast $build/$top.fast.spef] $corner]
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set arrivals [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]
  }
}
# port registers: fan-out of inputs, fan-in of outputs
set ports {}
set ins {}
foreach p [get_ports -filter "direction==input"] { if {[get_name $p] ni {clk_core scan_en}} { lappend ins $p } }
foreach path [find_timing_paths -from $ins -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [$path pin]]
  dict set ports [file dirname $pin] in
}
foreach path [find_timing_paths -to [get_ports -filter "direction==output"] -group_path_count 100000 -endpoint_path_count 1000] {
  set start [get_full_name [get_property $path startpoint]]
  dict set ports [file dirname $start] out
}
puts "port registers: [dict size $ports]"
set out [open $::env(OUT) w]
dict for {pin t} $arrivals {
  set inst [file dirname $pin]
  set cell [get_cells $inst]
  set ck [get_pins $inst/CLK]
  set net [get_nets -of_objects $ck]
  set drv [get_pins -of_objects $net -filter "direction==output"]
  set kind "-"
  if {[dict exists $ports $inst]} { set kind [dict get $ports $inst] }
  puts $out [format "%s %.4f %s %s %s" $pin $t [get_full_name $drv] [get_property $cell ref_name] $kind]
}
close $out
if {![dict size $arrivals]} { error "clock_skew_probe: no register clock pin has an arrival" }
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
