# Each gate's own tree. The tree builder gives every gate, with at most eight
# registers, a buffer and two leaves below it. One buffer is kept, since the
# gate alone gives its registers clock slews up to 0.43 ns at the typical
# corner, and the buffers below it go, with any dummy loads. The one kept is
# resized to cts_gate_buffer, which is enough for eight registers close by.
proc buffers_on {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set cell [sta::find_liberty_cell [[[$term getInst] getMaster] getName]]
    if {$cell ne "NULL" && [$cell is_buffer]} { lappend loads [$term getInst] }
  }
  return $loads
}

set gate_master [[ord::get_db] findMaster $cts_gate_master]
set gate_buffer [[ord::get_db] findMaster $cts_gate_buffer]
set extra {}
set dummies {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  set todo {}
  foreach buffer [buffers_on [[$inst findITerm GCLK] getNet]] {
    $buffer swapMaster $gate_buffer
    lappend todo {*}[buffers_on [[$buffer findITerm X] getNet]]
  }
  while {[llength $todo]} {
    set buffer [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [[$buffer findITerm X] getNet]
    if {$net eq "NULL"} { lappend dummies $buffer; continue }
    lappend extra [sta::find_instance [$buffer getName]]
    lappend todo {*}[buffers_on $net]
  }
}
foreach buffer $dummies { odb::dbInst_destroy $buffer }
if {[llength $extra]} { remove_buffers {*}$extra }
puts "cts: [llength $extra] buffers and [llength $dummies] dummy loads taken out below the clock gates"
estimate_parasitics -placement

# Early branches are padded until the registers' arrivals at the slow corner
# spread over at most cts_spread_target. The arrivals are measured in a
# session of their own, on a checkpoint of the legalized tree, because within
# this one the estimates read some arrivals late.

proc measure_arrivals {round} {
  detailed_placement
  save_checkpoint cts_measure
  set file $::build/reports/clock_arrivals_$round.txt
  exec env DB=cts_measure CORNER=slow OUT=$file \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) scripts/clock_arrivals.tcl \
    >& $::build/logs/clock_arrivals_$round.log
  set arrivals {}
  set in [open $file]
  while {[gets $in line] >= 0} { lappend arrivals [split $line] }
  close $in
  file delete $::build/cts_measure.odb
  return $arrivals
}

proc pin_term {name} {
  return [sta::sta_to_db_pin [sta::find_pin $name]]
}

for {set round 1} {$round <= $cts_pad_rounds} {incr round} {
  set arrivals [measure_arrivals $round]
  set latest [lindex $arrivals end 1]
  set earliest [lindex $arrivals 0 1]
  puts [format "cts: round %d, arrivals %.3f to %.3f ns" $round $earliest $latest]
  if {$latest - $earliest <= $cts_spread_target} break

  # Early registers grouped by their clock net
  set early {}
  foreach entry $arrivals {
    lassign $entry name arrival
    if {$arrival >= $latest - $cts_spread_target + $cts_pad_margin} break
    dict lappend early [[[pin_term $name] getNet] getName] $entry
  }

  # A leaf net whose loads are all early gets its buffer ahead of the driver,
  # a mixed one ahead of its early registers only. No group may pass the
  # latest register.
  set padded 0
  dict for {key pins} $early {
    if {$latest - [lindex $pins end 1] < $cts_pad_delay} continue
    set net [[ord::get_db_block] findNet $key]
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { incr loads }
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {[llength $pins] == $loads} {
      foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
          set terms [list $term]
        }
      }
    } else {
      set terms [lmap pin $pins { pin_term [lindex $pin 0] }]
    }
    add_buffer $cts_pad_buffer $terms clock_pad_${round}_[incr padded]
  }
  puts "cts: round $round, $padded branches padded"
  if {!$padded} break
  estimate_parasitics -placement
}
