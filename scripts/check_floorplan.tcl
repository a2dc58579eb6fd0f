set level $::env(LEVEL)
set database $::env(DATABASE)
set misses 0
if {$level ni {gmpd_port gmpd_top}} {
  puts "ERROR level: $level is neither gmpd_port nor gmpd_top"
  exit 1
}

proc report {check passed text} {
  global misses
  if {$passed} {
    puts "PASS $check: $text"
  } else {
    puts "MISS $check: $text"
    incr misses
  }
}

# A check that stops on an error counts as a miss.
proc judge {check body} {
  global misses
  if {[catch {uplevel #0 $body} message]} {
    puts "ERROR $check: $message"
    incr misses
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# names of the bands {name x_low y_low x_high y_high} that a box overlaps
proc inside {box bands} {
  set found {}
  foreach band $bands {
    lassign $band name x_low y_low x_high y_high
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      lappend found $name
    }
  }
  return $found
}

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# edges of the die that a pin's shapes touch
proc pin_edges {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

proc pin_center_y {bterm} {
  set box [$bterm getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_bterms {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

# Pins of each group lie on their edge, and where a span is given, within it.
proc check_group {group patterns edge {low ""} {high ""}} {
  set count 0
  set wrong {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    incr count
    set y [pin_center_y $bterm]
    if {[pin_edges $bterm] ne $edge || ($low ne "" && ($y < $low || $y > $high))} {
      lappend wrong $name
    }
  }
  set span [expr {$low eq "" ? "" : [format " between y = %.1f and %.1f um" $low $high]}]
  if {$count == 0} {
    report "pins $group" 0 "no port matches $patterns"
  } else {
    report "pins $group" [expr {[llength $wrong] == 0}] \
      "[expr {$count - [llength $wrong]}] of $count on the $edge edge$span[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
  }
  return $count
}

if {[catch {read_db $database} message]} {
  puts "ERROR database: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan check of $level in $database"

# the level's own macros and, at the top, the partitions
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gmpd_port"} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# utilization
# Cells, taps and macros over the core, less the partitions at the top.
set utilization_target 52.0
set utilization_tolerance 4.0
judge utilization {
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gmpd_port"} {
      set used [expr {$used + [area [$inst getBBox]]}]
    }
  }
  set free [area $core]
  foreach inst $partitions {
    set free [expr {$free - [area [$inst getBBox]]}]
  }
  set percent [expr {100.0 * $used / $free}]
  report utilization [expr {abs($percent - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2 (%.0f +/- %.0f%%)" $percent $free $utilization_target $utilization_tolerance]
}

# keep-outs, 1 um around every macro of the level
# The rows are cut around each macro. Cells are judged only once they stand
# on the rows, since global placement leaves them off the rows.
set keep_out 1.0
judge keep-outs {
  if {[llength $macros] == 0} {
    error "no macro found"
  }
  set margin [ord::microns_to_dbu $keep_out]
  set bands {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend bands [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set rows 0
  set row_heights {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_heights [$box yMin] 1
    if {[llength [inside $box $bands]]} {
      incr rows
    }
  }
  report "keep-out rows" [expr {$rows == 0}] "$rows rows within $keep_out um of [llength $macros] macros"

  set intruders {}
  set off_rows 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $row_heights [$box yMin]]} {
      incr off_rows
    }
    foreach name [inside $box $bands] {
      lappend intruders "[$inst getName] at $name"
    }
  }
  if {$off_rows} {
    puts "SKIP keep-out cells: $off_rows cells stand off the rows, as after global placement, so cells are not judged"
  } else {
    report "keep-out cells" [expr {[llength $intruders] == 0}] \
      "[llength $intruders] cells within $keep_out um of a macro[expr {[llength $intruders] ? ": [lrange $intruders 0 2]" : ""}]"
  }
}

# macro orientation
judge orientation {
  if {$level eq "gmpd_port"} {
    foreach {master wanted} {fakeregfile_32x46 3 fakeregfile_128x64 2} {
      set insts [instances_of $master]
      set turned [lmap inst $insts { if {[$inst getOrient] eq "R0"} continue; string cat [$inst getName] " " [$inst getOrient] }]
      report "orientation $master" [expr {[llength $insts] == $wanted && [llength $turned] == 0}] \
        "[llength $insts] of $wanted placed, R0 wanted[expr {[llength $turned] ? ", not: $turned" : ""}]"
    }
  } else {
    set wanted {u_port0 R0 u_port1 R0 u_port2 MX u_port3 MX}
    set found {}
    foreach inst $partitions {
      dict set found [$inst getName] [$inst getOrient]
    }
    report "orientation gmpd_port" [expr {$found eq $wanted}] "found {$found}, wanted {$wanted}"
  }
}

# channels at the top
# Partitions span the die. The strips beside them and any gap between two of
# them are channels, and none may be wider than 12 um. The top region between
# ports 1 and 2 holds the top's own logic and is no channel.
judge channels {
  if {$level eq "gmpd_top"} {
    if {[llength $partitions] != 4} {
      error "[llength $partitions] partitions, 4 wanted"
    }
    set gaps {}
    foreach inst $partitions {
      set box [$inst getBBox]
      lappend gaps "west of [$inst getName]" [microns [expr {[$box xMin] - [$die xMin]}]]
      lappend gaps "east of [$inst getName]" [microns [expr {[$die xMax] - [$box xMax]}]]
    }
    lassign [lmap inst $partitions {$inst getBBox}] port0 port1 port2 port3
    lappend gaps "north of u_port0" [microns [expr {[$die yMax] - [$port0 yMax]}]]
    lappend gaps "between u_port0 and u_port1" [microns [expr {[$port0 yMin] - [$port1 yMax]}]]
    lappend gaps "between u_port2 and u_port3" [microns [expr {[$port2 yMin] - [$port3 yMax]}]]
    lappend gaps "south of u_port3" [microns [expr {[$port3 yMin] - [$die yMin]}]]
    set widest 0.0
    set where ""
    foreach {name width} $gaps {
      if {$width > $widest} {
        set widest $width
        set where $name
      }
    }
    report channels [expr {$widest <= 12.0}] [format "widest %.2f um (%s), at most 12" $widest $where]
  }
}

# pin sides
judge pins {
  if {$level eq "gmpd_port"} {
    set total 0
    incr total [check_group line {line_*} west]
    incr total [check_group switch {sw_*} east]
    incr total [check_group top-facing {st_* inc_* ev_* cfg_* scan_* core_clk core_rst_n} south]
  } else {
    set total 0
    foreach inst $partitions k {0 1 2 3} {
      set box [$inst getBBox]
      set low [microns [$box yMin]]
      set high [microns [$box yMax]]
      incr total [check_group line$k "line${k}_*" west $low $high]
      incr total [check_group sw$k "sw${k}_*" east $low $high]
    }
    set region_low [microns [tcl::mathfunc::max [[[lindex $partitions 2] getBBox] yMax] [[[lindex $partitions 3] getBBox] yMax]]]
    set region_high [microns [tcl::mathfunc::min [[[lindex $partitions 0] getBBox] yMin] [[[lindex $partitions 1] getBBox] yMin]]]
    incr total [check_group "apb and scan" {apb_* scan_*} south]
    incr total [check_group "core clock and reset" {core_clk core_rst_n} west $region_low $region_high]
  }
  set all [llength [signal_bterms]]
  report "pins grouped" [expr {$total == $all}] "$total of $all signal ports belong to a group with a side"
}

# scan
# Every flip-flop is a scan flop (SDF*), but for the reset synchronizers'
# registers, which stay off the chains. The chains themselves are traced by
# the scan shift simulation.
judge scan {
  set scan 0
  set plain {}
  set reset_scan {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match ASYNC_DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    set resync [regexp {\.(release|reset)_chain} [$inst getName]]
    if {[string match SDF* $master]} {
      incr scan
      if {$resync} {
        lappend reset_scan [$inst getName]
      }
    } elseif {!$resync} {
      lappend plain [$inst getName]
    }
  }
  report "scan flops" [expr {$scan > 0 && [llength $plain] == 0}] \
    "$scan scan flops, [llength $plain] other flip-flops[expr {[llength $plain] ? ": [lrange $plain 0 2]" : ""}]"
  report "scan reset synchronizers" [expr {[llength $reset_scan] == 0}] \
    "[llength $reset_scan] reset synchronizer flops are scan flops"
}

# routing layers
set top_layer [expr {$level eq "gmpd_port" ? "M5" : "M7"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
judge "routing layer" {
  set setting [$block getMaxRoutingLayer]
  if {$setting <= 0} {
    error "the database holds no routing layer setting"
  }
  report "routing layer" [expr {$setting == $top_level}] "signals route up to routing level $setting, $top_layer is $top_level"
}

judge "signal pin layers" {
  set high {}
  foreach bterm [signal_bterms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  report "signal pin layers" [expr {[llength $high] == 0}] "[llength $high] signal pins above $top_layer"
}

# The partition brings its supply out on M5 and has no grid above it.
judge "supply layers" {
  if {$level eq "gmpd_port"} {
    set layers {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    report "supply pin layers" [expr {$layers eq "M5"}] "supply pins on {$layers}, M5 wanted"

    set above 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
            incr above
          }
        }
      }
    }
    report "supply grid layers" [expr {$above == 0}] "$above grid shapes above M5"
  }
}

if {$misses} {
  puts "FLOORPLAN MISS: $misses"
  exit 1
}
puts "FLOORPLAN PASS"
