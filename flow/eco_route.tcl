# Detailed route of the nets that the patch touched, on the routed base. The
# router also revisits neighbouring wires on Metal1 to Metal5; the grid's
# TopMetal straps are special nets and stay as they are.

source flow/common.tcl
set ::clock_tree_built 1
open_checkpoint 11_eco

detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# Diodes would add cells, so an antenna violation stops the stage
if {[check_antennas -report_file $build/reports/antenna_eco.rpt]} {
  error "eco_route: antenna violations after the patch, see $build/reports/antenna_eco.rpt"
}

report_stage eco_route
save_checkpoint 11_eco_route
