source flow/common.tcl
source flow/spef_corners.tcl
set ::clock_tree_built 1
open_checkpoint $::env(FINAL_FROM)

# Database, DEF and netlist before extraction, which drops the router's patches
save_checkpoint 12_final
write_def $build/12_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/12_final.v

# Parasitics by the kit's extraction rules, with a copy for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $build/$top.spef
write_corner_spefs $build/$top

# GDS from the DEF, with the kit's layer map and every cell's own layout.
# KLayout takes relative LEF paths from the DEF's folder, so all are made absolute.
set lefs [lmap file [concat $tech_lef $cell_lef [lmap macro $macros { macro_lef $macro }]] { file normalize $file }]
set layouts [lmap file [concat $cell_gds [lmap macro $macros { macro_gds $macro }]] { file normalize $file }]
exec klayout -b -r flow/stream.py -rd def_file=$build/12_final.def -rd out=$build/12_final.tmp.gds \
  -rd lefs=[join $lefs " "] -rd gds=[join $layouts " "] \
  -rd map_file=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map >@ stdout 2>@ stderr
file rename -force $build/12_final.tmp.gds $build/12_final.gds

# The block reads a hardened level's layout under the level's own name
file copy -force $build/12_final.gds $build/$top.gds

# Timing of the result in a session of its own, as sign-off reads it: each
# corner's SPEF (the nominal one read at both corners made the release 1.2
# tile's slow corner 0.285 ns kinder than sign-off), and the constraints
# after the parasitics
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/final_timing.tcl >@ stdout 2>@ stderr
