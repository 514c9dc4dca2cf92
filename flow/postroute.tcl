# Post-route repair on the routed, antenna-repaired database: slew,
# capacitance, setup and hold against extracted parasitics with the corners'
# capacitance scaling, then an incremental route of the nets that changed and
# antenna repair of the result, in rounds. The extraction runs in a session
# of its own (flow/extract.tcl), since it drops the router's patches.

source flow/common.tcl
set ::clock_tree_built 1

# Each round runs in sessions of its own: the extraction of its input
# (flow/extract.tcl), then the repair (flow/postroute_round.tcl). Parasitics
# from a SPEF cover only the nets as they were routed, so a net that a round
# creates is timed without wires until the next round extracts it.
proc run_session {script args} {
  exec env {*}$args openroad -no_init -no_splash -exit -threads $::env(THREADS) $script >@ stdout 2>@ stderr
}
set input 10_antenna
for {set round 1} {$round <= $postroute_rounds} {incr round} {
  set output [expr {$round == $postroute_rounds ? "10_postroute" : "10_postroute_$round"}]
  run_session flow/extract.tcl EXTRACT_DB=$input EXTRACT_SPEF=$build/postroute_$round
  run_session flow/postroute_round.tcl ROUND=$round ROUND_IN=$input ROUND_OUT=$output \
    ROUND_SPEF=$build/postroute_$round
  set input $output
}

# The result as extracted
run_session flow/extract.tcl EXTRACT_DB=10_postroute EXTRACT_SPEF=$build/postroute_final
time_extracted 10_postroute $build/postroute_final
report_stage postroute
