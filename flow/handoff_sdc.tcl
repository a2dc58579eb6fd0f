# One plain SDC a level and mode for the integrator. The committed SDC is
# read twice: as sign-off reads it, so that at_mean_arrival picks its
# reference registers on the built trees, and then in a child interpreter
# whose SDC commands print themselves with their arguments evaluated.
# STEP=verify reads the written file with the other mode set and fails
# unless it gives the source's constraints line for line.

source flow/stage.tcl

set mode $::env(MODE)
set out_file $::env(OUT)
set step $::env(STEP)
set sdc_file $::env(SDC_FILE)
set reference_file $out_file.reference
if {[info exists ::env(REFERENCE)]} {
  set reference_file $::env(REFERENCE)
}
set corners {slow typical fast}
set corner_names {slow SS typical TT fast FF}
if {$mode ni {func shift}} {
  puts "ERROR handoff_sdc: MODE must be func or shift"
  exit 1
}

# design at the three corners, parasitics before the constraints, as sign-off
# reads them
read_timing_libraries $corners
read_db $build/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc write_back {file} {
  write_sdc -no_timestamp -digits 6 $file
  set channel [open $file]
  set lines [lsort [split [string trim [read $channel]] \n]]
  close $channel
  return $lines
}

if {$step eq "verify"} {
  # Neither the mode variable nor the environment may change the file.
  set other [expr {$mode eq "func" ? "shift" : "func"}]
  set ::env(SIGNOFF_MODE) $other
  set ::sdc_mode $other
  source $out_file
  set read_back [write_back $reference_file.readback]
  set channel [open $reference_file]
  set reference [lsort [split [string trim [read $channel]] \n]]
  close $channel
  if {$read_back ne $reference} {
    set shown 0
    foreach line $reference {
      if {$line ni $read_back && [incr shown] <= 5} { puts "ERROR only in the source: $line" }
    }
    foreach line $read_back {
      if {$line ni $reference && [incr shown] <= 10} { puts "ERROR only in [file tail $out_file]: $line" }
    }
    puts "ERROR handoff_sdc: [file tail $out_file] does not read back to the constraints of $sdc_file in $mode"
    exit 1
  }
  file delete $reference_file.readback
  puts "handoff_sdc: [file tail $out_file] reads back to the constraints of $sdc_file in $mode\
    ([llength $reference] lines of write_sdc), with SIGNOFF_MODE and ::sdc_mode set to $other"
  exit 0
}

# first reading, as sign-off's
set ::env(SIGNOFF_MODE) $mode
source $sdc_file
set_propagated_clock [all_clocks]
write_back $reference_file

