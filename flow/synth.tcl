yosys -import
source flow/platform.tcl

set top $::env(LEVEL)
set out $::env(BUILD_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)

# kit cells and macros as black boxes
set libs [cell_libraries slow {R L}]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach master $macro_masters {
  read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$master.lib
}

# rtl
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
if {[info exists ::env(GMPD_TRIBUTARIES)]} {
  lappend slang_args -D GMPD_TRIBUTARIES=$::env(GMPD_TRIBUTARIES)
}
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# The synchronizer flops and clock gates are kept apart from the rest, so
# that opt_merge cannot share a synchronizer stage with an equal register.
setattr -set keep 1 {gmpd_sync*/t:* gmpd_reset_sync*/t:* gmpd_clock_gate*/t:*}

# generic synthesis
synth -top $top -flatten -noabc -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
# Registers are named after their RTL signals. Tcl's own rename shadows
# the Yosys command, hence the prefix.
yosys rename -wire
opt -purge

# flip-flops and latches
techmap -map $platform_dir/yoSys/cells_latch_R.v
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib -dont_use SDF* {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay against the slow corner. The kit's adder map is left out,
# since its FAx1 and HAxp5 chains are slow at this clock.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args -dont_use SDF* {*}$dont_use_args \
  -constr $out/abc.constr -D $period_ps
splitnets
opt_clean -purge

# ties and feed-through buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# reports
set stat_args {}
foreach lib [concat $libs [lmap master $macro_masters {string cat $lib_dir/$master.lib}]] {
  lappend stat_args -liberty $lib
}
tee -q -o $out/1_synth_stat.txt stat {*}$stat_args

proc count {selection} {
  set text [tee -q -s result.string select -count $selection]
  return [lindex [regexp -inline {\d+} $text] 0]
}
set cell_stat [tee -q -s result.string stat {*}$stat_args {t:*_ASAP7_75t_*}]
regexp {Chip area[^:]*:\s+([0-9.]+)} $cell_stat -> cell_area
set summary [open $out/1_synth_summary.txt w]
puts $summary "level $top"
puts $summary "abc_script [file tail $::env(ABC_SCRIPT)]"
puts $summary "cells [count {t:*_ASAP7_75t_*}]"
puts $summary "cells_rvt [count {t:*_ASAP7_75t_R}]"
puts $summary "cells_lvt [count {t:*_ASAP7_75t_L}]"
puts $summary "cells_slvt [count {t:*_ASAP7_75t_SL}]"
puts $summary "flops [count t:DFF*]"
puts $summary "clock_gates [count {t:ICG*}]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
foreach master $macro_masters {
  puts $summary "macros_$master [count t:$master]"
}
close $summary

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
