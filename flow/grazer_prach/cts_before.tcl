# Before the tree: the SRAMs' clock pins leave clk_core, so that the tree
# builder does not put them on the tiles' macro tree. That tree is delayed to
# the tiles' internal latency, which clocked the banks about 0.25 ns after the
# registers that feed them at the fast corner and took some 300 hold buffers
# at their inputs. cts_after.tcl hangs them on the register tree.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_kit_sram [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list $inst [[$term getMTerm] getName] [$net getName]]
    $term disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held back from the tree builder"
if {[llength $::sram_clock_pins] != 7} {
  error "cts: expected the seven SRAM clock pins, found [llength $::sram_clock_pins]"
}

# scan_mode is held by case analysis in every mode's SDC, so the earlier
# repairs left its die-wide net, from the port to the six tiles and the reset
# muxes, without a buffer. It is repaired here with the case analysis lifted;
# the CTS stage reads the SDC again after the tree.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
