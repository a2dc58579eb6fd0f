source scripts/flat_design.tcl
source scripts/flat_constraints.tcl

# propagated clocks, also before routing
set_propagated_clock [all_clocks]

# the specification's limits, in ps
set limits {
  core_clk {595 100}
  line0_clk {350 80}
  line1_clk {350 80}
  line2_clk {350 80}
  line3_clk {350 80}
}
if {[info exists ::env(CLOCK_LIMITS)]} {
  set limits $::env(CLOCK_LIMITS)
}

# rising arrival, late (max) or early (min)
proc arrival {pin {side max}} {
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# OpenSTA crashes on an arrival read before the timer has updated.
report_worst_slack -max

# OpenSTA lists one clock pin for a macro with two, so macro clock pins are
# found from the clocks that reach them.
set macro_pins {}
foreach master $macro_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set clocks [lmap found [get_property $pin clocks] {get_name $found}]
      if {[llength $clocks]} {
        lappend macro_pins [list $pin $clocks]
      }
    }
  }
}

# sinks of each tree
# Insertion and skew come from the late arrival of the rising edge. The skew
# limit applies to the registers, and the macros, which hang on an earlier
# tap by design, are reported apart as their offset from the registers' mean.
set misses 0
foreach {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  if {![llength [get_clocks -quiet $clock]]} {
    puts "MISS $clock: no such clock"
    incr misses
    continue
  }

  set registers {}
  set earliest {}
  set instances {}
  set macros {}
  set missing {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $reference] || $reference in $macro_masters} continue
    set arrival [arrival $pin]
    set early [arrival $pin min]
    if {$arrival eq "" || $early eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend registers $arrival
    lappend earliest $early
    set instance top
    regexp {^(u_port[0-9])/} [get_full_name $pin] -> instance
    dict lappend instances $instance $arrival
  }
  foreach entry $macro_pins {
    lassign $entry pin clocks
    if {$clock ni $clocks} continue
    set arrival [arrival $pin]
    if {$arrival eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend macros $arrival
  }
  if {[llength $missing]} {
    puts "MISS $clock: [llength $missing] clock pins have no arrival, such as [lrange $missing 0 2]"
    incr misses
  }
  if {![llength $registers]} {
    puts "MISS $clock: no register clock pin found"
    incr misses
    continue
  }

  set sinks [concat $registers $macros]
  set insertion [tcl::mathfunc::max {*}$sinks]
  set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  set spread [expr {$insertion - [tcl::mathfunc::min {*}$sinks]}]
  puts [format "sinks %s %s %s: %d registers, %d macros" $clock $mode $corner [llength $registers] [llength $macros]]
  puts [format "FIGURE clock_insertion_ps:%s %s %s %.1f" $clock $mode $corner $insertion]
  puts [format "FIGURE clock_skew_ps:%s %s %s %.1f" $clock $mode $corner $skew]
  puts [format "FIGURE clock_skew_with_macros_ps:%s %s %s %.1f" $clock $mode $corner $spread]
  if {[llength $macros]} {
    puts [format "FIGURE clock_macro_offset_ps:%s %s %s %.1f" $clock $mode $corner \
      [expr {[mean $macros] - [mean $registers]}]]
  }

  # Beside the skew on late arrivals: the latest late arrival against the
  # earliest early one, and each instance's own window.
  puts [format "FIGURE clock_late_early_spread_ps:%s %s %s %.1f" $clock $mode $corner \
    [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$earliest]}]]
  if {[dict size $instances] > 1} {
    foreach instance [lsort [dict keys $instances]] {
      set arrivals [dict get $instances $instance]
      puts [format "instance %s %s %s %s: %d registers, %.1f to %.1f ps, mean %.1f" $clock $mode $corner $instance \
        [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
    }
  }
  if {$insertion > $insertion_limit} {
    puts [format "MISS %s insertion: %.1f ps over the specification's %s ps" $clock $insertion $insertion_limit]
    incr misses
  }
  if {$skew > $skew_limit} {
    puts [format "MISS %s skew: %.1f ps over the specification's %s ps" $clock $skew $skew_limit]
    incr misses
  }
}

# the timer's own view, for reference
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

set qualifier [expr {$unrouted ? " (unrouted: no parasitics)" : ""}]
if {$misses} {
  puts "VERDICT clock_tree $mode $corner FAIL: $misses misses$qualifier"
  exit 1
}
puts "VERDICT clock_tree $mode $corner PASS$qualifier"
