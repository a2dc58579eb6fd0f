source flow/stage.tcl

# the floorplan needs no timing views
suppress_message ORD 2011
read_physical_libraries
read_verilog $build/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set utilization 0.52

# margins and keep-outs
set margin 1.08
set halo 1.08

# Port buffers sit in strips along the west, east and south edges of the top,
# and port 0 is flush with the north edge. A strip is a whole number of M4
# and M5 pitches wide, so that partition pins stay on the top's tracks. The
# partition's width was derived with strips of 3.264 um and is kept.
set strip 3.264
set top_margin 0.54

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Flip-flops are counted at the area of their scan twins, since every one is
# swapped before placement.
proc scan_uplift {master} {
  global db
  set name [$master getName]
  set twin [scan_twin $name]
  if {$twin eq $name} {
    return 0.0
  }
  set twin_master [$db findMaster $twin]
  return [expr {[microns [$twin_master getWidth]] * [microns [$twin_master getHeight]] \
    - [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc level_area {} {
  global block
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "gmpd_port"} {
      continue
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area + [scan_uplift $master]}]
    }
  }
  return [list $cells $macros]
}

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# One pin per position, on the layer's tracks: M4 rows on the west and east
# edges, M5 columns on the south edge.
proc place_edge_pin {name edge position} {
  set die [[ord::get_db_block] getDieArea]
  set x_high [microns [$die xMax]]
  switch $edge {
    west {place_pin -pin_name $name -layer M4 -location [list 0 [snap_near $position 0.012 0.048]] -pin_size {0.3 0.024} -force_to_die_boundary}
    east {place_pin -pin_name $name -layer M4 -location [list $x_high [snap_near $position 0.012 0.048]] -pin_size {0.3 0.024} -force_to_die_boundary}
    south {place_pin -pin_name $name -layer M5 -location [list [snap_near $position 0.012 0.048] 0] -pin_size {0.024 0.3} -force_to_die_boundary}
  }
}

proc spread_pins {names edge first last} {
  set count [llength $names]
  set step [expr {($last - $first) / max($count, 1)}]
  set index 0
  foreach name $names {
    place_edge_pin $name $edge [expr {$first + ($index + 0.5) * $step}]
    incr index
  }
}

