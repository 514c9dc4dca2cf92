source flow/common.tcl
set ::clock_tree_built 1
time_extracted 12_final $build/$top
report_stage final
