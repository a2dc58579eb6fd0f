source flow/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set partition_build [file dirname $build]/gmpd_port
if {[info exists ::env(PARTITION_BUILD)]} {
  set partition_build $::env(PARTITION_BUILD)
}
set_thread_count $::env(NUM_THREADS)
file mkdir $build/reports
source $platform_dir/liberty_suppressions.tcl

proc read_physical_libraries {} {
  global tech_lef platform_dir macro_masters level partition_build
  read_lef $tech_lef
  foreach lef [cell_lefs {R L SL}] {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {$level eq "gmpd_top"} {
    read_lef $partition_build/abstract/gmpd_port.lef
  }
}

proc read_timing_libraries {corners} {
  global lib_dir macro_masters level partition_build
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libraries $corner {R L SL}] {
      read_liberty -corner $corner $lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
    if {$level eq "gmpd_top"} {
      read_liberty -corner $corner $partition_build/abstract/gmpd_port_$corner.lib
    }
  }
}

proc set_derates {} {
  global macro_masters
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  # the macros have a typical view only
  foreach master $macro_masters {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] > 0} {
      set_timing_derate -cell_delay -early 0.90 $cells
      set_timing_derate -cell_delay -late 1.10 $cells
    }
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops grid
  # analysis, so the extraction rules' values are given here.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}
