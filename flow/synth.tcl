yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(KIT_LIB)
source flow/settings/synth.tcl

# libraries
set seq_libs {}
set logic_libs {}
foreach vt $vt_flavours {
  lappend seq_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${synth_corner}_nldm_220123.lib
  foreach group {AO_ OA_ SIMPLE_ INVBUF_} {
    lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}${vt}VT_${synth_corner}_nldm_*.lib]
  }
}
set macro_libs [glob $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_64x64.lib]
foreach lib [concat $seq_libs $logic_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# sources, with the kit-cell wrappers in place of their models
set sources {}
foreach file $::env(RTL_FILES) {
  if {[file rootname [file tail $file]] ni $mapped_wrappers} {
    lappend sources $file
  }
}
foreach wrapper $mapped_wrappers {
  lappend sources flow/cells/$wrapper.v
}
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -top $design

# a register whose wire the rtl marks keep (a replicated reset) stays a register of its own
select -set kept w:* a:keep %i
setattr -set keep 1 @kept %ci1:+\$dff\[Q\] c:* %i

# hardened levels stay as instances; the parameters that read_slang leaves on them are
# dropped, because they are the defaults and the timer's netlist reader refuses them
foreach module $::env(BLACK_BOXES) {
  tee -q -o $out_dir/black_box.il dump t:$module
  set handle [open $out_dir/black_box.il]
  set unset_args [lsort -unique [lmap {match name} [regexp -all -inline {parameter \\(\S+)} [read $handle]] {list -unset $name}]]
  close $handle
  if {$unset_args ne ""} {
    setparam {*}[join $unset_args] t:$module
  }
}

# generic synthesis; synchronizer flops keep their register names through flattening
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run :fine
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
yosys rename -wire
opt -purge

# flops in the first flavour; no adder map, so abc sees every adder as plain logic
dfflibmap -liberty [lindex $seq_libs 0] {*}$dont_use_args
opt

# logic in every flavour
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty_args {}
foreach lib [concat $logic_libs $seq_libs] {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

# clean netlist
splitnets
opt_clean -purge
set first [lindex $vt_flavours 0]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first H -locell TIELOx1_ASAP7_75t_$first L
insbuf -buf BUFx2_ASAP7_75t_$first A Y
check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

# cell count and flavour share
set total [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set handle [open $out_dir/reports/synth_cells.txt w]
puts $handle "cells $total"
foreach vt $vt_flavours {
  set count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$vt]]
  puts $handle [format "cells_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $handle
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
