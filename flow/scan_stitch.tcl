set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Synthesis flattens gmpd_sync, so its first stage is known by name only.
proc is_first_stage {inst} {
  string match *_sync.capture* [$inst getName]
}

proc is_port {object} {
  string match *_p_odb__dbBTerm $object
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc trace_clock {net root} {
  global clock_root
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      dict set clock_root $inst $root
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      trace_clock [[$inst findITerm GCLK] getNet] $root
    } elseif {[is_buffer $inst]} {
      trace_clock [[$inst findITerm Y] getNet] $root
    }
  }
}

# single end of a net, through buffers
proc follow {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend ends [follow [[$inst findITerm Y] getNet]]
    } else {
      lappend ends $iterm
    }
  }
  if {[llength $ends] != 1} {
    error "scan: net [$net getName] reaches [llength $ends] pins, not one"
  }
  lindex $ends 0
}

proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        return [source_of [[$inst findITerm A] getNet]]
      }
      return $iterm
    }
  }
  error "scan: net [$net getName] has no driver"
}

# Removes a net that drives nothing, with the tie cell or the buffers that
# fed it. Returns 1 if the net is gone.
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return 1
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    return 1
  }
  if {[is_buffer $inst]} {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      prune $input
    }
    return 1
  }
  return 0
}

proc west_first {a b} {
  global point
  expr {[lindex [dict get $point $a] 0] - [lindex [dict get $point $b] 0]}
}

proc quantile {values fraction} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# Serpentine over one lane. Bands run across the lane, each of the height
# that gives the shortest serpentine over evenly spread points.
proc order_lane {flops upward} {
  global point
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [dict get $point $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max([quantile $xs 0.98] - [quantile $xs 0.02], 1)}]
  set low [quantile $ys 0.02]
  set length [expr {max([quantile $ys 0.98] - $low, 1)}]
  set band [expr {sqrt(3.0 * $width * $length / [llength $flops])}]
  set bands {}
  foreach flop $flops {
    lassign [dict get $point $flop] x y
    set rank [expr {int(floor(($y - $low) / $band))}]
    dict lappend bands [expr {$upward ? $rank : -$rank}] [list $x $flop]
  }
  set order {}
  set direction -increasing
  foreach rank [lsort -integer [dict keys $bands]] {
    foreach item [lsort -integer -index 0 $direction [dict get $bands $rank]] {
      lappend order [lindex $item 1]
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

# A segment whose ends lie on one side of its strip goes out along one half
# of the strip and back along the other. Otherwise it crosses the strip once.
proc order_segment {flops start finish} {
  global point
  set ys {}
  foreach flop $flops {
    lappend ys [lindex [dict get $point $flop] 1]
  }
  set middle [expr {([quantile $ys 0.02] + [quantile $ys 0.98]) / 2}]
  set start_low [expr {[lindex $start 1] < $middle}]
  set finish_low [expr {[lindex $finish 1] < $middle}]
  if {$start_low != $finish_low} {
    return [order_lane $flops $start_low]
  }

  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [lsort -command west_first $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set west_x [lindex [dict get $point [lindex $west [expr {$half / 2}]]] 0]
  set east_x [lindex [dict get $point [lindex $east [expr {[llength $east] / 2}]]] 0]
  if {abs([lindex $start 0] - $west_x) <= abs([lindex $start 0] - $east_x)} {
    set out $west
    set back $east
  } else {
    set out $east
    set back $west
  }
  concat [order_lane $out $start_low] [order_lane $back [expr {!$start_low}]]
}

# partition pins on the path of a scan input
proc partitions_from {scan_in} {
  set path {}
  set pin [follow [$scan_in getNet]]
  while {![is_port $pin]} {
    set inst [$pin getInst]
    if {![[$inst getMaster] isBlock]} {
      error "scan: [$scan_in getName] reaches [$pin getName]"
    }
    lappend path $pin
    set pin [follow [[$inst findITerm [regsub scan_in [[$pin getMTerm] getName] scan_out]] getNet]]
  }
  if {[$pin getName] ne [regsub scan_in [$scan_in getName] scan_out]} {
    error "scan: [$scan_in getName] ends at [$pin getName]"
  }
  return $path
}

# chains and clock domains
set plan {}
if {$level eq "gmpd_port"} {
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend plan [list $chain core_clk whole]
  }
  lappend plan {8 line_clk whole}
} else {
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend plan [list $chain core_clk head] [list $chain core_clk tail]
  }
  lappend plan {12 apb_clk whole}
}

set clock_root {}
set clocks [lsort -unique [lmap entry $plan {lindex $entry 1}]]
foreach clock $clocks {
  trace_clock [[$block findBTerm $clock] getNet] $clock
}
set domain_flops {}
set point {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $clock_root $inst]} {
    error "scan: [$inst getName] is not clocked from [join $clocks { or }]"
  }
  dict lappend domain_flops [dict get $clock_root $inst] $inst
  dict set point $inst [center $inst]
}

# segment ends, traced before any connection changes
set segments {}
set paths {}
foreach entry $plan {
  lassign $entry chain clock kind
  set from [$block findBTerm "scan_in\[$chain\]"]
  set to [$block findBTerm "scan_out\[$chain\]"]
  if {$kind ne "whole"} {
    set path [partitions_from $from]
    if {$path eq {}} {
      error "scan: scan_in\[$chain\] reaches no partition"
    }
    dict set paths $chain $path
    if {$kind eq "head"} {
      set to [lindex $path 0]
    } else {
      set final [lindex $path end]
      set from [[$final getInst] findITerm [regsub scan_in [[$final getMTerm] getName] scan_out]]
    }
  }
  dict set segments $chain,$kind [dict create chain $chain clock $clock kind $kind \
    from $from to $to start [center $from] finish [center $to]]
}

