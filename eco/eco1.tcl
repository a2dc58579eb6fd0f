source flow/stage.tcl

read_db $::env(START_DB)
read_timing_libraries {slow fast typical}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_derates
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]

# registers by their RTL names
# The database escapes the brackets of flattened names, and the keys here
# drop the escapes.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [string map {\\ ""} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    puts "ERROR: no register $name in the start database"
    exit 1
  }
  return [dict get $registers $name]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A new cell starts at the centre of the cells that it joins, and the
# detailed placer moves it to the nearest free sites.
set eco_cells {}
proc add_cell {master name connections near} {
  global db block eco_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1_$name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lassign [centre $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend eco_cells $inst
  return $inst
}

# Nets get their own suffix, since a net with an instance's name makes the
# SPEF reader take the net's nodes for that instance's pins (STA-1652).
proc add_net {name} {
  global block
  return [odb::dbNet_create $block eco1_${name}_net]
}

# ASAP7's flops drive QN alone, and an SDFHx1 drives it weakly. Every
# register that the new logic reads gets an inverter beside it, which adds
# one small load to the register's own paths and gives the true value.
proc tap {name} {
  set register [register $name]
  set net [add_net tap_[string map {. _ [ _ ] ""} $name]]
  add_cell INVx1_ASAP7_75t_R tap_[string map {. _ [ _ ] ""} $name] \
    [list A [[$register findITerm QN] getNet] Y $net] [list $register]
  return $net
}

# write data of the error SRAM
# ram_write_data[1] is bits 64 to 127 of the flattened register. Each bit
# must reach the same bit of the error SRAM's write data through buffers or
# inverters, which is checked before any change.
set error_ram [$block findInst u_counters.u_error_ram.u_macro]
proc source_register {iterm} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    set inst [$driver getInst]
    if {[$inst findITerm QN] ne "NULL"} {
      return [string map {\\ ""} [$inst getName]]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
for {set bit 0} {$bit < 64} {incr bit} {
  set found [source_register [$error_ram findITerm "wd_in\[$bit\]"]]
  if {![string match "u_counters.ram_write_data\\\[[expr {64 + $bit}]\\\]\$*" $found]} {
    puts "ERROR: error SRAM write data bit $bit comes from '$found'"
    exit 1
  }
}

# slack at the write data before the change, from release 1.0's extraction
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(START_SPEF)
}
set data_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend data_pins [get_pins "[[register u_counters.ram_write_data\[[expr {64 + $bit}]\]] getName]/D"]
}
report_checks -to $data_pins -path_delay max -scenes slow -group_path_count 4 -format end \
  > $build/reports/5_eco1_before.txt
report_checks -to $data_pins -path_delay min -scenes fast -group_path_count 4 -format end \
  >> $build/reports/5_eco1_before.txt

# The router starts from the routed wires, and only the nets that the change
# touches are routed again. The fill goes first, so that its sites are free.
remove_fillers
global_route -start_incremental

# flush pipeline stage 3, reset and clear walk
set valid [tap u_counters.valid3]
set ram [tap u_counters.ram3]
set walk [tap u_sram_clear.walk_active]
set reset [tap u_core_reset_sync.reset_chain\[1\]]
set kind {}
for {set bit 0} {$bit < 3} {incr bit} {
  lappend kind [tap u_counters.kind3\[$bit\]]
}
set count {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend count [tap u_counters.count3\[$bit\]]
}
set data {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend data [tap u_counters.data3\[$bit\]]
}
set stage3 [lmap name {valid3 ram3 kind3[0] kind3[1] kind3[2]} { register u_counters.$name }]

# an error write-back: a valid stage 3 on the error SRAM, outside reset and
# the clear walk
set pending_n [add_net pending_n]
add_cell NAND2x1_ASAP7_75t_R pending_n [list A $valid B $ram Y $pending_n] $stage3
set write_back [add_net write_back]
add_cell NOR3x1_ASAP7_75t_R write_back [list A $pending_n B $walk C $reset Y $write_back] $stage3

# the kind's false bits
set kind_n {}
for {set bit 0} {$bit < 3} {incr bit} {
  set net [add_net kind_n_$bit]
  add_cell INVx1_ASAP7_75t_R kind_n_$bit [list A [lindex $kind $bit] Y $net] $stage3
  lappend kind_n $net
}

