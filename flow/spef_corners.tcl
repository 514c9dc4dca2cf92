# Corner copies of an extracted SPEF

# Sign-off extracts once with the kit's rules and scales every capacitance for
# its slow (max RC) and fast (min RC) corners. The flow does the same.
set corner_cap_scale {slow 1.12 fast 0.88}

# Writes NAME.slow.spef and NAME.fast.spef beside NAME.spef. The capacitance
# unit line is the only one that changes.
proc write_corner_spefs {name} {
  foreach {corner scale} $::corner_cap_scale {
    set in [open $name.spef r]
    set copy [open $name.$corner.spef.tmp w]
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
    if {!$done} { error "spef: no *C_UNIT 1 PF line in $name.spef" }
    file rename -force $name.$corner.spef.tmp $name.$corner.spef
  }
  puts "spef: $name.spef and [dict keys $::corner_cap_scale] copies"
}
