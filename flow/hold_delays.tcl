# Delay cells at hold endpoints
# repair_timing stops at the first endpoint whose hold it cannot mend without
# breaking setup on a shared net, and leaves the rest. Here each endpoint pin
# with a hold miss at FF gets its own delay cell, placed at the pin, as long
# as its setup slack at SS can pay for the cell.

# HB4xp67 adds about 35 ps at FF and up to 130 ps at SS, HB1xp67 about 15 ps
# and 45 ps, BUFx2 about 10 ps and 25 ps
set hold_delay_cells {HB4xp67_ASAP7_75t_R 170.0 HB1xp67_ASAP7_75t_R 70.0 BUFx2_ASAP7_75t_R 35.0}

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
