source scripts/flat_design.tcl
source scripts/flat_constraints.tcl

# clocks, ideal before the tree
if {$unrouted} {
  puts "NOTE clocks: ideal"
} else {
  set_propagated_clock [all_clocks]
}

# worst setup and hold of each group
# A clock without both checks is a miss.
set clocks [lmap clock [all_clocks] {get_name $clock}]
set misses 0
set worst {setup {} hold {}}
foreach group [concat $clocks {{path delay} asynchronous {gated clock}}] {
  foreach {check figure} {max setup min hold} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      if {$group in $clocks} {
        puts "MISS $figure $group: no timed path"
        incr misses
      }
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] / 1000.0}]
    if {[dict get $worst $figure] eq "" || $slack < [dict get $worst $figure]} {
      dict set worst $figure $slack
    }
    puts [format "FIGURE flat_%s_ns:%s %s %s %.3f" $figure [string map {" " _} $group] $mode $corner $slack]
    puts "worst $figure path of $group: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    report_checks -path_group [list $group] -path_delay $check -group_path_count 1 -fields {slew capacitance fanout} -digits 1
    if {$slack < 0} {
      puts [format "MISS %s %s: %.3f ns" $figure $group $slack]
      incr misses
    }
  }
}

# registers that no clock edge reaches
# OpenSTA passes no rising edge through a clock gate whose enable is held at
# 1, as scan_en holds it in shift, and the registers behind it go untimed.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  puts "MISS unclocked: [llength $unclocked] register clock pins see no rising clock edge in $mode, so their paths are untimed, such as [lrange $unclocked 0 1]"
  incr misses
}

foreach figure {setup hold} {
  if {[dict get $worst $figure] eq ""} {
    puts "MISS $figure: no timed path in any group"
    incr misses
    continue
  }
  puts [format "FIGURE flat_%s_ns %s %s %.3f" $figure $mode $corner [dict get $worst $figure]]
}

set qualifier [expr {$unrouted ? " (unrouted: no parasitics, ideal clocks)" : ""}]
if {$misses} {
  puts "VERDICT flat_timing $mode $corner FAIL: $misses misses$qualifier"
  exit 1
}
puts "VERDICT flat_timing $mode $corner PASS$qualifier"
