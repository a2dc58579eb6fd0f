source flow/stage.tcl

read_db $build/5_route.odb
read_timing_libraries {slow fast typical}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_derates
set_parasitics
set_dont_use [get_lib_cells $dont_use_cells]
if {$level eq "gmpd_port"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# A net that has an instance's name makes the SPEF reader take the net's
# nodes for that instance's pins (STA-1652), which leaves the net without
# parasitics. The clock tree stage's macro clock buffers and their nets
# share names, so such nets are renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# extracted parasitics, one set for every corner
proc extract {database} {
  global build
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$build/5_eco.spef \
    openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) -log $build/logs/5_eco_extract.log \
    flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast typical} {
    read_spef -corner $corner $build/5_eco.spef
  }
}
write_stage 5_eco_renamed
extract $build/5_eco_renamed.odb
source flow/stage_report.tcl
stage_report 5_eco_before

# The routed design's last setup and hold misses are repaired in place. Only
# new and resized cells move, and only their nets are routed again. A second
# round, on the first round's extracted wires, takes the hold and slew misses
# that the first round's routing left: on the top's run top-route-3 the one
# round read +9.0 ps of APB hold before it and -2.1 ps after its own routing,
# and the partition of run clean-1 kept 0.2 ps of core hold.
source flow/hold_delays.tcl
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set typical [sta::find_scene typical]

# register and macro clock pins over 55 ps of slew at the typical corner, by
# net; the partitions' clock pins are left out
proc slow_clock_pins {} {
  global typical
  sta::worst_slack_cmd max
  set slow {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "gmpd_port"} continue
    set vertex [lindex [$pin vertices] 0]
    if {[$vertex slew_scenes_string rise $typical max 0 2] > 55.0} {
      dict lappend slow [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $slow
}

# sinks in groups whose bounding box is at most span um on each side
proc sink_groups {pins span} {
  set groups {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [ord::dbu_to_microns $pin_x]
    set y [ord::dbu_to_microns $pin_y]
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] box members
      lassign $box x0 y0 x1 y1
      set nx0 [expr {min($x0, $x)}]
      set ny0 [expr {min($y0, $y)}]
      set nx1 [expr {max($x1, $x)}]
      set ny1 [expr {max($y1, $y)}]
      if {$nx1 - $nx0 <= $span && $ny1 - $ny0 <= $span} {
        lappend members $pin
        lset groups $i [list [list $nx0 $ny0 $nx1 $ny1] $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y $x $y] [list $pin]]
    }
  }
  return [lmap group $groups {lindex $group 1}]
}

