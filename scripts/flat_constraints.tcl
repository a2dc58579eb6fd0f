set mode [input_choice SIGNOFF_MODE {func shift}]
set top_sdc constraints/gmpd_top.sdc
if {[info exists ::env(TOP_SDC)]} {
  set top_sdc $::env(TOP_SDC)
}

# parasitics
# Before routing there is no SPEF, and FLAT_UNROUTED=1 times the netlists
# with pin loads alone.
set unrouted [expr {[info exists ::env(FLAT_UNROUTED)] && $::env(FLAT_UNROUTED) eq "1"}]
if {$unrouted} {
  puts "NOTE parasitics: FLAT_UNROUTED=1, no SPEF read and wires count as zero; not a sign-off figure"
} else {
  set top_spef [input_file TOP_SPEF]
  set port_spef [input_file PORT_SPEF]
  if {[catch {
    read_spef $top_spef
    foreach name $partitions {
      read_spef -path $name $port_spef
    }
  } message]} {
    puts "ERROR parasitics: $message"
    exit 1
  }
  puts "parasitics: $top_spef at the top, $port_spef in each of $partitions"

  # A driver without parasitics is accepted only where its net has no load,
  # as on an unused macro output.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[$pin net] eq "NULL"} continue
    set loads [[$pin net] connected_pin_iterator]
    while {[$loads has_next]} {
      if {[[$loads next] is_load]} {
        lappend bare $name
        break
      }
    }
    $loads finish
  }
  if {[llength $bare]} {
    puts "ERROR parasitics: [llength $bare] loaded nets have no parasitics, such as [lrange $bare 0 2]"
    exit 1
  }
}

# constraints of the mode
if {!$unrouted} {
  set ::clock_tree_built 1
}

# A line clock has no register at the top, so the top-level run counts the
# line ports' budgets from the clock's pin. Flat, the partitions' registers
# would take part and move the reference by their line tree, so each
# definition of at_mean_arrival that the top's SDC sources is wrapped to give
# a line clock its pin, as at the top.
set ::flat_arrival_wrapper {
  if {[string match {line[0-9]_clk} $clock]} {
    return [list -clock $clock]
  }
  return [::flat_measured_arrival $clock]
}
proc ::flat_wrap_arrival {args} {
  if {[info procs ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] eq $::flat_arrival_wrapper} {
    return
  }
  catch {rename ::flat_measured_arrival ""}
  rename ::at_mean_arrival ::flat_measured_arrival
  proc ::at_mean_arrival {clock} $::flat_arrival_wrapper
}
trace add execution source leave ::flat_wrap_arrival
if {[catch {read_sdc $top_sdc} message]} {
  puts "ERROR constraints: $top_sdc: $message"
  exit 1
}
trace remove execution source leave ::flat_wrap_arrival
if {[info procs ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] ne $::flat_arrival_wrapper} {
  puts "ERROR constraints: $top_sdc did not take the line clocks' budgets from their pins"
  exit 1
}

# The top's SDC bounds scan routes at the partitions' scan pins by -from and
# -to, which name a start or end point only while the partition is an
# abstract. Flat, these pins lie inside paths, so the same bounds are given
# through them.
if {$mode eq "func"} {
  set_max_delay -ignore_clock_latency 5000 -through [get_pins {u_port*/scan_in*}]
  set_max_delay -ignore_clock_latency 5000 -through [get_pins {u_port*/scan_out*}]
}

# OpenSTA passes no rising edge through a clock gate whose SE or enable is
# held at 1, and in shift the top's SDC holds scan_en at 1, which leaves the
# registers behind the partitions' clock gates untimed. Flat, the case
# analysis is moved from the port to the scan flops' SE pins, so the gates
# pass the clock as they do in shift.
if {$mode eq "shift"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  if {![llength $scan_flops]} {
    puts "ERROR constraints: no scan flop found for shift"
    exit 1
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
  puts "shift: scan_en held at 1 on the SE pins of [llength $scan_flops] scan flops, not at the port"
}

# At the top level the partitions are abstracts, so there the mean arrival
# is taken over the top's own registers, and a line clock, which has none,
# counts from its pin. Flat, the partitions' registers take part too.
foreach name [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $name -> clock pin
  puts "reference $clock: port budgets count from $pin"
  if {[string match u_port* $pin]} {
    puts "NOTE reference: $clock counts from a register inside a partition, unlike the top-level run"
  }
}

# partitions
# The top's SDC sees each partition as its abstract, so the partition's own
# macro derates and crossings are given here for every copy, as in the
# partition's SDC.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64}]

foreach name $partitions {
  set first_stages {}
  foreach sync {u_cross_fifo.u_write_sync u_port_status.u_lock_sync u_cross_fifo.u_read_sync} {
    set pins [get_pins -quiet $name/$sync.capture*/D]
    if {![llength $pins]} {
      puts "ERROR constraints: $name/$sync matches no first stage"
      exit 1
    }
    dict set first_stages $sync $pins
  }
  set line_clock [string map {u_port line} $name]_clk
  set into_core [concat [dict get $first_stages u_cross_fifo.u_write_sync] [dict get $first_stages u_port_status.u_lock_sync]]
  set into_line [dict get $first_stages u_cross_fifo.u_read_sync]

  # The Gray write pointer and the lock flag enter the core domain through
  # two-stage synchronizers. Both are bound by the core period and have no
  # hold check.
  set_max_delay -ignore_clock_latency 954.2 -from [get_clocks $line_clock] -to $into_core
  set_false_path -hold -from [get_clocks $line_clock] -to $into_core

  # The Gray read pointer enters the line domain through a two-stage
  # synchronizer. It can change every core cycle, so it is bound by the core
  # period, and it has no hold check.
  set_max_delay -ignore_clock_latency 954.2 -from [get_clocks core_clk] -to $into_line
  set_false_path -hold -from [get_clocks core_clk] -to $into_line
}
