proc fail {message} {
  puts "ERROR congestion map: $message"
  exit 1
}

# inputs
foreach variable {DATABASE IMAGE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
set database $::env(DATABASE)
set image $::env(IMAGE)
if {![file isfile $database] || [file size $database] == 0} {
  fail "DATABASE $database is missing or empty"
}
if {[catch {read_db $database} message]} {
  fail "$database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# route guides
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {!$guided} {
  fail "$database carries no route guides, so it was not globally routed"
}

# gcell grid
# Every gcell starts at a grid line and ends at the next one. The last
# column and row run on to the die edge, so they can be wider than the rest.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
  fail "$database has no gcell grid"
}
set edges(x) [concat [$grid getGridX] [$die xMax]]
set edges(y) [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $edges(x)] - 1}]
set rows [expr {[llength $edges(y)] - 1}]

proc gcell {axis value} {
  global edges
  set index [lsearch -bisect -integer $edges($axis) $value]
  return [expr {min(max($index, 0), [llength $edges($axis)] - 2)}]
}

# routing layers
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [$block getMinRoutingLayer] && $level <= [$block getMaxRoutingLayer] && $level > 0} {
    lappend layers [$layer getName]
    set tech_layer([$layer getName]) $layer
  }
}
if {[llength $layers] == 0} {
  fail "$database sets no routing layers"
}

# tracks per row or column
foreach layer $layers {
  set tracks [$block findTrackGrid $tech_layer($layer)]
  if {$tracks eq "NULL"} {
    fail "$layer has no track grid"
  }
  if {[$tech_layer($layer) getDirection] eq "HORIZONTAL"} {
    set across($layer) y
    set coordinates [$tracks getGridY]
  } else {
    set across($layer) x
    set coordinates [$tracks getGridX]
  }
  set axis $across($layer)
  set count [expr {[llength $edges($axis)] - 1}]
  for {set index 0} {$index < $count} {incr index} {
    set lines($layer,$index) {}
  }
  foreach coordinate [lsort -integer -unique $coordinates] {
    if {$coordinate >= [lindex $edges($axis) 0] && $coordinate < [lindex $edges($axis) end]} {
      lappend lines($layer,[gcell $axis $coordinate]) $coordinate
    }
  }
}

# blockages
# A track loses the share of a gcell that a blockage covers along it, and is
# under the blockage when its wire, half a width either side, reaches in.
# Overlapping blockages on one layer are not merged, so a track can be taken
# twice and capacity is held at zero or above.
proc block_tracks {layer x0 y0 x1 y1} {
  global across edges lines tech_layer lost_tracks
  set half [expr {[$tech_layer($layer) getWidth] / 2}]
  for {set column [gcell x $x0]} {$column <= [gcell x [expr {$x1 - 1}]]} {incr column} {
    for {set row [gcell y $y0]} {$row <= [gcell y [expr {$y1 - 1}]]} {incr row} {
      if {$across($layer) eq "y"} {
        set index $row
        set start [lindex $edges(x) $column]
        set end [lindex $edges(x) $column+1]
        set covered [expr {min($x1, $end) - max($x0, $start)}]
        lassign [list $y0 $y1] from to
      } else {
        set index $column
        set start [lindex $edges(y) $row]
        set end [lindex $edges(y) $row+1]
        set covered [expr {min($y1, $end) - max($y0, $start)}]
        lassign [list $x0 $x1] from to
      }
      set tracks [expr {[lsearch -bisect -integer $lines($layer,$index) [expr {$to + $half}]] \
                      - [lsearch -bisect -integer $lines($layer,$index) [expr {$from - $half - 1}]]}]
      if {$tracks > 0 && $covered > 0} {
        set key $layer,$column,$row
        if {![info exists lost_tracks($key)]} {
          set lost_tracks($key) 0.0
        }
        set lost_tracks($key) [expr {$lost_tracks($key) + $tracks * double($covered) / ($end - $start)}]
      }
    }
  }
}

# macro obstructions
# Rotated macros are taken as obstructed over their whole outline on every
# layer of their obstructions.
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  lappend macros [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  set left [$outline xMin]
  set bottom [$outline yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    lassign [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] x0 y0 x1 y1
    switch [$inst getOrient] {
      R0 { block_tracks $layer [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}] }
      MY { block_tracks $layer [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}] }
      MX { block_tracks $layer [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}] }
      R180 { block_tracks $layer [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}] }
      default { block_tracks $layer {*}[lindex $macros end] }
    }
  }
}

# power grid wires
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [set layer [[$wire getTechLayer] getName]] ni $layers} {
        continue
      }
      block_tracks $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
    }
  }
}

# demand
# A net whose guides overlap in a gcell is counted once there. A guide of one
# gcell along its layer is a pin access or a via landing, which the router
# does not count as demand, so it is left out. The gcell boundaries that each
# guide crosses along the layer are summed apart, because that is what the
# router's own congestion report counts as demand.
foreach net [$block getNets] {
  array unset covered
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set box [$guide getBox]
    if {$across($layer) eq "y"} {
      set span [expr {[gcell x [expr {[$box xMax] - 1}]] - [gcell x [$box xMin]]}]
    } else {
      set span [expr {[gcell y [expr {[$box yMax] - 1}]] - [gcell y [$box yMin]]}]
    }
    incr crossings($layer) $span
    if {$span == 0} {
      continue
    }
    for {set column [gcell x [$box xMin]]} {$column <= [gcell x [expr {[$box xMax] - 1}]]} {incr column} {
      for {set row [gcell y [$box yMin]]} {$row <= [gcell y [expr {[$box yMax] - 1}]]} {incr row} {
        set covered($layer,$column,$row) 1
      }
    }
  }
  foreach key [array names covered] {
    incr demand($key)
  }
}

