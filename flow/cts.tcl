source flow/stage.tcl

read_db $build/4_place.odb
read_timing_libraries {slow fast}
set_dont_use [get_lib_cells $dont_use_cells]
read_sdc $::env(SDC_FILE)
set_derates
set_parasitics

# Clock wires are estimated on the upper layers that the tree is routed on,
# since the platform's clock wire estimate of 51 ohm/um is for M2.
if {$level eq "gmpd_port"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_wire_rc -clock -layer M5
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_wire_rc -clock -layer M7
}

# macros and partitions off the tree
# The tree builder would put the macros' and partitions' clock pins on a tree
# of their own. They are taken off it here and hung on the register tree
# afterwards, at the latency that they need.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk core_clk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# tree
# LVT clock buffers, the faster of the two flavours that synthesis maps to.
# The tree gets no non-default rule, since repair_timing after it stops with
# ODB-0445 on nets that carry one.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The clock gates are the builder's macro sinks. Clustered at its default
# diameter of 67 um, one leaf fed gates at both ends of the partition, and
# the long leaves came out 30 to 60 ps later on the routed wire than the tree
# builder had balanced them (run clean-4).
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
  -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load
write_stage 5_cts_tree

# macros and partitions placed on the tree by latency
# The macros join the tree net whose arrival is nearest to 60 ps ahead of the
# registers' mean, so that the launching flops' clock-to-output covers the
# macros' hold time, but never a net that feeds a clock gate, since the
# macros' buffers and their wire made the gates on that net late (the gates
# of tributaries 1, 3 and 5 on run clean-4). A partition joins the net that
# brings its registers to the top's mean.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_derates
estimate_parasitics -placement
source flow/clock_balance.tcl
source flow/hold_delays.tcl
set taps [clock_taps]
set register_means [register_mean_latency 0]
puts "cts: register mean latency on the tree $register_means"

# A partition's core clock pin leads its own registers by their mean
# latency, which its routed run has written.
set partition_latency 0.0
set macros_on_tap {}
if {$level eq "gmpd_top"} {
  set latency_file [open $partition_build/reports/register_latency.txt]
  set partition_latency [dict get [read $latency_file] core_clk slow]
  close $latency_file
}
set partition_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set source [clock_source_of [$block findNet $net_name]]
  if {[[$iterm getMTerm] getName] eq "core_clk"} {
    lappend partition_pins $iterm
    continue
  }
  # 25 ps for the macros' own buffer
  set target [expr {[dict get $register_means $source] - 60.0 - 25.0}]
  set net [nearest_tap [lsearch -all -inline -not -index 3 $taps gates] $source $target [$iterm getAvgXY] 1]
  $iterm connect $net
  dict lappend macros_on_tap [list [$net getName] [[$iterm getInst] getName]] $iterm
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], target $target ps"
}