proc ports_like {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

lassign [level_area] cell_area macro_area

if {$level eq "gmpd_port"} {
  # partition outline
  # The die is a 2:1 rectangle of four partitions, the top region with the
  # top's own cells and macros at 52%, and the edge strips, so the partition
  # width follows from both levels' areas. The strips hold port buffers only
  # and are left out of the top region's share, since counting them packed
  # the region too tightly to legalize.
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set top_build [file dirname $build]/gmpd_top
  if {[info exists ::env(TOP_BUILD)]} {
    set top_build $::env(TOP_BUILD)
  }
  set summary [open $top_build/1_synth_summary.txt]
  set top_summary [dict create {*}[read $summary]]
  close $summary
  set sram [$db findMaster fakeram7_128x64]
  set top_macro_area [expr {[dict get $top_summary macros_fakeram7_128x64] \
    * [microns [$sram getWidth]] * [microns [$sram getHeight]]}]
  set top_area [expr {([dict get $top_summary cell_area_um2] \
    + [dict get $top_summary flops] * [scan_uplift [$db findMaster DFFHQNx1_ASAP7_75t_R]] \
    + $top_macro_area) / $utilization}]
  set die_width 142.0
  for {set step 0} {$step < 30} {incr step} {
    set width [expr {$die_width - 2 * $strip}]
    set height [expr {$core_area / ($width - 2 * $margin) + 2 * $margin}]
    set strip_area [expr {$strip * (2 * 2 * $die_width + $die_width)}]
    set die_width [expr {sqrt((4 * $width * $height + $top_area + $strip_area) / 2.0)}]
  }
  set width [snap_up $width 0.432]
  set height [expr {round(($core_area / ($width - 2 * $margin) + 2 * $margin) / 2.16) * 2.16}]
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # Crossing FIFO column about 10 um in, pins facing the line pins. The gap
  # holds the port buffers and the delay cells of the line bus, and the read
  # data's way round the column. At 5 um global route overflowed there.
  set fifo [instances_of fakeregfile_32x46]
  set pitch [expr {($height - 2 * $margin) / [llength $fifo]}]
  set index 0
  foreach inst $fifo {
    set macro_height [microns [[$inst getMaster] getHeight]]
    set y [expr {$height - $margin - ($index + 1) * $pitch + ($pitch - $macro_height) / 2}]
    place_fixed $inst 10.08 $y R0
    incr index
  }

  # Elastic buffers in the east half, pins facing the steering logic. The
  # macros block M2 to M4, and M2 and M4 are the partition's only horizontal
  # layers, so the two banks stand side by side on the north edge and leave
  # the south half open to east-west wiring. Staggered banks left no straight
  # east-west track past them, and the router overflowed there.
  set banks [instances_of fakeregfile_128x64]
  set bank_master [[lindex $banks 0] getMaster]
  set x [snap_up [expr {0.56 * $width}] 0.048]
  set y [expr {$height - $margin - [microns [$bank_master getHeight]] - 0.048}]
  place_fixed [lindex $banks 0] $x $y R0
  place_fixed [lindex $banks 1] [expr {$x + [microns [$bank_master getWidth]] + 10.08}] $y R0

  # line pins level with the FIFO macro pins they feed
  set used {}
  set free {}
  foreach name [ports_like line_*] {
    set target ""
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set target [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$target eq ""} {
      lappend free $name
    } else {
      place_edge_pin $name west $target
      lappend used $target
    }
  }
  # The other line pins, line_clk among them, share the widest gap.
  set edges [lsort -real [concat $margin $used [expr {$height - $margin}]]]
  set widest {0 0}
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set low [lindex $edges [expr {$i - 1}]]
    set high [lindex $edges $i]
    if {$high - $low > [lindex $widest 1] - [lindex $widest 0]} {
      set widest [list $low $high]
    }
  }
  spread_pins $free west {*}$widest

  # switch pins on the east edge, status and control toward the top region
  spread_pins [ports_like sw_*] east $margin [expr {$height - $margin}]
  set south {}
  foreach pattern {scan_* cfg_* st_* core_clk core_rst_n inc_* ev_*} {
    set south [concat $south [ports_like $pattern]]
  }
  spread_pins $south south [expr {0.05 * $width}] [expr {0.95 * $width}]
} else {
  # top outline
  # The die is 2:1, holding the four partitions and the top's own cells and
  # SRAMs at 52% of what is left. The top grows by about 9% from synthesis
  # to the routed design in port buffers, tree, hold cells and taps (4,522 to
  # 4,941 um2 on run clean-4), which the outline allows for. The west and
  # east strips take what the width leaves beside the partitions.
  set partition [$db findMaster gmpd_port]
  set partition_width [microns [$partition getWidth]]
  set partition_height [microns [$partition getHeight]]
  set growth 1.09
  set core_needed [expr {4 * $partition_width * $partition_height + $growth * ($cell_area + $macro_area) / $utilization}]
  set edge [expr {2 * $top_margin}]
  set width [expr {(3 * $edge + sqrt($edge * $edge + 8 * $core_needed)) / 4}]
  set strip [expr {max(round(($width - $partition_width) / 2 / 0.048) * 0.048, 2 * $top_margin)}]
  set width [expr {$partition_width + 2 * $strip}]
  set height [expr {floor(2 * $width / 2.16) * 2.16}]
  puts "floorplan: [format %.3f $width] x [format %.2f $height] um, strips [format %.3f $strip] um"
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $top_margin $top_margin [expr {$width - $top_margin}] [expr {$height - $top_margin}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # partitions north to south, ports 2 and 3 mirrored to face the top region
  set ports [instances_of gmpd_port]
  set origins [list \
    [expr {$height - $top_margin - $partition_height}] R0 \
    [expr {$height - $top_margin - 2 * $partition_height}] R0 \
    [expr {$strip + $partition_height}] MX \
    $strip MX]
  # The partitions keep a halo of one site and one row, against the SRAMs'
  # 1.08 um, since the strips beside them are narrower than that and must
  # still hold rows for the port buffers.
  set partition_halo_x [ord::microns_to_dbu 0.216]
  set partition_halo_y [ord::microns_to_dbu 0.27]
  foreach inst $ports {y orientation} $origins {
    place_fixed $inst $strip $y $orientation
    odb::dbBox_create $inst $partition_halo_x $partition_halo_y $partition_halo_x $partition_halo_y
  }
  set region_low [expr {$strip + 2 * $partition_height}]
  set region_high [expr {$height - $top_margin - 2 * $partition_height}]

  # SRAM row in the top region, pins facing the filter and counter logic
  set rams [instances_of fakeram7_128x64]
  set ram_height [microns [[[lindex $rams 0] getMaster] getHeight]]
  if {$region_high - $region_low < $ram_height + 2 * $halo} {
    puts "ERROR: the top region is [expr {$region_high - $region_low}] um tall, too low for the SRAM row"
    exit 1
  }
  set y [expr {($region_low + $region_high - $ram_height) / 2}]
  foreach inst $rams fraction {0.12 0.42 0.70} orientation {MY R0 R0} {
    place_fixed $inst [expr {$fraction * $width}] $y $orientation
  }

  # Line and switch pins sit level with the partition pins they feed.
  set spare {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(line|sw)(\d)_} $name -> kind port]} {
      continue
    }
    set edge [expr {$kind eq "line" ? "west" : "east"}]
    set target ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "gmpd_port"} {
        set box [$iterm getBBox]
        set target [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$target eq ""} {
      dict lappend spare "$edge $port" $name
    } else {
      place_edge_pin $name $edge $target
    }
  }
  dict for {key names} $spare {
    lassign $key edge port
    set box [[lindex $ports $port] getBBox]
    spread_pins [lsort -dictionary $names] $edge [microns [$box yMin]] [microns [$box yMax]]
  }
  spread_pins [concat [ports_like core_clk] [ports_like core_rst_n]] west $region_low $region_high
  spread_pins [concat [ports_like apb_*] [ports_like scan_*]] south [expr {0.05 * $width}] [expr {0.95 * $width}]
}

# every port must have a side
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    puts "ERROR: port [$bterm getName] has no place on the outline"
    exit 1
  }
}

# taps and keep-outs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# report
set die [$block getDieArea]
set core [$block getCoreArea]
set report [open $build/reports/2_floorplan.txt w]
puts $report "die_um [microns [$die dx]] x [microns [$die dy]]"
puts $report "core_um [microns [$core dx]] x [microns [$core dy]]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
if {$level eq "gmpd_port"} {
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
} else {
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - 4 * $partition_width * $partition_height}]
  puts $report "top_region_um [format %.2f [expr {$region_high - $region_low}]]"
  set region_area [expr {[microns [$core dx]] * ($region_high - $region_low)}]
  puts $report "region_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $region_area}]]"
}
puts $report "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]"
  }
}
close $report

write_stage 2_floorplan
