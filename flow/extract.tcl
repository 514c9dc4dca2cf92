# Parasitics of a routed checkpoint, in a session of its own: extraction
# drops the router's patches from the database, so the stage that uses the
# result reads the checkpoint afresh. Writes the nominal SPEF and one copy per
# flow corner with the capacitance scaled as the sign-off's corners are (slow
# with max RC, fast with min RC, each about 12% from nominal).
#   EXTRACT_DB     checkpoint name under the level's build folder
#   EXTRACT_SPEF   output path without extension

source flow/common.tcl
read_views
read_db $build/$::env(EXTRACT_DB).odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set out $::env(EXTRACT_SPEF)
write_spef $out.spef

# The capacitance unit line is the only one that changes
foreach {corner scale} $corner_cap_scale {
  set in [open $out.spef r]
  set copy [open $out.$corner.spef w]
  set done 0
  while {[gets $in line] >= 0} {
    if {!$done && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
      set line "*C_UNIT $scale PF"
      set done 1
    }
    puts $copy $line
  }
  close $in
  close $copy
  if {!$done} { error "extract: no *C_UNIT 1 PF line in $out.spef" }
}
puts "extract: $out.spef and [dict keys $corner_cap_scale] copies"
