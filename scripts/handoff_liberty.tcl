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
file rename -force $file.tmp $file
puts "wrote $file"
