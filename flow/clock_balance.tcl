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
