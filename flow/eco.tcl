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
source flow/hold_delays.tcl
hold_offsets

# The routed design's last setup and hold misses are repaired in place. Only
# new and resized cells move, and only their nets are routed again. A second
# round, on the first round's extracted wires, takes the hold and slew misses
# that the first round's routing left: on the top's run top-route-3 the one
# round read +9.0 ps of APB hold before it and -2.1 ps after its own routing,
# and the partition of run clean-1 kept 0.2 ps of core hold.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set typical [sta::find_scene typical]

# register and macro clock pins over 55 ps of slew at the typical corner, by
# net; the partitions' clock pins are left out
# Nets go by their database names, which escape the brackets of generate
# blocks, since findNet does not match the timer's unescaped names.
proc slow_clock_pins {} {
  global typical
  sta::worst_slack_cmd max
  set slow {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "gmpd_port"} continue
    set vertex [lindex [$pin vertices] 0]
    if {[$vertex slew_scenes_string rise $typical max 0 2] > 55.0} {
      dict lappend slow [[$iterm getNet] getName] $pin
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
  return [lmap group $groups {
    lassign [lindex $group 0] x0 y0 x1 y1
    list [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] [lindex $group 1]
  }]
}

# Sign-off holds clock-pin slew to 60 ps at the typical corner. A leaf whose
# sinks read over 55 ps is sized up, and a leaf already at the largest clock
# buffer is split: each group of its slow sinks within 20 um gets a copy of
# the leaf's buffer at the group's centre, on the leaf's own input net, so
# that the sinks keep the tree's depth. A buffer in series ahead of slow
# sinks had added up to 55 ps to 26 of the partition's sinks (run clean-2).
# The nets whose sinks moved are returned for routing again.
proc repair_clock_slew {slow} {
  global block
  set db [ord::get_db]
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set rerouted {}
  dict for {net_name pins} $slow {
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set size [lsearch $sizes $master]
    if {$size >= 0 && $size < [llength $sizes] - 1} {
      $driver swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
      puts "eco: leaf $net_name with [llength $pins] clock pins over 55 ps, $master sized up"
      continue
    }
    if {![string match BUF* $master]} {
      puts "eco: leaf $net_name with [llength $pins] clock pins over 55 ps is driven by $master and left"
      continue
    }
    set input [[$driver findITerm A] getNet]
    foreach group [sink_groups $pins 20.0] {
      lassign $group centre members
      set index [incr ::clock_splits]
      set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$index]
      set branch [odb::dbNet_create $block clock_split_net_$index]
      $branch setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $branch
      foreach pin $members {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $branch
      }
      lassign $centre x y
      $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $copy setPlacementStatus PLACED
      puts "eco: [llength $members] clock pins of $net_name over 55 ps on a copy of $master"
    }
    lappend rerouted $net
  }
  return $rerouted
}

# A routed cell beside a new one can lose the access point of a pin, and the
# router then stops with DRT-1231 (the 1.x partition of run clean-8, on the
# scan input of a holding-word flop beside cells of a split clock leaf). The
# router names the pin only in its log, which is not yet written when the
# error returns, so the new cells are legalized again with a site of padding
# on each side, and they and every cell within a micron of them are routed
# again from a new global route.
proc detailed_route_changes {round changed} {
  global block build
  if {![catch {detailed_route -output_drc $build/reports/5_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  global_route -start_incremental
  set cells {}
  foreach inst $changed {
    lappend cells [sta::find_instance [$inst getName]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -instances $cells -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  set reach [[$block getTech] getDbUnitsPerMicron]
  set windows {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin] [$box yMax]]
  }
  set near $changed
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach window $windows {
      lassign $window left right bottom top
      if {$x1 >= $left && $x0 <= $right && $y1 >= $bottom && $y0 <= $top} {
        lappend near $inst
        break
      }
    }
  }
  set nets {}
  foreach inst [lsort -unique $near] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: DRT-1231 in round $round, [llength $changed] new cells padded, [llength [lsort -unique $nets]] nets of [llength [lsort -unique $near]] cells routed again"
  detailed_route -output_drc $build/reports/5_eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
}

# Cells that are new or have a new master since before are legalized with the
# rest locked, their nets and the rerouted ones are routed again, and the
# database is extracted and reported.
proc route_changes {round before rerouted} {
  global block build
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
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend rerouted $net
      }
    }
  }
  foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion_$round.rpt
  if {[llength $changed] > 0} {
    detailed_route_changes $round $changed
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

# core clock branches on the extracted wires
# The global route stage balanced the branches on its own estimate, and the
# routed tree moves them by up to 30 ps. Branches still more than the window
# ahead of the latest get delay buffers here, ahead of the timing repair.
if {[info exists ::env(CLOCK_BRANCH_WINDOW)]} {
  source flow/clock_balance.tcl
  set ::clock_delays [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_delay_*]]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set inserted [pad_early_branches core_clk $::env(CLOCK_BRANCH_WINDOW) 30.0 BUFx4_ASAP7_75t_L]
  puts "eco: $inserted delay buffers ahead of early clock branches"
  route_changes clock $before {}
  set branches [branch_arrivals core_clk]
  puts [format "eco: core_clk registers from %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[lmap entry [dict values $branches] {lindex $entry 0}]] \
    [tcl::mathfunc::max {*}[lmap entry [dict values $branches] {lindex $entry 1}]]]

  # macros against the registers' new mean
  # The padding moves the registers' mean later and leaves the macros where
  # the tree stage hung them. At 44 ps ahead of the mean, bank 0's write data
  # from eb_write missed setup by 4.5 ps (first ECO of run t10-pass-2), while
  # at about 0 ps ahead (t10-pass-1) both setup and hold into the macros met.
  # A macro more than 35 ps ahead gets delay buffers ahead of its clock
  # buffer, 30 ps each, towards 20 ps ahead.
  set mean [dict get [register_mean_latency] core_clk]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set drivers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {rclk wclk} || [$iterm getNet] eq "NULL"} continue
      if {[clock_source_of [$iterm getNet]] ne "core_clk"} continue
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {[dict exists $drivers [$driver getName]]} continue
      set offset [expr {$mean - [pin_latency $iterm]}]
      set count [expr {$offset > 35.0 ? int(round(($offset - 20.0) / 30.0)) : 0}]
      dict set drivers [$driver getName] $count
      puts [format "eco: %s/%s %.1f ps ahead of the registers' mean, %d delay buffers" \
        [$inst getName] [[$iterm getMTerm] getName] $offset $count]
      set input [$driver findITerm A]
      lassign [$driver getLocation] x y
      for {set i 0} {$i < $count} {incr i} {
        set upstream [$input getNet]
        set index [incr ::clock_delays]
        set buffer [odb::dbInst_create $block $master clock_delay_$index]
        set branch [odb::dbNet_create $block clock_delay_net_$index]
        $branch setSigType CLOCK
        $input disconnect
        $input connect $branch
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
      }
    }
  }
  route_changes macros $before {}
}

