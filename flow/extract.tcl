# Parasitics of a routed checkpoint, in a session of its own: extraction
# drops the router's patches from the database, so the stage that uses the
# result reads the checkpoint afresh. Writes the nominal SPEF and one copy per
# flow corner.
#   EXTRACT_DB     checkpoint name under the level's build folder
#   EXTRACT_SPEF   output path without extension

source flow/common.tcl
source flow/spef_corners.tcl
read_views
read_db $build/$::env(EXTRACT_DB).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set out $::env(EXTRACT_SPEF)
write_spef $out.spef

write_corner_spefs $out