# ratios
# A gcell with demand and no track left counts as over capacity, at the
# demand itself, so it cannot read as empty.
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set worst($column,$row) 0.0
  }
}
foreach layer $layers {
  if {![info exists crossings($layer)]} {
    set crossings($layer) 0
  }
  set summary($layer) {demand 0 capacity 0 worst 0.0 where {} over 0 starved 0}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set key $layer,$column,$row
      set index [expr {$across($layer) eq "y" ? $row : $column}]
      set capacity [llength $lines($layer,$index)]
      if {[info exists lost_tracks($key)]} {
        set capacity [expr {max(0, round($capacity - $lost_tracks($key)))}]
      }
      set used [expr {[info exists demand($key)] ? $demand($key) : 0}]
      if {$capacity > 0} {
        set ratio [expr {double($used) / $capacity}]
      } else {
        set ratio [expr {double($used)}]
        if {$used > 0} {
          dict incr summary($layer) starved
        }
      }
      dict incr summary($layer) demand $used
      dict incr summary($layer) capacity $capacity
      if {$ratio > 1.0} {
        dict incr summary($layer) over
      }
      if {$ratio > [dict get $summary($layer) worst]} {
        dict set summary($layer) worst $ratio
        dict set summary($layer) where [list $column $row]
      }
      set worst($column,$row) [expr {max($worst($column,$row), $ratio)}]
    }
  }
}

# dark at zero, yellow at half, red from full
proc colour {ratio} {
  set dark {20 24 48}
  set yellow {240 220 40}
  set red {220 20 20}
  if {$ratio <= 0.0} {
    set rgb $dark
  } elseif {$ratio < 0.5} {
    set rgb [lmap low $dark high $yellow {expr {round($low + ($high - $low) * $ratio / 0.5)}}]
  } elseif {$ratio < 1.0} {
    set rgb [lmap low $yellow high $red {expr {round($low + ($high - $low) * ($ratio - 0.5) / 0.5)}}]
  } else {
    set rgb $red
  }
  return [binary format c3 $rgb]
}

# picture
set scale [expr {max(1, round(1200.0 / max($columns, $rows)))}]
set width [expr {$columns * $scale}]
set height [expr {$rows * $scale}]
set pixels {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend line {*}[lrepeat $scale [colour $worst($column,$row)]]
  }
  lappend pixels {*}[lrepeat $scale $line]
}

# outlines
proc pixel {axis value} {
  global edges scale
  set index [gcell $axis $value]
  set low [lindex $edges($axis) $index]
  set high [lindex $edges($axis) $index+1]
  return [expr {int($scale * ($index + double($value - $low) / ($high - $low)))}]
}

proc outline {x0 y0 x1 y1} {
  global pixels width height
  set grey [binary format c3 {170 170 170}]
  set left [expr {min([pixel x $x0], $width - 1)}]
  set right [expr {min([pixel x $x1], $width - 1)}]
  set top [expr {max($height - 1 - [pixel y $y1], 0)}]
  set bottom [expr {max($height - 1 - [pixel y $y0], 0)}]
  for {set x $left} {$x <= $right} {incr x} {
    lset pixels $top $x $grey
    lset pixels $bottom $x $grey
  }
  for {set y $top} {$y <= $bottom} {incr y} {
    lset pixels $y $left $grey
    lset pixels $y $right $grey
  }
}

outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]
foreach macro $macros {
  outline {*}$macro
}

# png
proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

set raw {}
foreach line $pixels {
  append raw \x00 [join $line ""]
}
if {[catch {file mkdir [file dirname $image]; open $image wb} channel]} {
  fail "IMAGE $image cannot be written: $channel"
}
puts -nonewline $channel \x89PNG\r\n\x1a\n
puts -nonewline $channel [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $channel [chunk IDAT [zlib compress [encoding convertto iso8859-1 $raw] 9]]
puts -nonewline $channel [chunk IEND ""]
close $channel

# summary
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

puts "congestion map of [$block getName] from $database"
puts [format "gcell %.3f x %.3f um, grid %d x %d, picture %d x %d pixels in %s" \
  [microns [expr {[lindex $edges(x) 1] - [lindex $edges(x) 0]}]] \
  [microns [expr {[lindex $edges(y) 1] - [lindex $edges(y) 0]}]] \
  $columns $rows $width $height $image]
puts [format "%-6s %-10s %10s %10s %7s %7s %-18s %9s %9s %9s" \
  layer direction demand capacity usage worst "worst gcell (um)" "over 100%" "no track" crossings]
foreach layer $layers {
  set used [dict get $summary($layer) demand]
  set capacity [dict get $summary($layer) capacity]
  set usage [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0.0}]
  set place -
  if {[dict get $summary($layer) where] ne ""} {
    lassign [dict get $summary($layer) where] column row
    set place [format "%.1f, %.1f" [microns [lindex $edges(x) $column]] [microns [lindex $edges(y) $row]]]
  }
  puts [format "%-6s %-10s %10d %10d %6.2f%% %6.0f%% %-18s %9d %9d %9d" $layer \
    [string tolower [$tech_layer($layer) getDirection]] $used $capacity $usage \
    [expr {100.0 * [dict get $summary($layer) worst]}] $place \
    [dict get $summary($layer) over] [dict get $summary($layer) starved] $crossings($layer)]
}
