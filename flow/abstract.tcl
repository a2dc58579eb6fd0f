source flow/stage.tcl

read_db $build/6_final.odb
file mkdir $build/abstract

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/gmpd_port.lef
  exit
}

# One corner a session: with both loaded, the fast view is given the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(VIEW)
read_timing_libraries [list $corner]

# The views are written without the ports' driving cells, since
# write_timing_model would count the clock port's driver into every arc.
set ::sdc_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_derates
read_spef $build/6_final.spef

write_timing_model -library_name gmpd_port_$corner -cell_name gmpd_port \
  $build/abstract/gmpd_port_$corner.lib
