# clock tree queries for cts.tcl, latencies in ps at the slow corner

# the clock port at the root of a net, through buffers and, unless told
# otherwise, clock gates
proc clock_source_of {net {through_gates 1}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      if {!$through_gates} {
        return ""
      }
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The mean of early and late rise arrival at the slow corner, as sign-off
# takes it for port budgets. Arrivals are read as they stand, so the callers
# bring timing up to date first.
proc pin_latency {iterm {corner slow}} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set vertex [lindex [[get_pins $name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return ""
}

# the ungated nets of the tree, each with its source and latency
# The clock ports' own nets are taps of latency 0, marked so that only a
# load behind a buffer of its own is hung there, since a macro or partition
# straight on them loads the port's driver.
proc clock_taps {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set taps {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend taps [list [$bterm getNet] [$bterm getName] 0.0 port]
      }
    }
  }
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[$net getSigType] ne "CLOCK"} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set latency [pin_latency $driver]
    if {$latency eq ""} continue
    # a macro or a gate must never hang behind another gate
    set source [clock_source_of $net 0]
    if {$source eq ""} continue
    set kind tree
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set kind gates
      }
    }
    lappend taps [list $net $source $latency $kind]
  }
  return $taps
}

# the tap of a source whose latency is nearest the target, with 0.5 ps
# counted for each um from the pin
proc nearest_tap {taps source target location {ports 0}} {
  set best ""
  set best_cost 0.0
  foreach tap $taps {
    lassign $tap net tap_source latency kind
    if {$tap_source ne $source || ($kind eq "port" && !$ports)} continue
    set distance 0.0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - [lindex $location 1]) + abs($y - [lindex $location 2])}]]
    }
    set cost [expr {abs($latency - $target) + 0.5 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no clock tap of $source"
  }
  return $best
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# mean latency of the registers of each clock port, or only of those on
# the tree itself, off every clock gate
proc register_mean_latency {{through_gates 1} {corner slow}} {
  return [dict map {source entry} [register_latency_summary $through_gates $corner] {lindex $entry 0}]
}

# {source {mean count}} of the registers of each clock port
proc register_latency_summary {{through_gates 1} {corner slow}} {
  sta::worst_slack_cmd max
  set sums {}
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register [$inst getMaster]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set source [clock_source_of [$clock_pin getNet] $through_gates]
    set latency [pin_latency $clock_pin $corner]
    if {$source eq "" || $latency eq ""} continue
    dict incr counts $source
    dict set sums $source [expr {([dict exists $sums $source] ? [dict get $sums $source] : 0.0) + $latency}]
  }
  set summary {}
  dict for {source count} $counts {
    dict set summary $source [list [expr {[dict get $sums $source] / $count}] $count]
  }
  return $summary
}

# the instance that heads a register's branch of the tree: the first clock
# gate above it, or else the buffer that drives it
proc branch_head {iterm} {
  set net [$iterm getNet]
  set head ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {$head eq ""} {
      set head $inst
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $head
}

# Late arrivals of the core clock's registers at the slow corner, by branch,
# as {head {min max count}}. Arrivals are read as they stand.
proc branch_arrivals {clock} {
  sta::worst_slack_cmd max
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register [$inst getMaster]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[clock_source_of [$clock_pin getNet]] ne $clock} continue
    set arrival [get_property [get_pins [iterm_name $clock_pin]] arrival_max_rise]
    set head [branch_head $clock_pin]
    if {$head eq "" || ![string is double -strict $arrival]} continue
    set key [$head getName]
    if {[dict exists $branches $key]} {
      lassign [dict get $branches $key] low high count
      dict set branches $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
    } else {
      dict set branches $key [list $arrival $arrival 1]
    }
  }
  return $branches
}

# A buffer that also drives other buffers or gates heads no branch of its
# own, since a delay ahead of it would move the branches below it too.
proc drives_only_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![is_register [[$iterm getInst] getMaster]]} {
      return 0
    }
  }
  return 1
}

# Each branch that the tree brings in more than window ps ahead of its latest
# register gets a chain of delay buffers ahead of its head, one buffer for
# each step ps that it is short, as long as its own latest register stays
# behind the tree's latest. The buffers are made in the database, since the
# resizer's insert_buffer needs a legalizer that this stage has not set up.
# Returns the number of buffers.
proc pad_early_branches {clock window step cell} {
  set branches [branch_arrivals $clock]
  set latest [tcl::mathfunc::max {*}[lmap entry [dict values $branches] {lindex $entry 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap entry [dict values $branches] {lindex $entry 0}]]
  puts [format "clock: %s registers from %.1f to %.1f ps on %d branches" $clock $earliest $latest [dict size $branches]]
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inserted 0
  dict for {name entry} $branches {
    lassign $entry low high count
    set count [expr {int(ceil(($latest - $window - $low) / $step))}]
    set count [expr {min($count, int(floor(($latest - $high) / $step)))}]
    if {$count <= 0} continue
    set head [$block findInst $name]
    set input [$head findITerm A]
    if {$input eq "NULL"} {
      set input [$head findITerm CLK]
    } elseif {![drives_only_registers $head]} {
      continue
    }
    lassign [$head getLocation] x y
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
      incr inserted
    }
  }
  return $inserted
}
