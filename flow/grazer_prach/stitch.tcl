# Chains 0 to 11 on clk_core, each through one tile's chain and a share of
# the block's own flops; chain 12 through the clk_ring flops
proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return [lsort -unique $found]
}
set core_flops [scan_flops clk_core]
set ring_flops [scan_flops clk_ring]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile} { lappend tiles $inst }
}
set tiles [lmap item [lsort -dictionary -index 0 [lmap inst $tiles { list [$inst getName] $inst }]] { lindex $item 1 }]

# Shares of the block's flops go to the chains from west to east
set chains {}
for {set chain 0} {$chain < 12} {incr chain} {
  set tile_inst [lindex $tiles [expr {$chain / 2}]]
  lappend chains [list $chain [lindex [link_location $tile_inst] 0]]
}
set chains [lsort -integer -index 1 $chains]
set by_x [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [link_location $inst] 0] }]]
set count [llength $by_x]

set stitched 0
foreach entry $chains share {0 1 2 3 4 5 6 7 8 9 10 11} {
  set chain [lindex $entry 0]
  set first [expr {$share * $count / 12}]
  set last [expr {($share + 1) * $count / 12 - 1}]
  set group [lmap item [lrange $by_x $first $last] { lindex $item 0 }]
  # The tile's chain comes first, as the RTL connects it to the port; the
  # block's flops follow from the tile's edge
  set side [expr {$chain % 2}]
  set tile_inst [lindex $tiles [expr {$chain / 2}]]
  set links [list [list $tile_inst "scan_in\[$side\]" "scan_out\[$side\]"]]
  foreach inst [protect_end [order_by_distance $group [link_location $tile_inst]]] {
    lappend links [list $inst SCD Q]
  }
  incr stitched [expr {[stitch_chain $chain $links] - 1}]
  puts "stitch: chain $chain with [expr {[llength $links] - 1}] flops and a tile chain"
}

set ordered [protect_end [order_by_distance $ring_flops [port_location "scan_in\[12\]"]]]
set links [lmap inst $ordered { list $inst SCD Q }]
incr stitched [stitch_chain 12 $links]
puts "stitch: chain 12 with [llength $links] flops"

set total [expr {[llength $core_flops] + [llength $ring_flops]}]
if {$stitched != $total} { error "stitch: $stitched of $total scan flops in chains" }
