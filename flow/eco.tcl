source flow/stage.tcl

read_db $build/5_route.odb
read_timing_libraries {slow fast}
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

# extracted parasitics, one set for both corners
proc extract {database} {
  global build
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$build/5_eco.spef \
    openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) -log $build/logs/5_eco_extract.log \
    flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_eco.spef
  }
}
write_stage 5_eco_renamed
extract $build/5_eco_renamed.odb
source flow/stage_report.tcl
stage_report 5_eco_before

# The routed design's last setup and hold misses are repaired in place. Only
# new and resized cells move, and only their nets are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_last_gasp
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
puts "eco: [llength $changed] new or resized cells"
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
global_route -end_incremental -congestion_report_file $build/reports/5_eco_congestion.rpt
if {[llength $changed] > 0} {
  detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
if {![design_is_routed]} {
  puts "ERROR: nets left unrouted"
  exit 1
}
global_connect
write_stage 5_eco

extract $build/5_eco.odb
stage_report 5_eco

# mean register latency, which the top's tree allows for
source flow/clock_balance.tcl
set latency_file [open $build/reports/register_latency.txt w]
puts $latency_file [register_mean_latency]
close $latency_file
