# Setup and hold WNS after each step of one flow stage, read whenever the
# stage estimates parasitics and once more after global routing ends
#   LEVEL=prach_tile THREADS=4 BUILD_DIR=copy STAGE=groute TO="pins" \
#     openroad -no_init -no_splash -exit -threads 4 scripts/stage_trace.tcl
# The stage writes its checkpoint into BUILD_DIR, so run it on a copy of the
# build folder. That checkpoint should equal the flow's byte for byte, which
# shows that the readings changed nothing.

if {![info exists ::env(STAGE)] || ![file exists flow/$::env(STAGE).tcl]} {
  error "stage trace: STAGE must name a script in flow/"
}
set ::trace_steps {}

proc trace_step {command operation} {
  set flag [lsearch -inline -glob [lrange $command 1 end] -*]
  lappend ::trace_steps [string trim "[lindex $command 0] $flag"]
}

proc trace_report {label} {
  puts [format "trace %s: %s: setup WNS %.3f ns, hold WNS %.3f ns, %d cells" $::env(STAGE) $label \
    [sta::worst_slack -max] [sta::worst_slack -min] [llength [[ord::get_db_block] getInsts]]]
  if {![info exists ::env(TO)]} return
  foreach pin $::env(TO) {
    puts [format "trace %s:   setup slack at %s %.3f ns" $::env(STAGE) $pin [get_property [get_pins $pin] slack_max]]
  }
}

proc trace_estimate {command code result operation} {
  trace_report "[join $::trace_steps {, }] ([lindex $command 1] parasitics)"
  set ::trace_steps {}
}

proc trace_route_end {command code result operation} {
  if {"-end_incremental" ni $command} return
  estimate_parasitics -global_routing
}

foreach command {buffer_ports repair_design repair_tie_fanout repair_timing remove_buffers detailed_placement
                 optimize_mirroring clock_tree_synthesis global_route repair_antennas} {
  trace add execution $command enter trace_step
}
trace add execution estimate_parasitics leave trace_estimate
trace add execution global_route leave trace_route_end

source flow/$::env(STAGE).tcl