# endpoints under 2 ps of hold slack at any corner, pins over their slew
# limit, and clock pins over 55 ps at the typical corner
proc eco_misses {} {
  set hold [llength [find_timing_paths -path_delay min -slack_max 2.0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set clock_pins 0
  dict for {net_name pins} [slow_clock_pins] {
    incr clock_pins [llength $pins]
  }
  return [list $hold [sta::max_slew_violation_count] $clock_pins]
}

for {set round 1} {$round <= 2} {incr round} {
  if {$round == 2} {
    lassign [eco_misses] hold_misses slew_misses clock_misses
    puts "eco: after round 1, $hold_misses endpoints under 2 ps of hold slack, $slew_misses pins over their slew limit, $clock_misses clock pins over 55 ps"
    if {$hold_misses == 0 && $slew_misses == 0 && $clock_misses == 0} break
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # APB inputs behind a delay cell each
  # Sign-off times the APB inputs' hold against a register near the clock's
  # mean arrival at FF alone, which can lie 60 ps ahead of the register that
  # this session, with every corner loaded, takes for the reference, so the
  # resizer saw no miss where sign-off read -8.2 ps. The APB inputs have
  # about 1.4 ns of setup slack, so each port buffer's loads get an HB4xp67
  # (about 35 ps at FF). This comes ahead of the slew repair, which must see
  # the new cells' loads: placed after it, one drove 29.3 fF at 709 ps of
  # slew (run top-route-3).
  # The top's scan inputs of chains 0 to 7 get the same. Their budgets count
  # from the top's own registers here, but flat over both levels from the
  # mean of every core register, which lay earlier on run clean-3, where
  # scan_in[6] then missed hold at SS by 6.7 ps into a top scan flop's SI
  # (own check flat_timing, the only flat hold miss). They are bound to 5 ns
  # in func and run at the shift clock in shift, so setup has room.
  if {$level eq "gmpd_top" && $round == 1} {
    unset_dont_use $hold_cells
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || ![regexp {^(apb_p(sel|enable|write|addr|wdata)|scan_in\[[0-7]\]$)} [$bterm getName]]} continue
      set port_buffer ""
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set port_buffer [$iterm getInst]
        }
      }
      if {$port_buffer eq ""} continue
      set loads {}
      foreach iterm [[[$port_buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [iterm_name $iterm]]
        }
      }
      if {[llength $loads] == 0} continue
      lassign [$port_buffer getLocation] x y
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name apb_hold -net_name apb_hold_net
    }
    set_dont_use $hold_cells
  }

  # slew on the extracted wires
  # Sign-off, on its own extraction, read 331 ps on a net that this repair
  # had left under 304 ps (the partition of run clean-1, limit 320 ps), so
  # the margins are 15%.
  repair_design -slew_margin 15 -cap_margin 15

  # clock pins over the typical slew limit
  # Sign-off holds clock-pin slew to 60 ps at the typical corner. A sink far
  # from its leaf buffer can miss it on the routed wire alone, so the sinks
  # over 55 ps get a buffer beside them, one for each group of sinks within
  # 20 um of each other. One buffer for all of a leaf's slow sinks had driven
  # eight sinks over 82 um at 68 ps (the top of run clean-2). The partitions'
  # clock pins get none: sign-off reads their slew through the partition's
  # views, and a buffer ahead of two of them, legalized 50 um from its pin
  # outside the partition, had delayed ports 0 and 3 against the top's
  # balance (run clean-2).
  dict for {net_name pins} [slow_clock_pins] {
    foreach group [sink_groups $pins 20.0] {
      set x 0.0
      set y 0.0
      foreach pin $group {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + [ord::dbu_to_microns $pin_x]}]
        set y [expr {$y + [ord::dbu_to_microns $pin_y]}]
      }
      set count [llength $group]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $group \
        -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name clock_slew -net_name clock_slew_net
      puts "eco: $count clock pins of $net_name over 55 ps at typical, behind their own buffer"
    }
  }

  # Port budgets count from a register near the clock's mean arrival, which
  # the new buffers move, so the constraints are read again. Read only at the
  # start, they left the top's APB inputs 24 ps short of hold at FF against a
  # register that the step had delayed.
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_derates

  # The setup repair is capped, because at the top the misses that remain lie
  # on partition pins that it cannot change, and uncapped it ran on for an
  # hour without a pass. The second round repairs hold alone.
  if {$round == 1} {
    repair_timing -setup -repair_tns 100 -skip_last_gasp -max_iterations 300
  }
  # In a trial of this stage on port-route-2, a hold margin of 10 ps and
  # delay cells at the leftover endpoints broke line setup by up to 47 ps,
  # and the endpoint cells were legalized far from their pins among the
  # locked cells, so the margin stays at 5 ps.
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  set_dont_use $hold_cells

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: round $round, [llength $changed] new or resized cells"
  if {[llength $changed] > 0} {
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength $changed] > 0} {
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion_$round.rpt
  if {[llength $changed] > 0} {
    detailed_route -output_drc $build/reports/5_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
  }
  if {![design_is_routed]} {
    puts "ERROR: nets left unrouted"
    exit 1
  }
  global_connect
  write_stage 5_eco

  extract $build/5_eco.odb
  stage_report 5_eco
}

# mean register latency, which the top's tree allows for
source flow/clock_balance.tcl
set latency_file [open $build/reports/register_latency.txt w]
puts $latency_file [register_mean_latency]
close $latency_file
