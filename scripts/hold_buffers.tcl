source scripts/flat_design.tcl

set limit 10.0
if {[info exists ::env(HOLD_LIMIT)]} {
  set limit $::env(HOLD_LIMIT)
}
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}

# synchronizer first stages
# The first stage of gmpd_sync is the register that takes its input d. Its
# instances are found by module name in the RTL, since synthesis flattens
# the hierarchy into instance names.
set source [open [file join $rtl_dir gmpd_sync.sv]]
set text [read $source]
close $source
if {![regexp {(\w+)\s*<=\s*d\s*;} $text -> first_stage]} {
  puts "ERROR rtl: no first stage found in gmpd_sync"
  exit 1
}
set labels {}
foreach file [glob -directory $rtl_dir *.sv] {
  set source [open $file]
  set text [read $source]
  close $source
  foreach {match label} [regexp -all -inline {\mgmpd_sync\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(} $text] {
    lappend labels $label
  }
}
if {![llength $labels]} {
  puts "ERROR rtl: no gmpd_sync instance found under $rtl_dir"
  exit 1
}
set first_stage_pattern [format {(^|\.)(%s)\.%s(\[|\$|$)} [join [lsort -unique $labels] |] $first_stage]
puts "synchronizers: [lsort -unique $labels], first stage $first_stage"

# cells of the five instances
# Every cell that a hold-repair step inserts is a hold cell whatever its
# master: repair_timing -hold names its cells hold<N>, and the endpoint delay
# cells of the clock tree, global route and post-route stages are named
# hold_pin<N>, with BUFx2 as well as HB masters. The HB delay cells are barred
# from synthesis and freed for hold repair alone, so any of them is a hold
# cell whatever its name.
# Each cell also counts to its instance: u_port0 to u_port3 for the cells of
# the partitions, top for the top's own.
proc owner {cell} {
  set path [split [get_full_name $cell] /]
  if {[llength $path] > 1 && [regexp {^u_port[0-3]$} [lindex $path 0]]} {
    return [lindex $path 0]
  }
  return top
}
set instances {u_port0 u_port1 u_port2 u_port3 top}
set counts {}
set instance_counts {}
set hold_cells {}
set rule_of {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set reference [get_property $cell ref_name]
  if {[physical_only $reference] || $reference in $macro_masters} continue
  dict incr counts $reference
  set instance [owner $cell]
  if {![dict exists $instance_counts $instance $reference]} {
    dict set instance_counts $instance $reference 0
  }
  dict set instance_counts $instance $reference [expr {[dict get $instance_counts $instance $reference] + 1}]
  set local [lindex [split [get_full_name $cell] /] end]
  if {[regexp {^hold[0-9]+$} $local]} {
    set rule hold<N>
  } elseif {[regexp {^hold_pin[0-9]+$} $local]} {
    set rule hold_pin<N>
  } elseif {[regexp {^HB[0-9]xp67_} $reference]} {
    set rule {HB master only}
  } else {
    continue
  }
  lappend hold_cells $cell
  dict set rule_of [get_full_name $cell] $rule
}

set area_of {}
set cell_area 0.0
dict for {reference count} $counts {
  set library_cell [lindex [get_lib_cells */$reference] 0]
  dict set area_of $reference [get_property $library_cell area]
  set cell_area [expr {$cell_area + $count * [dict get $area_of $reference]}]
}
puts [format "standard cells: %d, %.1f um2 over four partitions and the top" [tcl::mathop::+ {*}[dict values $counts]] $cell_area]

if {![llength $hold_cells]} {
  puts "ERROR hold cells: no cell named hold<N> or hold_pin<N> and no HB delay cell, so hold repair has not run on these netlists or names its cells otherwise"
  exit 1
}

# hold cells by rule and master
# The figure is summed here from the cells themselves, and the split below
# must add up to it.
set rule_masters {}
set hold_area 0.0
foreach cell $hold_cells {
  set reference [get_property $cell ref_name]
  set rule [dict get $rule_of [get_full_name $cell]]
  dict set rule_masters $rule $reference [expr {[dict exists $rule_masters $rule $reference] ? [dict get $rule_masters $rule $reference] + 1 : 1}]
  set hold_area [expr {$hold_area + [dict get $area_of $reference]}]
}
puts [format "%-26s %6s %9s" "hold cells by rule" cells um2]
foreach {rule key} {hold<N> hold hold_pin<N> hold_pin {HB master only} hb_master} {
  set count 0
  set area 0.0
  if {[dict exists $rule_masters $rule]} {
    dict for {reference number} [dict get $rule_masters $rule] {
      incr count $number
      set area [expr {$area + $number * [dict get $area_of $reference]}]
    }
  }
  puts [format "%-26s %6d %9.1f" $rule $count $area]
  if {$count} {
    dict for {reference number} [dict get $rule_masters $rule] {
      puts [format "  %-24s %6d %9.1f" $reference $number [expr {$number * [dict get $area_of $reference]}]]
    }
  }
  puts "FIGURE hold_cells:$key $count"
}

# The FIFO macros' write pins take the line bus, which is the cross-domain
# class, and their read pins count with the other macros.
proc endpoint_class {pin} {
  global first_stage_pattern
  set cell [$pin instance]
  set reference [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {($port eq "SI" && [string match SDF* $reference]) || ($port eq "D" && [string match DLLx1_* $reference])} {
    return scan
  }
  if {$reference eq "fakeregfile_32x46"} {
    return [expr {[string match w* $port] ? "cross-domain" : "macro"}]
  }
  if {$reference in {fakeregfile_128x64 fakeram7_128x64}} {
    return macro
  }
  if {$port eq "D" && [regexp $first_stage_pattern [lindex [split [get_full_name $cell] /] end]]} {
    return cross-domain
  }
  return other
}

# fan-out cones
# A cone ends at registers, latches, clock gates, macros and the top's
# outputs, and crosses the partitions' pins.
set endpoint_cells {}
foreach cell [all_registers -cells] {
  dict set endpoint_cells [get_property $cell ref_name] 1
}
dict for {reference count} $counts {
  if {[string match ICG* $reference]} {
    dict set endpoint_cells $reference 1
  }
}

proc cone_classes {driver} {
  global endpoint_cells cone
  set key [get_full_name $driver]
  if {[info exists cone($key)]} {
    return $cone($key)
  }
  set cone($key) {}
  set classes {}
  set net [$driver net]
  if {$net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load]} continue
      if {[$pin is_top_level_port]} {
        lappend classes other
        continue
      }
      if {![$pin is_leaf]} continue
      set load [$pin instance]
      if {[dict exists $endpoint_cells [get_property $load ref_name]]} {
        lappend classes [endpoint_class $pin]
        continue
      }
      foreach output [get_pins -of_objects $load -filter "direction == output"] {
        lappend classes {*}[cone_classes $output]
      }
    }
    $pins finish
  }
  set cone($key) [lsort -unique $classes]
  return $cone($key)
}