# The helper records the register that at_mean_arrival chose for each clock.
set arrivals {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  lassign [::clock_arrival::measure $clock] name pins means
  set own [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set means_ps {}
  set offsets_ps {}
  foreach corner $corners {
    set mean [expr {[dict get $means $corner] * 1e12}]
    lappend means_ps [format %.1f $mean]
    lappend offsets_ps [format %+.1f [expr {[dict get $own $clock $corner] * 1e12 - $mean}]]
  }
  set figures "mean [join $means_ps {, }] ps; this register [join $offsets_ps {, }] ps"
  dict set arrivals $clock [list [get_full_name $pin] $figures]
}

# second reading: the commands print themselves
set source_lines [split [read [set channel [open $sdc_file]]] \n]
close $channel

# Comment blocks, each with the lines it governs: down to the next line less
# indented than the block, or the next comment block indented no more.
proc indent {line} {
  regexp {^ *} $line spaces
  return [string length $spaces]
}
set blocks {}
set count [llength $source_lines]
for {set at 0} {$at < $count} {incr at} {
  set line [lindex $source_lines $at]
  if {![regexp {^\s*#} $line]} continue
  set first $at
  while {$at + 1 < $count && [regexp {^\s*#} [lindex $source_lines $at+1]]} {
    incr at
  }
  set depth [indent [lindex $source_lines $first]]
  set last [expr {$count - 1}]
  for {set next [expr {$at + 1}]} {$next < $count} {incr next} {
    set text [lindex $source_lines $next]
    if {[string trim $text] eq ""} continue
    if {[indent $text] < $depth || ([regexp {^\s*#} $text] && [indent $text] <= $depth)} {
      set last [expr {$next - 1}]
      break
    }
  }
  # source lines are counted from 1
  lappend blocks [list [expr {$first + 1}] [expr {$at + 1}] [expr {$last + 1}]]
}
set written {}
set output {}
set handles {}

proc comments_for {line} {
  global blocks written source_lines output
  foreach block $blocks {
    lassign $block first last end
    if {$line < $first || $line > $end || [dict exists $written $first]} continue
    dict set written $first 1
    lappend output ""
    for {set at $first} {$at <= $last} {incr at} {
      lappend output [string trim [lindex $source_lines $at-1]]
    }
  }
}

proc word {text} {
  global handles
  if {[dict exists $handles $text]} {
    return $text
  }
  if {[string is double -strict $text] && ![string is integer -strict $text] && [regexp {[.eE]} $text]} {
    set text [string trimright [string trimright [format %.4f $text] 0] .]
    return $text
  }
  if {[regexp {^[-+A-Za-z0-9_.*/:]+$} $text]} {
    return $text
  }
  if {[info complete "{$text}"] && ![string match {*\\*} $text]} {
    return "{$text}"
  }
  return [list $text]
}

proc query {command arguments} {
  global handles
  set text "\[$command"
  foreach argument $arguments {
    if {[string match -* $argument]} {
      append text " $argument"
    } else {
      append text " {$argument}"
    }
  }
  append text "\]"
  dict set handles $text 1
  return $text
}

proc emit {command line arguments} {
  global output
  comments_for $line
  lappend output [join [concat [list $command] [lmap argument $arguments { word $argument }]] " "]
}

proc reference {line clock} {
  global arrivals output
  comments_for $line
  if {![dict exists $arrivals $clock]} {
    lappend output "# $clock budgets count from the edge at its port, since no register of"
    lappend output "# this level takes $clock."
    return [list -clock $clock]
  }
  lassign [dict get $arrivals $clock] pin note
  lappend output "# $clock budgets count from the clock pin"
  lappend output "#   $pin,"
  lappend output "# the register nearest the mean arrival of all $clock registers at SS, TT"
  lappend output "# and FF together: $note."
  return [list -clock $clock -reference_pin [query get_pins [list $pin]]]
}

set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_timing_derate set_case_analysis
  set_input_delay set_output_delay set_driving_cell set_input_transition set_load set_fanout_load
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_units
}
set query_commands {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_clocks all_inputs all_outputs all_registers
}

set child [interp create]
$child eval [list set ::sdc_file [file normalize $sdc_file]]
$child eval {
  rename source tcl_source
  proc source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      error "handoff_sdc: the SDC sources $file, which this generator cannot expand"
    }
  }
  proc unknown {args} {
    error "handoff_sdc: [lindex $args 0] is no SDC command this generator knows"
  }
  proc site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict exists $frame file]
          && [file normalize [dict get $frame file]] eq $::sdc_file} {
        return [dict get $frame line]
      }
    }
    return 0
  }
  proc at_mean_arrival {clock} {
    return [reference [site] $clock]
  }
  proc mean_clock_arrival {args} {
    error "handoff_sdc: mean_clock_arrival gives a number of one corner, which a plain SDC cannot hold"
  }
}
$child alias reference reference
$child alias emit_command emit
$child alias query_command query
foreach command $sdc_commands {
  $child eval [list proc $command {args} "emit_command $command \[site\] \$args"]
}
foreach command $query_commands {
  $child eval [list proc $command {args} "query_command $command \$args"]
}
$child eval {unset -nocomplain ::env(SIGNOFF_MODE) ::sdc_mode ::sdc_views}
set ::env(SIGNOFF_MODE) $mode
$child eval [list tcl_source $sdc_file]
interp delete $child

lappend output ""
lappend output "# The clocks are propagated through the built trees, as sign-off times them."
lappend output "set_propagated_clock \[all_clocks\]"

# header
set header {}
lappend header "# [file tail $out_file]: constraints of $level in mode $mode, for integration."
lappend header "# Generated by flow/handoff_sdc.tcl (make handoff) from $sdc_file with the mode"
lappend header "# fixed at $mode, on the final layout of $::env(HANDOFF_NOTE)."
lappend header "# Do not edit: change $sdc_file and run make handoff."
lappend header "#"
lappend header "# Times are in ps and capacitances in fF, the units of the kit's Liberty."
lappend header "# Input and output budgets count from the clock pin of a reference register"
lappend header "# (-reference_pin), so the clocks must be propagated on the routed netlist and"
lappend header "# its SPEF. Sign-off, which reads one corner a session, may pick another"
lappend header "# register at each corner, within a few ps of the same mean."
lappend header "# The generator read this file back into OpenSTA and got the constraints of"
lappend header "# $sdc_file read with SIGNOFF_MODE=$mode, line for line."

set channel [open $out_file.tmp w]
puts $channel [join [concat $header $output] \n]
close $channel
file rename -force $out_file.tmp $out_file
puts "handoff_sdc: wrote [file tail $out_file] ([llength $output] lines) from $sdc_file in $mode"
