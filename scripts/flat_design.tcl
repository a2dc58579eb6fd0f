source flow/platform.tcl

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ERROR input: $variable is not set"
    exit 1
  }
  set path $::env($variable)
  if {![file isfile $path] || [file size $path] == 0} {
    puts "ERROR input: $variable names $path, which is missing or empty"
    exit 1
  }
  return $path
}

proc input_choice {variable choices} {
  if {![info exists ::env($variable)] || $::env($variable) ni $choices} {
    puts "ERROR input: $variable must be one of $choices"
    exit 1
  }
  return $::env($variable)
}

# taps, end caps, fill and decap have no Liberty view
proc physical_only {cell_name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $cell_name]
}

set corner [input_choice SIGNOFF_CORNER {slow fast}]
set port_netlist [input_file PORT_NETLIST]
set top_netlist [input_file TOP_NETLIST]

# libraries of the corner
suppress_msg 1212
foreach lib [cell_libraries $corner {R L SL}] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  puts "ERROR libraries: times are not in ps"
  exit 1
}

# both levels, linked at the top
if {[catch {
  read_verilog $top_netlist
  read_verilog $port_netlist
  link_design gmpd_top
} message]} {
  puts "ERROR netlist: $message"
  exit 1
}

set partitions {u_port0 u_port1 u_port2 u_port3}
foreach name $partitions {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical] || ![llength [get_cells -quiet $name/*]]} {
    puts "ERROR netlist: $name is not a linked gmpd_port"
    exit 1
  }
}

# Every leaf must have a Liberty cell, or its arcs are missing from timing.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  if {[physical_only [get_property $cell ref_name]]} continue
  lappend unknown "[get_full_name $cell] ([get_property $cell ref_name])"
}
if {[llength $unknown]} {
  puts "ERROR netlist: [llength $unknown] instances have no Liberty cell, such as [lrange $unknown 0 2]"
  exit 1
}
puts "design: gmpd_top with 4 x gmpd_port from $top_netlist and $port_netlist, $corner corner"
