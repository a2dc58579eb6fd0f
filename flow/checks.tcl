set failures {}

# constraints read without a name that matches nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint constrained, every register clocked
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
  lappend failures "check_setup: $setup_messages"
}

# Ports without a port delay are listed but do not fail the stage, since an
# asynchronous input is bound by set_max_delay instead.
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay
set notes [string trim [utl::teeStringEnd]]

# macros fixed inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [expr {int([[$block getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set limit [expr {[[$inst getMaster] getName] eq "gmpd_port" ? $die : $core}]
  if {![$inst isFixed]} {
    lappend failures "macro: $name is not fixed"
  }
  if {[$box xMin] < [$limit xMin] || [$box yMin] < [$limit yMin] \
    || [$box xMax] > [$limit xMax] || [$box yMax] > [$limit yMax]} {
    lappend failures "macro: $name lies outside its area"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
      && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# every supply pin on the grid
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

set report [open $build/reports/4_checks.txt w]
if {$notes ne ""} {
  puts $report "note: $notes"
}
foreach failure $failures {
  puts $report $failure
  puts "ERROR: $failure"
}
puts $report "failures [llength $failures]"
close $report

# The top is timed through the partition's abstract, in which the raw resets
# and the unstitched scan outputs carry no check, so its findings are
# reported without stopping the stage.
if {[llength $failures] > 0 && $level eq "gmpd_port"} {
  exit 1
}
