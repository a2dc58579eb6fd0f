# slack, tree and area after a stage, into reports/NAME_*.txt
proc stage_report {name} {
  global build level
  set out [open $build/reports/${name}_summary.txt w]

  # setup at the slow corner and hold at the fast one, per clock
  puts $out [format "%-10s %-6s %10s %12s %8s" clock check wns_ps tns_ps failing]
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    foreach {check corner} {max slow min fast} {
      set paths [find_timing_paths -path_group $clock_name -scenes $corner -path_delay $check \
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
        set worst NaN
      }
      puts $out [format "%-10s %-6s %10s %12.1f %8d" $clock_name [expr {$check eq "max" ? "setup" : "hold"}] \
        [expr {$worst eq "NaN" ? "none" : [format %.1f $worst]}] $total $failing]
    }
  }

  # cells, hold buffers and threshold voltages
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set counts {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  puts $out "cells $cells"
  puts $out [format "cell_area_um2 %.1f" $area]
  puts $out [format "hold_cells %d hold_area_um2 %.1f share_pct %.2f" $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
  foreach vt {R L SL} {
    puts $out [format "cells_%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
  }
  close $out

  report_clock_skew -setup -scenes slow > $build/reports/${name}_skew.txt
  report_clock_skew -hold -scenes fast >> $build/reports/${name}_skew.txt
  report_clock_latency -scenes slow >> $build/reports/${name}_skew.txt
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
    > $build/reports/${name}_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} \
    >> $build/reports/${name}_paths.txt
  puts [exec cat $build/reports/${name}_summary.txt]
}
