# Metal1 rails, a Metal5 and TopMetal1 mesh over the standard cells, Metal5
# across the SRAMs' Metal4 supply pins, and TopMetal1 over the tiles' Metal5.
# The TopMetal1 straps are the block's supply pins, so that the chip feeds the
# grid from above and not only at the die's edge.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Strap offsets count from the core's corner; the settings give them from the die's
lassign $core_inset core_x core_y
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $macro_strap_width -pitch $rail_strap_pitch -offset [expr {$rail_strap_offset - $core_y}] \
  -spacing [expr {$rail_strap_pitch / 2 - $macro_strap_width}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_offset - $core_x}] \
  -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

define_pdn_grid -name sram -macro -cells [list $sample_buffer $twiddle_table $bank] \
  -grid_over_boundary -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 5.0 \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

define_pdn_grid -name tiles -macro -cells $tile -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

pdngen
