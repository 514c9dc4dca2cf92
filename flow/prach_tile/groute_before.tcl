# Port diodes
# The block sees the tile only through its abstract, so every input port gets
# a diode of its own beside its pin. Its diffusion and the gates behind the pin
# then go into the abstract, where the block's antenna check can read them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set top_row [expr {[[$block getCoreArea] yMax] - [$diode getHeight]}]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  set pin [$port getBBox]
  set name port_diode_[string map {[ _ ] {}} [$port getName]]
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $top_row
  $inst setPlacementStatus PLACED

  # Repair would otherwise buffer the port and leave the diode behind the buffer
  $net setDoNotTouch 1
  incr diodes
}
puts "groute: $diodes port diodes"

global_connect
detailed_placement
check_placement -verbose