# classes, by priority where a cone reaches several
# A hold cell whose cone reaches no endpoint has no class. It is an error
# rather than a cell of the other class, because it shows a broken netlist or
# a gap in the cone walk.
set order {cross-domain macro scan other}
set totals {}
foreach class $order {
  dict set totals $class {0 0.0}
}
set errors 0
set mixed 0
set instance_hold {}
set instance_hold_cells {}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set reference [get_property $cell ref_name]
  set classes {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    lappend classes {*}[cone_classes $output]
  }
  set classes [lsort -unique $classes]
  if {![llength $classes]} {
    puts "ERROR split: $name ($reference, [dict get $rule_of $name]) reaches no endpoint, so it is in no class"
    incr errors
    continue
  }
  if {[llength $classes] > 1} {
    incr mixed
  }
  foreach class $order {
    if {$class in $classes} break
  }
  set cell_area_of [dict get $area_of $reference]
  lassign [dict get $totals $class] count area
  dict set totals $class [list [incr count] [expr {$area + $cell_area_of}]]
  set instance [owner $cell]
  if {![dict exists $instance_hold $instance,$class]} {
    dict set instance_hold $instance,$class 0.0
  }
  dict set instance_hold $instance,$class [expr {[dict get $instance_hold $instance,$class] + $cell_area_of}]
  dict incr instance_hold_cells $instance
}

