# Tiles, SRAM rows and the keep-out square, then the pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Tiles: the south row as drawn, the north row mirrored so that its ports face the spine
set index 0
foreach name [instances_of $tile] {
  set column [expr {$index % 3}]
  set north [expr {$index / 3}]
  set x [expr {$column * $tile_pitch}]
  set y [expr {$north ? $die_height - $tile_height : 0}]
  # The tiles stand flush with the die's edges, outside the inset core,
  # where place_macro refuses them
  set inst [$block findInst $name]
  $inst setOrient [expr {$north ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus LOCKED
  incr index
}
if {$index != 6} { error "floorplan: $index tiles found" }

# SRAM rows either side of the central channel, pins facing it
lassign [master_size $bank] bank_width bank_height
set spine_bottom $tile_height
set spine_top [expr {$die_height - $tile_height}]
set channel_bottom [expr {$spine_bottom + $south_band + $bank_height}]
set channel_top [expr {$channel_bottom + $central_channel}]
set banks [instances_of $bank]
if {[llength $banks] != 4} { error "floorplan: [llength $banks] banks found" }
set sample [instances_of $sample_buffer]
set table [instances_of $twiddle_table]
lassign [master_size $sample_buffer] sample_width sample_height
place_macro -macro_name $sample -location [list $west_gap [expr {$channel_bottom - $sample_height}]] -orientation MX
place_macro -macro_name $table -location [list $west_gap $channel_top] -orientation R0
foreach name [lrange $banks 0 1] column {0 1} {
  set x [expr {$bank_start + $column * ($bank_width + $bank_gap)}]
  place_macro -macro_name $name -location [list $x [expr {$channel_bottom - $bank_height}]] -orientation MX
}
foreach name [lrange $banks 2 3] column {0 1} {
  set x [expr {$bank_start + $column * ($bank_width + $bank_gap)}]
  place_macro -macro_name $name -location [list $x $channel_top] -orientation R0
}

# Rows: none under the macros and their halos, none in channels too narrow
# for a supply strap, and none in the keep-out
proc micro {value} { return [expr {round($value * $::dbu)}] }
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [micro $keep_out_y] || [$box xMin] >= [micro $keep_out_x]} continue
  set sites [expr {([micro $keep_out_x] - [$box xMin]) / [[$row getSite] getWidth]}]
  if {$sites > 0} {
    odb::dbRow_create $block [$row getName]_cut [$row getSite] [$box xMin] [$box yMin] \
      [$row getOrient] HORIZONTAL $sites [[$row getSite] getWidth]
  }
  odb::dbRow_destroy $row
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 30

# The keep-out holds no cells and no wires on any layer
set keep_out [list [micro $keep_out_x] [micro $keep_out_y] [micro $die_width] [micro $die_height]]
odb::dbBlockage_create $block {*}$keep_out
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} { odb::dbObstruction_create $block $layer {*}$keep_out }
}

# Soft blockages keep the placer out of the gaps between banks
set gap_x [expr {$bank_start + $bank_width}]
create_blockage -soft -region [list $gap_x [expr {$channel_bottom - $bank_height}] \
  [expr {$gap_x + $bank_gap}] $channel_bottom]
create_blockage -soft -region [list $gap_x $channel_top [expr {$gap_x + $bank_gap}] \
  [expr {$channel_top + $bank_height}]]

# Pins: samples west, bins and the core clock east below the keep-out, ring
# and test on the south edge of the south-east pocket
# A south-edge pin must not fall under a TopMetal1 strap: the strap's via
# stack down to the bottom row's Metal1 rail lands on the pin's layer there
proc under_strap {position} {
  set half_pitch [expr {$::top_strap_pitch / 2}]
  set offset [expr {fmod($position - $::top_strap_offset, $half_pitch)}]
  if {$offset < 0} { set offset [expr {$offset + $half_pitch}] }
  return [expr {$offset > $half_pitch - 3.0 || $offset < $::top_strap_width + 3.0}]
}
proc place_pin_row {names layer edge start step} {
  set position $start
  foreach name $names {
    if {$edge eq "south"} {
      while {[under_strap $position]} { set position [expr {$position + $step}] }
    }
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.2 1.0} \
      -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_name $port] }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set step [expr {round($pin_pitch / 0.42) * 0.42}]
set samples [port_names {smp_valid smp_data*}]
set start [expr {round(($channel_bottom + $channel_top) / 2 / 0.42) * 0.42 - [llength $samples] / 2 * $step}]
place_pin_row $samples Metal3 west $start $step

set start [expr {floor(($keep_out_y - 10) / 0.42) * 0.42}]
place_pin_row {clk_core rst_core_n} Metal3 east $start -$step
place_pin_row [port_names {bin_valid bin_ready bin_antenna bin_index* bin_data*}] Metal3 east \
  [expr {$start - 3 * $step}] -$step

set step [expr {round($pin_pitch / 0.48) * 0.48}]
set start [expr {ceil(($keep_out_x + 40) / 0.48) * 0.48}]
place_pin_row [port_names {clk_ring rst_ring_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*
  scan_en scan_mode scan_in* scan_out*}] Metal4 south $start $step

set placed 0
foreach bterm [$block getBTerms] { if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed } }
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports placed"
}