set ::clock_splits 0
for {set round 1} {$round <= 2} {incr round} {
  set slow [slow_clock_pins]
  if {$round == 2} {
    set hold_misses [llength [find_timing_paths -path_delay min -slack_max 2.0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    set slew_misses [sta::max_slew_violation_count]
    set clock_misses [llength [concat {*}[dict values $slow]]]
    puts "eco: after round 1, $hold_misses endpoints under 2 ps of hold slack, $slew_misses pins over their slew limit, $clock_misses clock pins over 55 ps"
    if {$hold_misses == 0 && $slew_misses == 0 && $clock_misses == 0} break
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # slew on the extracted wires
  # Sign-off, on its own extraction, read 331 ps on a net that this repair
  # had left under 304 ps (the partition of run clean-1, limit 320 ps), so
  # the margins are 15%.
  repair_design -slew_margin 15 -cap_margin 15

  # clock pins over the typical slew limit
  set rerouted [repair_clock_slew $slow]

  # Port budgets count from a register near the clock's mean arrival, which
  # the new buffers move, so the constraints are read again. Read only at the
  # start, they left the top's APB inputs 24 ps short of hold at FF against a
  # register that the step had delayed.
  hold_offsets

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

  route_changes $round $before $rerouted
}

# hold at FF after the rounds
# repair_timing can stop short of an endpoint that the extracted wires fail,
# since it times the nets that it tries on its own estimates. On the
# derivative's partition (run t10-pass-1) it ended its second round reading
# -0.4 ps at a FIFO macro's wen_in, which the extracted wires then read at
# -1.3 ps, with 85 ps of setup at SS to spare. Each endpoint still under 2 ps
# of hold at FF therefore gets a delay cell at its pin, chosen by its setup
# slack as at global route, and the cells are placed, routed and extracted
# here. A second pass takes what the first leaves.
for {set pass 1} {1} {incr pass} {
  hold_offsets
  set edits {}
  set left {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 2.0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    set setup [get_property $pin slack_max]
    set cell ""
    foreach {candidate margin} $hold_delay_cells {
      if {$setup > $margin} {
        set cell $candidate
        break
      }
    }
    if {$iterm eq "NULL" || $iterm eq "" || $cell eq ""} {
      lappend left [format "%s (hold %.1f ps, setup %.1f ps)" [get_full_name $pin] [get_property $path slack] $setup]
    } else {
      lappend edits [list $iterm $cell]
    }
  }
  puts "eco: [expr {[llength $edits] + [llength $left]}] endpoints under 2 ps of hold at FF after [expr {$pass - 1}] delay-cell passes"
  foreach miss $left {
    puts "eco: left $miss"
  }
  if {[llength $edits] == 0 || $pass > 2} break

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  unset_dont_use $hold_cells
  foreach edit $edits {
    lassign $edit iterm cell
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_name $iterm]] \
      -location [list [expr {[ord::dbu_to_microns $x] - 1.0}] [ord::dbu_to_microns $y]] \
      -buffer_name hold_pin -net_name hold_pin_net
    puts "eco: $cell at [iterm_name $iterm]"
  }
  set_dont_use $hold_cells
  route_changes delay_$pass $before {}
}

# mean register latency at SS and FF and the register count, which the
# top's tree and hold references allow for
source flow/clock_balance.tcl
set fast_means [register_mean_latency 1 fast]
set summary {}
dict for {source entry} [register_latency_summary] {
  lassign $entry mean count
  dict set summary $source [list slow $mean fast [dict get $fast_means $source] count $count]
}
set latency_file [open $build/reports/register_latency.txt w]
puts $latency_file $summary
close $latency_file
