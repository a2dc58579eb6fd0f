source flow/stage.tcl

read_db $build/5_cts.odb
read_timing_libraries {slow}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_derates
set_parasitics
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M5 0.2

# core clock branches on the routed estimate
# The tree builder balances its branches on the placement's estimate, and at
# ten tributaries the branches that the router takes round the FIFO column
# and the elastic-buffer banks come out up to 60 ps later than it had them.
# Early branches are delayed towards the latest on this route's estimate,
# which leaves the insertion delay where the latest branch puts it. One pass
# only, since branches move by 10 to 30 ps from one global route to the next.
# The global route stage then routes the balanced tree afresh.
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
source flow/clock_balance.tcl
source flow/hold_delays.tcl
set ::clock_delays 0
set inserted [pad_early_branches core_clk $::env(CLOCK_BRANCH_WINDOW) 30.0 BUFx4_ASAP7_75t_L]
puts "clock: $inserted delay buffers ahead of early branches"
detailed_placement -max_displacement {20 20}
check_placement -verbose
write_stage 5_grt_clock