# partitions ahead of the tree
# A partition's registers lie about 300 ps behind its core_clk pin, longer
# than the top's whole tree, so each pin is fed from the clock port by a
# buffer of its own, and the top's tree is then delayed at its root until its
# registers' mean meets the partitions'. The buffers of ports 0 and 3 stand
# at the edge of the top region nearest their pins, which they reach over the
# neighbouring partition, and those of ports 1 and 2, whose pins lie on the
# region's edges, at the far edge, so that every feed has about one partition
# height of wire. From one spot midway between the partitions, ports 0 and 3
# had been fed over 97 um at 76 and 72 ps of slew at TT (run clean-2), and
# buffers beside the pins of ports 1 and 2 left them 20 ps ahead at global
# route (a trial on run clean-4's partition). Delay buffers ahead of them
# came out 40 ps each there against 17 ps on the placement's estimate.
if {[llength $partition_pins] > 0} {
  set port_net [[$block findBTerm core_clk] getNet]
  set tree_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_loads [get_pins [iterm_name $iterm]]
    }
  }
  set edges {}
  foreach iterm $partition_pins {
    set box [[$iterm getInst] getBBox]
    lappend edges [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
  set edges [lsort -real -index 0 $edges]
  set region_low [lindex $edges 1 1]
  set region_high [lindex $edges 2 0]
  foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_y [ord::dbu_to_microns $pin_y]
    set above [expr {$pin_y > ($region_low + $region_high) / 2}]
    if {abs($pin_y - $region_high) < 1.0 || abs($pin_y - $region_low) < 1.0} {
      set above [expr {!$above}]
    }
    set y [expr {$above ? $region_high - 2.0 : $region_low + 2.0}]
    set location [list [ord::dbu_to_microns $pin_x] $y]
    $iterm connect $port_net
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [iterm_name $iterm]] \
      -location $location -buffer_name partition_clock -net_name partition_clock_net
    puts "cts: [[$iterm getInst] getName]/core_clk behind its own buffer at $location"
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set partition_mean 0.0
  foreach iterm $partition_pins {
    set pin_arrival [pin_latency $iterm]
    puts "cts: [[$iterm getInst] getName]/core_clk at $pin_arrival ps"
    set partition_mean [expr {$partition_mean + $pin_arrival + $partition_latency}]
  }
  set partition_mean [expr {$partition_mean / [llength $partition_pins]}]
  puts "cts: partition registers' mean $partition_mean ps"

  # Each delay buffer goes between the clock port and the tree's root, beside
  # the root, and the top's mean is read again after each. The loop stops
  # within half a buffer's delay of the partitions' mean.
  set tree_root [sta::sta_to_db_pin [lindex $tree_loads 0]]
  lassign [[$tree_root getInst] getLocation] root_x root_y
  for {set count 0} {$count < 12} {incr count} {
    set top_mean [dict get [register_mean_latency] core_clk]
    puts "cts: top registers' mean $top_mean ps"
    if {$top_mean > $partition_mean - 12.0} break
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $tree_loads \
      -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
      -buffer_name root_delay -net_name root_delay_net
    estimate_parasitics -placement
  }
  puts "cts: $count delay buffers ahead of the tree's root"
}

# Each macro's clock pins on one tap get a buffer of their own at the pins,
# so that their 25 fF each and the wire to them do not slow the registers on
# that tap. Hung straight on the root, the FIFO macros moved the line
# registers' mean from 83 to 137 ps. One buffer for both banks' four pins
# saw 114 fF and a 342 ps slew at global route.
estimate_parasitics -placement
dict for {key iterms} $macros_on_tap {
  lassign $key net_name inst_name
  set pins {}
  set x 0
  set y 0
  foreach iterm $iterms {
    lappend pins [get_pins [iterm_name $iterm]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $iterms]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins \
    -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
    -buffer_name macro_clock -net_name macro_clock
  puts "cts: $count clock pins of $inst_name on tap $net_name behind their own buffer"
}

# The gated branches are left as the tree builder balanced them. Moving
# gates to other taps, and delay buffers ahead of them, were tried on the
# placement's estimate and came out 30 to 80 ps off at global route, worse
# than the builder's own balance (trials on run clean-4's placement).
estimate_parasitics -placement
puts "cts: register mean latency [register_mean_latency], on the tree [register_mean_latency 0]"

# Port budgets count from the tree's mean arrival, so the constraints are
# read again with the tree in place.
estimate_parasitics -placement
hold_offsets
set_dont_use [get_lib_cells $dont_use_cells]

# setup, then hold with the hold buffers
# The platform bars the HB delay cells with every other xp cell; they are
# freed for hold repair alone.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
set delay_cells [pin_delays [fifo_write_pins] 4]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
incr delay_cells [pin_delays [hold_miss_pins] 3]
puts "hold: $delay_cells delay cells at endpoints"
set_dont_use $hold_cells

detailed_placement -max_displacement {60 80}
optimize_mirroring
global_connect
check_placement -verbose
write_stage 5_cts

source flow/stage_report.tcl
stage_report 5_cts