# fields: CRC-8, CRC-5, overflow, underflow, with their event kinds
set field_kinds {2 3 4 5}
for {set field 0} {$field < 4} {incr field} {
  set low [expr {16 * $field}]
  set field_registers {}
  for {set bit $low} {$bit < $low + 16} {incr bit} {
    lappend field_registers [register u_counters.data3\[$bit\]] \
      [register u_counters.ram_write_data\[[expr {64 + $bit}]\]]
  }

  # kind match
  set code [lindex $field_kinds $field]
  set literals {}
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend literals [expr {($code >> $bit) & 1 ? [lindex $kind $bit] : [lindex $kind_n $bit]}]
  }
  set match [add_net match_$field]
  add_cell AND3x1_ASAP7_75t_R match_$field \
    [list A [lindex $literals 0] B [lindex $literals 1] C [lindex $literals 2] Y $match] $field_registers

  # carry of the low byte into bit 8, as a ripple of majority gates
  set carry [add_net carry_${field}_1]
  add_cell AND2x2_ASAP7_75t_R carry_${field}_1 \
    [list A [lindex $count 0] B [lindex $data $low] Y $carry] $field_registers
  for {set bit 1} {$bit < 8} {incr bit} {
    set next [add_net carry_${field}_[expr {$bit + 1}]]
    add_cell MAJx2_ASAP7_75t_R carry_${field}_[expr {$bit + 1}] \
      [list A [lindex $count $bit] B [lindex $data [expr {$low + $bit}]] C $carry Y $next] $field_registers
    set carry $next
  }

  # high byte all ones
  set high {}
  foreach quarter {0 1} {
    set net [add_net high_${field}_$quarter]
    set first [expr {$low + 8 + 4 * $quarter}]
    add_cell AND4x1_ASAP7_75t_R high_${field}_$quarter \
      [list A [lindex $data $first] B [lindex $data [expr {$first + 1}]] \
        C [lindex $data [expr {$first + 2}]] D [lindex $data [expr {$first + 3}]] Y $net] $field_registers
    lappend high $net
  }

  # saturate: a write-back of this kind whose sum carries out of bit 15
  set saturate [add_net saturate_$field]
  add_cell AND5x1_ASAP7_75t_R saturate_$field \
    [list A $write_back B $match C [lindex $high 0] D [lindex $high 1] E $carry Y $saturate] $field_registers
  set saturate_buffered [add_net saturate_buffered_$field]
  add_cell BUFx4_ASAP7_75t_R saturate_buffer_$field [list A $saturate Y $saturate_buffered] $field_registers

  # Every bit of the field is forced to one ahead of its register. The OR
  # gates are SLVT, because the sum's carry path into the register had 30 ps
  # of setup slack at SS in release 1.0.
  for {set bit $low} {$bit < $low + 16} {incr bit} {
    set flop [register u_counters.ram_write_data\[[expr {64 + $bit}]\]]
    set data_pin [$flop findITerm D]
    set sum [$data_pin getNet]
    set forced [add_net write_data_$bit]
    $data_pin disconnect
    $data_pin connect $forced
    add_cell OR2x2_ASAP7_75t_SL write_data_$bit [list A $sum B $saturate_buffered Y $forced] \
      [list $flop [[$sum getFirstOutput] getInst]]
  }
}
puts "eco1: [llength $eco_cells] cells added"

# placement: only the new cells move
set new_names {}
foreach inst $eco_cells {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# routing of the touched nets
set rerouted {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/5_eco1_congestion.rpt
detailed_route -output_drc $build/reports/5_eco1_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  puts "ERROR: nets left unrouted"
  exit 1
}
global_connect
write_stage 5_eco1

# extraction in a session of its own, as in the flow's own ECO stage
exec env EXTRACT_DB=$build/5_eco1.odb EXTRACT_SPEF=$build/5_eco1.spef \
  openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) -log $build/logs/5_eco1_extract.log \
  flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/5_eco1.spef
}

# The write-data paths of both SRAMs that still miss 10 ps of setup slack at
# SS get SLVT cells, which keep the footprint and pins, so no wire changes.
# The traffic fields' sums read the same stage-3 registers as the error
# fields'. The margin covers the difference between this extraction and
# sign-off's.
set write_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend write_pins [get_pins "[[register u_counters.ram_write_data\[$bit\]] getName]/D"]
}
set slvt_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -to $write_pins -path_delay max -scenes slow -slack_max 10.0 \
    -group_path_count 1000 -endpoint_path_count 1]
  puts "eco1: round $round, [llength $paths] write-data endpoints under 10 ps of setup slack"
  if {[llength $paths] == 0} break
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
      set faster [$db findMaster ${stem}SL]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr slvt_swaps
      }
    }
  }
}
puts "eco1: $slvt_swaps cells swapped to SLVT"
write_stage 5_eco1

source flow/stage_report.tcl
stage_report 5_eco1
report_checks -to $data_pins -path_delay max -scenes slow -group_path_count 4 -format end \
  > $build/reports/5_eco1_after.txt
report_checks -to $data_pins -path_delay min -scenes fast -group_path_count 4 -format end \
  >> $build/reports/5_eco1_after.txt
