# Every flip-flop becomes its scan twin before timing is judged. The flow's
# scan_replace crashes on this kit, so the swap is made in the database. SE is
# on scan_en and SI is tied low until the chains are stitched. The plain
# stages of the reset synchronizers stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_in_tie]
set scan_low [odb::dbNet_create $block scan_in_low]
[$tie findITerm L] connect $scan_low

set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[scan_twin $name] ne $name && ![string match *.reset_chain* [$inst getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set swapped [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$swapped findITerm $pin] connect $net
    }
  }
  [$swapped findITerm SE] connect $scan_enable
  [$swapped findITerm SI] connect $scan_low
}
puts "scan: [llength $flops] flip-flops swapped to scan twins"