set split_cells 0
set split_area 0.0
foreach class $order {
  lassign [dict get $totals $class] count area
  incr split_cells $count
  set split_area [expr {$split_area + $area}]
  puts [format "class %-12s %6d cells %9.1f um2 %6.2f%%" $class $count $area [expr {100.0 * $area / $cell_area}]]
  puts [format "FIGURE hold_area_pct:%s %.2f" $class [expr {100.0 * $area / $cell_area}]]
}
if {$mixed} {
  puts "NOTE classes: $mixed cells reach endpoints of more than one class and count to the first in the order $order"
}
if {$split_cells != [llength $hold_cells] || abs($split_area - $hold_area) > 0.001} {
  puts [format "ERROR split: the classes hold %d cells and %.3f um2, the hold cells are %d and %.3f um2" \
    $split_cells $split_area [llength $hold_cells] $hold_area]
  incr errors
}
# by instance and by level
# A class of a partition instance follows its cones into the top, so the
# four copies of one netlist may split differently. The partition level is
# the four copies together, each share is of the instance's or level's own
# standard-cell area, and the class columns are in um2.
proc own_area {names} {
  global instance_counts area_of
  set area 0.0
  foreach name $names {
    if {![dict exists $instance_counts $name]} continue
    dict for {reference count} [dict get $instance_counts $name] {
      set area [expr {$area + $count * [dict get $area_of $reference]}]
    }
  }
  return $area
}
proc hold_row {label names} {
  global order instance_hold instance_hold_cells
  set row {}
  set total 0.0
  set cells 0
  foreach class $order {
    set area 0.0
    foreach name $names {
      if {[dict exists $instance_hold $name,$class]} {
        set area [expr {$area + [dict get $instance_hold $name,$class]}]
      }
    }
    dict set row $class $area
    set total [expr {$total + $area}]
  }
  foreach name $names {
    if {[dict exists $instance_hold_cells $name]} {
      incr cells [dict get $instance_hold_cells $name]
    }
  }
  set own [own_area $names]
  puts [format "%-22s %6d %8.1f %8.1f %6.2f%% %12.1f %7.1f %7.1f %7.1f" $label $cells $own $total \
    [expr {$own > 0 ? 100.0 * $total / $own : 0.0}] {*}[lmap class $order { dict get $row $class }]]
  return [list $total $own $row]
}
puts [format "%-22s %6s %8s %8s %7s %12s %7s %7s %7s" "hold cells (um2)" cells cell_um2 hold_um2 of_own {*}$order]
set instance_area 0.0
foreach instance $instances {
  lassign [hold_row "instance $instance" [list $instance]] total own row
  set instance_area [expr {$instance_area + $total}]
  puts [format "FIGURE hold_area_um2:%s %.1f" $instance $total]
}
foreach {level names} {gmpd_port {u_port0 u_port1 u_port2 u_port3} gmpd_top top} {
  lassign [hold_row "level $level" $names] total own row
  puts [format "FIGURE hold_area_pct:%s %.2f" $level [expr {100.0 * $total / $own}]]
  foreach class $order {
    puts [format "FIGURE hold_area_pct:%s:%s %.2f" $level $class [expr {100.0 * [dict get $row $class] / $own}]]
  }
}
if {abs($instance_area - $hold_area) > 0.001} {
  puts [format "ERROR split: the instances hold %.3f um2, the hold cells %.3f um2" $instance_area $hold_area]
  incr errors
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "FIGURE hold_area_um2 %.1f" $hold_area]
puts [format "FIGURE hold_area_pct %.2f" $share]
if {$errors} {
  puts [format "VERDICT hold_buffers FAIL: %d errors in the split of %d hold cells (%.2f%% of the standard-cell area)" \
    $errors [llength $hold_cells] $share]
  exit 1
}
if {$share > $limit} {
  puts [format "VERDICT hold_buffers FAIL: %.2f%% of the standard-cell area, over the specification's %s%%" $share $limit]
  exit 1
}
puts [format "VERDICT hold_buffers PASS: %.2f%% of the standard-cell area, at most %s%%" $share $limit]
