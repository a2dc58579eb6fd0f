source flow/stage.tcl

read_db $::env(ROUTE_DB)

# filler cells
filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect

# database and DEF
# Both are written ahead of extraction, since extract_parasitics drops the
# router's patches from the database.
write_stage 6_final
write_def $build/6_final.def

# netlist without fillers and taps
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

write_abstract_lef -bloat_occupied_layers $build/6_final.lef

# parasitics
# The platform's rules hold a single model, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete -force $build/6_final.spef
write_spef $build/6_final.spef

# layout
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}
set block_gds {}
if {$level eq "gmpd_top"} {
  lappend macro_lefs $partition_build/abstract/gmpd_port.lef
  lappend block_gds $partition_build/6_final.gds
}
puts [exec $::env(PYTHON_EXE) flow/gds.py $build/6_final.def $build/6_final.gds --top $level \
  --lef {*}$macro_lefs --gds {*}$block_gds --allow-empty {fakeram.*|fakeregfile.*} 2>@1]

# On a database without wires write_spef prints a note and writes nothing.
if {![file exists $build/6_final.spef]} {
  puts "ERROR: no SPEF written, the database has no extracted wires"
  exit 1
}
