yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/kit.tcl
source flow/$level/settings.tcl

set slow_libs [list [cell_lib slow]]
foreach macro $macros {
  if {[is_kit_sram $macro]} { lappend slow_libs [macro_lib $macro slow] }
}
set dont_use {}
foreach cell $synth_dont_use_cells { lappend dont_use -dont_use $cell }

# Cells and SRAMs as black boxes
foreach lib $slow_libs { read_liberty -lib -overwrite $lib }

# Hardened blocks stay black boxes at this level
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
foreach macro $macros {
  if {![is_kit_sram $macro]} { lappend slang_args --blackboxed-module $macro }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Equal registers kept apart, each bit a cell of its own
if {[info exists synth_kept_registers]} {
  set kept [concat $synth_kept_registers [lrepeat [expr {[llength $synth_kept_registers] - 1}] %u] {%ci1 t:*dff* %i}]
  splitcells {*}$kept
  setattr -set keep 1 {*}$kept
}

# Generic synthesis with Booth multipliers
if {$synth_flatten} {
  synth -top $top -flatten -booth -run :fine
} else {
  synth -top $top -booth -run :fine
}
synth -top $top -run fine:check -noabc
opt_clean -purge

# Registers named after their outputs, so that equivalence pairs them at once
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops, then logic mapped for delay
dfflibmap -liberty [cell_lib slow] {*}$dont_use
opt
setundef -zero
set constr_file $build/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script flow/abc.script -liberty [cell_lib slow] {*}$dont_use \
  -constr $constr_file -D [expr {round($clock_period * 1000)}]
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Hardened blocks are instantiated without parameters, which the netlist
# readers downstream do not take
foreach macro $macros {
  if {[is_kit_sram $macro]} continue
  set dump [tee -q -s result.string dump t:$macro]
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $name t:$macro
  }
}

# The kept registers survive as flops of their own
if {[info exists synth_kept_registers]} {
  select -assert-count $synth_kept_flops t:sg13g2_*df* a:keep %i
}

tee -o $build/reports/synth_check.rpt check -mapped
set lib_args {}
foreach lib $slow_libs { lappend lib_args -liberty $lib }
tee -o $build/reports/synth_stat.rpt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
