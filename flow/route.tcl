source flow/stage.tcl

set step $::env(ROUTE_STEP)
if {$step eq "global" && [info exists ::env(CLOCK_BRANCH_WINDOW)]} {
  # core clock branches balanced on a global route of their own
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) -log $build/logs/5_grt_clock.log \
    flow/clock_pad.tcl >@ stdout 2>@ stderr
  read_db $build/5_grt_clock.odb
  source flow/clock_balance.tcl
} elseif {$step eq "global"} {
  read_db $build/5_cts.odb
} else {
  read_db $build/5_grt.odb
}
read_timing_libraries {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_derates
set_parasitics
set_dont_use [get_lib_cells $dont_use_cells]

if {$level eq "gmpd_port"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set top_layer M5
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set top_layer M7
}

if {$step eq "global"} {
  # A share of each layer's tracks is held back for the detailed router, more
  # on M2, where the cells' pins crowd it. At 0.5 on M2 and 0.3 above, the
  # partition's delay cells at the FIFO macros left 649 of overflow.
  set_global_routing_layer_adjustment M2 0.35
  set_global_routing_layer_adjustment M3-$top_layer 0.2
  pin_access
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build/reports/5_grt_congestion.rpt

  # repair on the routed estimate
  estimate_parasitics -global_routing
  repair_design
  global_route -start_incremental
  detailed_placement -max_displacement {60 80}
  global_route -end_incremental -congestion_report_file $build/reports/5_grt_congestion_design.rpt

  estimate_parasitics -global_routing
  source flow/hold_delays.tcl
  hold_offsets
  set_dont_use [get_lib_cells $dont_use_cells]
  repair_timing -setup -repair_tns 100 -skip_last_gasp
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $hold_cells
  set delay_cells [pin_delays [fifo_write_pins] 3 global_routing]
  repair_timing -hold -hold_margin 8 -max_buffer_percent 20
  incr delay_cells [pin_delays [hold_miss_pins] 3 global_routing]
  puts "hold: $delay_cells delay cells at endpoints"
  set_dont_use $hold_cells
  global_route -start_incremental
  detailed_placement -max_displacement {60 80}
  global_route -end_incremental -congestion_report_file $build/reports/5_grt_congestion_timing.rpt

  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  if {[info exists ::env(CLOCK_BRANCH_WINDOW)]} {
    set branches [branch_arrivals core_clk]
    puts [format "clock: core_clk registers from %.1f to %.1f ps on %d branches after repair" \
      [tcl::mathfunc::min {*}[lmap entry [dict values $branches] {lindex $entry 0}]] \
      [tcl::mathfunc::max {*}[lmap entry [dict values $branches] {lindex $entry 1}]] [dict size $branches]]
  }
  write_guides $build/5_grt.guide
  write_stage 5_grt
  source flow/stage_report.tcl
  stage_report 5_grt
  exit
}

# detailed route
# ASAP7's technology LEF has no antenna rules, so no diodes are inserted.
if {![grt::have_routes]} {
  read_guides $build/5_grt.guide
}
detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/reports/5_route_maze.log \
  -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
if {![design_is_routed]} {
  puts "ERROR: nets left unrouted"
  exit 1
}
write_stage 5_route
