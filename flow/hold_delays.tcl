# Delay cells at hold endpoints
# repair_timing stops at the first endpoint whose hold it cannot mend without
# breaking setup on a shared net, and leaves the rest. Here each endpoint pin
# with a hold miss at FF gets its own delay cell, placed at the pin, as long
# as its setup slack at SS can pay for the cell.

# Such endpoints lie in a narrow window between hold at FF and setup at SS,
# so the cells are the LVT ones, whose slow delay is the smaller multiple of
# their fast delay. From the kit's Liberty, at 5 ps input slew and 1.44 fF,
# HB4xp67 in LVT takes 29 to 34 ps at FF and 50 to 68 ps at SS (the slower
# edge at SS over the faster at FF: 2.39, against 2.73 in RVT), HB2xp67 15 to
# 17 and 27 to 33 ps, BUFx2 11 and 19 to 21 ps (1.92, against 2.16). The
# RVT chain that the partition's line inputs had taken to the FIFO macros
# used the whole of the setup slack at SS and still missed hold at FF by
# 7.1 ps (run port-route-2). Each margin is the setup slack that the cell's
# delay at SS, with slew, wire and the 5% late derate, can take.
set hold_delay_cells {HB4xp67_ASAP7_75t_L 120.0 HB2xp67_ASAP7_75t_L 60.0 BUFx2_ASAP7_75t_L 35.0}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_delays {iterms rounds {parasitics placement}} {
  global hold_delay_cells
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -$parasitics
    set edits {}
    foreach iterm $iterms {
      set pin [get_pins [iterm_name $iterm]]
      if {[get_property $pin slack_min] >= 2.0} continue
      set setup [get_property $pin slack_max]
      foreach {cell margin} $hold_delay_cells {
        if {$setup > $margin} {
          lappend edits [list $iterm $cell]
          break
        }
      }
    }
    if {[llength $edits] == 0} break
    foreach edit $edits {
      lassign $edit iterm cell
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_name $iterm]] \
        -location [list [expr {[ord::dbu_to_microns $x] - 1.0}] [ord::dbu_to_microns $y]] \
        -buffer_name hold_pin -net_name hold_pin_net
      incr inserted
    }
  }
  estimate_parasitics -$parasitics
  return $inserted
}

# the crossing-FIFO macros' write pins, which the line bus reaches with less
# than 400 ps between its latest and earliest arrival
proc fifo_write_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [regexp {^w(data|en|addr|mask)_in} [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# endpoints that still miss hold at FF
proc hold_miss_pins {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm ne "NULL" && $iterm ne ""} {
      lappend pins $iterm
    }
  }
  return $pins
}

# hold references
# Sign-off times an input's hold at FF against the register nearest its
# level's mean arrival at FF alone, the flat check against the mean of every
# level's registers, and the top's line inputs against the clock pin, since
# the top has no line register. With several corners loaded, the constraints
# here pick the register nearest the mean at every corner, which can lie up
# to 60 ps later at FF. The gap to the earliest of those references goes into
# ::hold_offset, which the constraints take off the inputs' minimum delay, so
# that hold repair meets every reference. The constraints are read again
# with it.
proc hold_offsets {} {
  global level partition_build
  array unset ::hold_offset
  set partitions {}
  if {$level eq "gmpd_top"} {
    set latency_file [open $partition_build/reports/register_latency.txt]
    set partitions [read $latency_file]
    close $latency_file
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] found pins means
    if {![dict exists $means fast]} continue
    set reference [lindex [at_mean_arrival $name] end]
    set chosen [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $name fast]
    set level_mean [dict get $means fast]
    set earliest $level_mean
    if {[dict exists $partitions $name]} {
      set count [dict size $pins]
      set sum [expr {$count * $level_mean}]
      set inside [expr {[dict get $partitions $name fast] * 1e-12}]
      set registers [dict get $partitions $name count]
      foreach pin [get_pins -quiet u_port*/$name] {
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $name fast]
        set sum [expr {$sum + $registers * ($arrival + $inside)}]
        incr count $registers
      }
      set earliest [expr {min($earliest, $sum / $count)}]
    }
    set ::hold_offset($name) [expr {max(0.0, [sta::time_sta_ui [expr {$chosen - $earliest}]])}]
    puts [format "hold: %s inputs against %.1f ps at FF, %.1f ps ahead of the reference register" \
      $name [sta::time_sta_ui $earliest] $::hold_offset($name)]
  }
  uplevel #0 {read_sdc $::env(SDC_FILE)}
  set_propagated_clock [all_clocks]
  set_derates
}
