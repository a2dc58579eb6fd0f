# the specification's targets, with the floorplan check's window on utilization
set utilization_target 52.0
set utilization_tolerance 4.0
set channel_limit 12.0
set slvt_limit 32.0
set outline_ratio 2.0
foreach {variable name} {UTILIZATION_TARGET utilization_target UTILIZATION_TOLERANCE utilization_tolerance
                         CHANNEL_LIMIT channel_limit SLVT_LIMIT slvt_limit OUTLINE_RATIO outline_ratio} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}
set misses 0

proc load_level {variable level} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)] || [file size $::env($variable)] == 0} {
    puts "ERROR input: $variable is unset or names a missing or empty file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $::env($variable)} message]} {
    puts "ERROR input: $::env($variable): $message"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [set block [$chip getBlock]] eq "NULL" || [$block getName] ne $level} {
    puts "ERROR input: $::env($variable) holds no block $level"
    exit 1
  }
  puts "$level: $::env($variable)"
  return $block
}

proc microns {block value} {
  return [expr {double($value) / [$block getDefUnits]}]
}

proc box_area {block box} {
  return [expr {[microns $block [expr {[$box xMax] - [$box xMin]}]] * [microns $block [expr {[$box yMax] - [$box yMin]}]]}]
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

# Cells, macros and the partitions of each level. Fill and decap are left
# out everywhere. Taps and end caps stand on the rows, so they count toward
# utilization, but not among the cells of the SLVT share.
proc survey {block} {
  set survey {cells 0.0 macros 0.0 count 0 slvt 0 partitions {} macro_boxes {}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [box_area $block [$inst getBBox]]
    if {[$master getName] eq "gmpd_port"} {
      dict lappend survey partitions $inst
    } elseif {[$master isBlock]} {
      dict set survey macros [expr {[dict get $survey macros] + $area}]
      dict lappend survey macro_boxes [$inst getBBox]
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    } else {
      dict set survey cells [expr {[dict get $survey cells] + $area}]
      if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* [$master getName]]} {
        continue
      }
      dict incr survey count
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        dict incr survey slvt
      }
    }
  }
  return $survey
}

set port [load_level PORT_DATABASE gmpd_port]
set top [load_level TOP_DATABASE gmpd_top]
set port_survey [survey $port]
set top_survey [survey $top]
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $top_survey partitions]]
if {[llength [dict get $port_survey partitions]] || [llength $partitions] != 4} {
  puts "ERROR input: the top holds [llength $partitions] gmpd_port instances and the partition [llength [dict get $port_survey partitions]], 4 and 0 wanted"
  exit 1
}

# utilization over each level's free core
foreach {level block survey} [list gmpd_port $port $port_survey gmpd_top $top $top_survey] {
  set free [box_area $block [$block getCoreArea]]
  foreach inst [dict get $survey partitions] {
    set free [expr {$free - [box_area $block [$inst getBBox]]}]
  }
  set used [expr {[dict get $survey cells] + [dict get $survey macros]}]
  set percent [expr {100.0 * $used / $free}]
  puts [format "FIGURE utilization_pct:%s %.1f" $level $percent]
  report "utilization $level" [expr {abs($percent - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f of %.1f um2 is %.1f%% (%.0f +/- %.0f%%)" $used $free $percent $utilization_target $utilization_tolerance]
}

# channels at the top
# The strips west and east of every partition, and the gaps between
# partitions stacked in a column and at the column's ends, are channels. The
# gap that holds the top's macros is the top region, reported apart.
set die [$top getDieArea]
set channels {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend channels "west of [$inst getName]" [microns $top [expr {[$box xMin] - [$die xMin]}]]
  lappend channels "east of [$inst getName]" [microns $top [expr {[$die xMax] - [$box xMax]}]]
}
set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
set region ""
set low [$die yMin]
set below "the south edge"
foreach inst [concat $column {{}}] {
  if {$inst eq ""} {
    set high [$die yMax]
    set above "the north edge"
  } else {
    set high [[$inst getBBox] yMin]
    set above [$inst getName]
  }
  set holds_macro 0
  foreach box [dict get $top_survey macro_boxes] {
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
      set holds_macro 1
    }
  }
  set height [microns $top [expr {$high - $low}]]
  if {$holds_macro} {
    set region [list $height $below $above]
  } else {
    lappend channels "between $below and $above" $height
  }
  if {$inst ne ""} {
    set low [[$inst getBBox] yMax]
    set below [$inst getName]
  }
}
if {$region eq ""} {
  puts "ERROR channels: no gap between partitions holds the top's macros, so the top region is not found"
  exit 1
}
lassign $region height below above
puts [format "FIGURE top_region_um %.2f" $height]
puts [format "top region: %.2f um tall, between %s and %s" $height $below $above]

set widest 0.0
set where ""
foreach {name width} $channels {
  puts [format "channel %s: %.2f um" $name $width]
  if {$width > $widest} {
    set widest $width
    set where $name
  }
}
puts [format "FIGURE widest_channel_um %.2f" $widest]
report "channels" [expr {$widest <= $channel_limit}] [format "widest %.2f um, %s (at most %.0f)" $widest $where $channel_limit]

# outline of the top, 2:1 within 1%
set ratio [expr {double([$die dy]) / [$die dx]}]
puts [format "FIGURE die_ratio %.4f" $ratio]
report "outline" [expr {abs($ratio / $outline_ratio - 1.0) <= 0.01}] \
  [format "die %.3f x %.3f um, %.4f to 1 (%.1f to 1 within 1%%)" [microns $top [$die dx]] [microns $top [$die dy]] $ratio $outline_ratio]

# SLVT share over the five instances
set cells [expr {4 * [dict get $port_survey count] + [dict get $top_survey count]}]
set slvt [expr {4 * [dict get $port_survey slvt] + [dict get $top_survey slvt]}]
if {$cells == 0} {
  puts "ERROR slvt: no standard cell found"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "cells: partition %d (%d SLVT), top %d (%d SLVT)" [dict get $port_survey count] [dict get $port_survey slvt] \
  [dict get $top_survey count] [dict get $top_survey slvt]]
puts [format "FIGURE slvt_share_pct %.2f" $share]
report "slvt share" [expr {$share <= $slvt_limit}] [format "%d of %d cells over four partitions and the top, %.2f%% (at most %.0f%%)" \
  $slvt $cells $share $slvt_limit]

if {$misses} {
  puts "VERDICT level_area FAIL: $misses misses"
  exit 1
}
puts "VERDICT level_area PASS"
