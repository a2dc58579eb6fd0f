source flow/stage.tcl

# Global placement weighs nets by setup slack alone, so only the slow corner
# is loaded for it.
set step $::env(PLACE_STEP)
if {$step eq "global"} {
  read_db $build/3_pdn.odb
  read_timing_libraries slow
} else {
  read_db $build/4_place_global.odb
  read_timing_libraries {slow fast}
}
set_dont_use [get_lib_cells $dont_use_cells]
if {$step ne "global"} {
  source flow/scan_stitch.tcl
}

# scan flops, and no synthesis buffers before the placer rebuffers
if {$step eq "global"} {
  source flow/scan.tcl
  remove_buffers
  global_connect
}

# constraints, with every message kept for the checks
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set_derates
set_parasitics
if {$level eq "gmpd_port"} {
  set_routing_layers -signal M2-M5 -clock M4-M5
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

if {$step eq "global"} {
  # About 200 pins of each bank face west on M4, and a placement that packed
  # cells up to their halo left M2 and M4 overflowing there. A 6 um band west
  # of each bank is held to half density during global placement only, since
  # the legalizer's row check fails the taps and end caps inside a blockage.
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set west [ord::dbu_to_microns [$box xMin]]
    create_blockage -max_density 50 -region [list [expr {$west - 6.0}] [ord::dbu_to_microns [$box yMin]] \
      $west [ord::dbu_to_microns [$box yMax]]]
  }
  # The top's strips beside and below the partitions are about 1.2 um of
  # row, wide enough for port buffers but not for a flip-flop. The placer had
  # put 763 cells beside the partitions that the legalizer could not place
  # within reach, and registers below port 3 that the clock tree reached
  # 40 to 60 ps after the others, also when the strips were held to a tenth
  # of their area. They are held to 1% during global placement.
  if {$level eq "gmpd_top"} {
    set core [$block getCoreArea]
    set core_low [ord::dbu_to_microns [$core yMin]]
    set lowest ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "gmpd_port"} continue
      set box [$inst getBBox]
      set low [ord::dbu_to_microns [$box yMin]]
      set high [ord::dbu_to_microns [$box yMax]]
      create_blockage -max_density 1 -region [list [ord::dbu_to_microns [$core xMin]] $low [ord::dbu_to_microns [$box xMin]] $high]
      create_blockage -max_density 1 -region [list [ord::dbu_to_microns [$box xMax]] $low [ord::dbu_to_microns [$core xMax]] $high]
      if {$lowest eq "" || $low < $lowest} {
        set lowest $low
      }
    }
    create_blockage -max_density 1 -region [list [ord::dbu_to_microns [$core xMin]] $core_low [ord::dbu_to_microns [$core xMax]] $lowest]
  }
  global_placement -timing_driven -density 0.56
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  source flow/checks.tcl
  write_stage 4_place_global
  exit
}

# port buffers and electrical repair, RVT and LVT only
estimate_parasitics -placement
buffer_ports -inputs -outputs
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
repair_design

# setup repair, where SLVT may come in
unset_dont_use $slvt
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# legal placement
# Global placement left the top's APB reset synchronizer over a partition,
# further from a row than the legalizer's default reach of about 27 um, so the
# reach is widened to clear a partition's height.
detailed_placement -max_displacement {60 80}
optimize_mirroring
global_connect
check_placement -verbose
write_stage 4_place

source flow/report.tcl