# chains that only pass the partitions
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  if {[lsearch -index 0 $plan $chain] >= 0 || [llength [[$bterm getNet] getITerms]] == 0} continue
  dict set paths $chain [partitions_from $bterm]
}

# old connections of the segment ends
# A tie net that keeps other ports or loads loses the scan output's name, so
# that the port's own net can take it.
set old_nets {}
dict for {key segment} $segments {
  set to [dict get $segment to]
  set net [$to getNet]
  if {$net ne "NULL"} {
    $to disconnect
    lappend old_nets [$net getName]
  }
}
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [prune $net] || $name ni $port_names} continue
  set new_name ""
  foreach bterm [$net getBTerms] {
    if {[$block findNet [$bterm getName]] eq "NULL"} {
      set new_name [$bterm getName]
      break
    }
  }
  if {$new_name eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set new_name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
      }
    }
  }
  $net rename $new_name
}

# Each domain's flops are cut into strips of equal count from west to east,
# and its segments take the strips in the order of the middles of their ends.
foreach clock $clocks {
  set middles {}
  dict for {key segment} $segments {
    if {[dict get $segment clock] eq $clock} {
      set middle [expr {([lindex [dict get $segment start] 0] + [lindex [dict get $segment finish] 0]) / 2}]
      lappend middles [list $middle $key]
    }
  }
  set keys [lmap item [lsort -integer -index 0 $middles] {lindex $item 1}]
  set flops [lsort -command west_first [dict get $domain_flops $clock]]
  set count [llength $keys]
  set first 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set key [lindex $keys $strip]
    set stop [expr {($strip + 1) * [llength $flops] / $count - 1}]
    set order [order_segment [lrange $flops $first $stop] \
      [dict get $segments $key start] [dict get $segments $key finish]]
    set first [expr {$stop + 1}]

    # no segment ends on a synchronizer's first stage
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [is_first_stage [lindex $order $index]]} {
      incr index -1
    }
    if {$index < 0} {
      error "scan: segment $key holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    dict set segments $key order $order
  }
}

# stitch
dict for {key segment} $segments {
  set chain [dict get $segment chain]
  set kind [dict get $segment kind]
  set order [dict get $segment order]
  set net [[dict get $segment from] getNet]
  if {$net eq "NULL"} {
    error "scan: the start of segment $key has no net"
  }
  set place [dict get $segment start]
  set length 0
  foreach flop $order {
    set length [expr {$length + [distance $place [dict get $point $flop]]}]
    set place [dict get $point $flop]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_QN"]
      $qn connect $net
    }
  }
  set length [expr {$length + [distance $place [dict get $segment finish]]}]

  # lockup latch on the last flop, for the legalizer to move
  set last [lindex $order end]
  set name [expr {$kind eq "whole" ? "scan_lockup_$chain" : "scan_lockup_${kind}_$chain"}]
  set latch [odb::dbInst_create $block $lockup_master $name]
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setOrient [$last getOrient]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  set to [dict get $segment to]
  set out [odb::dbNet_create $block [expr {$kind eq "head" ? "scan_head_$chain" : [$to getName]}]]
  if {$out eq "NULL"} {
    error "scan: the output net of $name exists already"
  }
  [$latch findITerm Q] connect $out
  $to connect $out
  dict set segments $key latch $latch
  dict set segments $key length $length
}

# the scan tie, once nothing hangs on it
set scan_low [$block findNet scan_in_low]
if {$scan_low ne "NULL" && ![prune $scan_low]} {
  error "scan: scan_in_low still drives [llength [$scan_low getITerms]] pins"
}

# chain list, and one line a segment
set list_file [open $build/reports/scan_chains.txt w]
puts $list_file "chain position instance kind"
foreach chain [lsort -integer -unique [concat [lmap entry $plan {lindex $entry 0}] [dict keys $paths]]] {
  set rows {}
  foreach kind {whole head partition tail} {
    if {$kind eq "partition"} {
      if {[dict exists $paths $chain]} {
        foreach pin [dict get $paths $chain] {
          lappend rows [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]" partition]
        }
      }
      continue
    }
    if {![dict exists $segments $chain,$kind]} continue
    set segment [dict get $segments $chain,$kind]
    foreach flop [dict get $segment order] {
      lappend rows [list [$flop getName] flop]
    }
    lappend rows [list [[dict get $segment latch] getName] lockup]
    puts [format "scan: chain %2d  %-8s %-5s %5d flops %8.1f um" $chain [dict get $segment clock] $kind \
      [llength [dict get $segment order]] [ord::dbu_to_microns [dict get $segment length]]]
  }
  if {[lsearch -index 0 $plan $chain] < 0} {
    foreach pin [dict get $paths $chain] {
      set clock [source_of [[[$pin getInst] findITerm line_clk] getNet]]
      puts [format "scan: chain %2d  %-8s passes %s, no top flop" $chain [$clock getName] [[$pin getInst] getName]]
    }
  }
  set position 0
  foreach row $rows {
    puts $list_file "$chain $position [lindex $row 0] [lindex $row 1]"
    incr position
  }
}
close $list_file
