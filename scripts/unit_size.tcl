# Hierarchical synthesis of one level for the table of cells by unit (run by unit_size.py)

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

foreach lib $slow_libs { read_liberty -lib -overwrite $lib }

# read_slang inlines the hierarchy unless told to keep it; every instance
# then becomes a module of its own, named after its path
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions --keep-hierarchy]
foreach macro $macros {
  if {![is_kit_sram $macro]} { lappend slang_args --blackboxed-module $macro }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The flow names kept registers by their flat path (w:u_feeder.stall)
if {[info exists synth_kept_registers]} {
  set kept {}
  foreach name $synth_kept_registers {
    regexp {^w:(.*)\.([^.]+)$} $name -> instance wire
    lappend kept "*.$instance/w:$wire"
  }
  set kept [concat $kept [lrepeat [expr {[llength $kept] - 1}] %u] {%ci1 t:*dff* %i}]
  splitcells {*}$kept
  setattr -set keep 1 {*}$kept
}

synth -top $top -booth -run :fine
synth -top $top -run fine:check -noabc
opt_clean -purge

# Units that share a module with others, by their RTL lines: module, file,
# unit, first line, last line
set units(prach_tile) {
  prach_tile prach_tile broadcast_input 32 73
  prach_tile prach_tile seed_input 75 118
  prach_tile prach_tile result_serializer 137 175
}
set units(grazer_prach) {
  grazer_prach grazer_prach tile_resets 37 48
}
foreach {module file unit first last} $units($level) {
  set lines {}
  for {set line $first} {$line <= $last} {incr line} {
    lappend lines "$module/a:src=*/$file.sv:$line.*"
  }
  set cells [concat $lines [lrepeat [expr {[llength $lines] - 1}] %u] [list $module/c:* %i]]
  setattr -set submod "\"$unit\"" {*}$cells
}
submod

splitnets
yosys rename -wire {t:$_*DFF*}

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

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

set lib_args {}
foreach lib $slow_libs { lappend lib_args -liberty $lib }
tee -q -o $build/reports/unit_size.json stat -json {*}$lib_args
write_json $build/unit_size_netlist.json
