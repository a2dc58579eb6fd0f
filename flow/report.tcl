# reports at the slow corner
estimate_parasitics -placement
set clocks_report [open $build/reports/4_place_clocks.txt w]
puts $clocks_report [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -scenes slow -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts "ERROR: clock $name has no timed path"
    exit 1
  }
  puts $clocks_report [format "%-12s %10.1f %12.1f %10d" $name $worst $total $failing]
}
close $clocks_report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
  > $build/reports/4_place_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} \
  >> $build/reports/4_place_paths.txt

# worst paths with their logic depth
set depth_report [open $build/reports/4_place_depth.txt w]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    lappend cells [file dirname $inst]
  }
  set depth [expr {[llength [lsort -unique $cells]] - 2}]
  puts $depth_report [format "%8.1f %3d %s -> %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $depth_report

# area and threshold voltages
set block [ord::get_db_block]
set counts {R 0 L 0 SL 0}
set areas {cells 0.0 macros 0.0 partitions 0.0}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "gmpd_port"} {
    dict set areas partitions [expr {[dict get $areas partitions] + $area}]
  } elseif {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    incr cell_count
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
}
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - [dict get $areas partitions]}]
set die [$block getDieArea]
set area_report [open $build/reports/4_place_area.txt w]
puts $area_report "die_um [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]]"
puts $area_report "cells $cell_count"
foreach vt {R L SL} {
  puts $area_report [format "cells_%s %d %.1f%%" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / $cell_count}]]
}
puts $area_report "cell_area_um2 [format %.1f [dict get $areas cells]]"
puts $area_report "macro_area_um2 [format %.1f [dict get $areas macros]]"
puts $area_report "utilization_pct [format %.1f [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $free_area}]]"
if {$level eq "gmpd_top"} {
  # the top region lies between the second and third partition from the south
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gmpd_port"} {
      lappend spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set region_height [ord::dbu_to_microns [expr {[lindex $spans 2 0] - [lindex $spans 1 1]}]]
  set region_area [expr {[ord::dbu_to_microns [$core dx]] * $region_height}]
  puts $area_report "top_region_um [format %.2f $region_height]"
  puts $area_report "region_utilization_pct [format %.1f [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $region_area}]]"
}
close $area_report
report_design_area
report_cell_usage -file $build/reports/4_place_cells.txt

# layout picture
write_def $build/4_place.def
exec $::env(PYTHON_EXE) flow/layout_image.py $build/4_place.def $build/4_place.png $level

# congestion, from a global route that is not kept
if {$level eq "gmpd_port"} {
  set_global_routing_layer_adjustment M2-M5 0.25
} else {
  set_global_routing_layer_adjustment M2-M7 0.25
}
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 20 -verbose -congestion_report_file $build/reports/4_place_congestion.rpt
set routing [utl::teeStringEnd]
set routing_log [open $build/reports/4_place_global_route.log w]
puts $routing_log $routing
close $routing_log
set congestion {}
set reading 0
foreach line [split $routing \n] {
  if {[string match *GRT-0096* $line]} {
    set reading 1
  }
  if {$reading} {
    lappend congestion $line
  }
  if {$reading && [string match Total* $line]} {
    break
  }
}
if {![string match Total* [lindex $congestion end]]} {
  puts "ERROR: the global route gave no congestion report"
  exit 1
}
set congestion_report [open $build/reports/4_place_congestion.txt w]
puts $congestion_report [join $congestion \n]
close $congestion_report
