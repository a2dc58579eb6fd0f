source flow/stage.tcl

read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "gmpd_port"} {
  # standard-cell grid, pins on the M5 straps
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
  add_pdn_connect -grid core -layers {M1 M2}
  # There are no M4 straps: beside one, the M2 to M5 stacks of five rows
  # find no room, and those rails float (PDN-0179).
  add_pdn_connect -grid core -layers {M2 M5}

  # macro supply pins are M4 rails, crossed by the core grid's M5 straps
  define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_32x46 fakeregfile_128x64} -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid macros -layers {M4 M5}
} else {
  set block [ord::get_db_block]
  set core_low [ord::dbu_to_microns [[$block getCoreArea] yMin]]

  # partition pin bands, on the edge toward the top region
  set pin_bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gmpd_port"} {
      continue
    }
    set box [$inst getBBox]
    set south {}
    set north {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin yMin] == [$box yMin]} {
        lappend south [$pin yMax]
      } elseif {[$pin yMax] == [$box yMax]} {
        lappend north [$pin yMin]
      }
    }
    if {[llength $south] > 0} {
      set band [list south [$box yMin] [tcl::mathfunc::max {*}$south]]
    } elseif {[llength $north] > 0} {
      set band [list north [tcl::mathfunc::min {*}$north] [$box yMax]]
    } else {
      puts "ERROR: [$inst getName] has no pins on its south or north edge"
      exit 1
    }
    lassign $band edge low high
    set partition $inst
    lappend pin_bands [list [$inst getName] $edge [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
  }
  if {[llength $pin_bands] == 0} {
    puts "ERROR: no gmpd_port partition in the top"
    exit 1
  }

  # M6 pair placement
  # An M6 strap beside a pin band leaves the router no track to drop onto the
  # pins, the only way into an edge that abuts another partition (at ten
  # tributaries port_scan_in[14] shorted to one 0.036 um from u_port0's pins).
  # The offset is kept unless a pair comes within four M6 tracks of a band,
  # and is then moved to the one with the most room.
  set m6_width 0.544
  set m6_spacing 0.4
  set m6_pitch 5.4
  set m6_offset 2.0
  set strap_clearance 0.256

  proc m6_clearance {offset} {
    global pin_bands core_low m6_width m6_spacing m6_pitch
    set clearance inf
    foreach band $pin_bands {
      lassign $band name edge low high
      set first [expr {$core_low + $offset - $m6_width / 2}]
      set index [expr {floor(($low - $first) / $m6_pitch)}]
      foreach step {-1 0 1} {
        set pair_low [expr {$first + ($index + $step) * $m6_pitch}]
        set pair_high [expr {$pair_low + 2 * $m6_width + $m6_spacing}]
        set gap [expr {max($low - $pair_high, $pair_low - $high)}]
        set clearance [expr {min($clearance, $gap)}]
      }
    }
    return $clearance
  }

  if {[m6_clearance $m6_offset] < $strap_clearance} {
    set best_offset $m6_offset
    set best_clearance [m6_clearance $m6_offset]
    for {set step 0} {$step * 0.004 < $m6_pitch} {incr step} {
      set offset [expr {$step * 0.004}]
      set clearance [m6_clearance $offset]
      if {$clearance > $best_clearance + 1e-6 || ($clearance > $best_clearance - 1e-6
          && abs($offset - $m6_offset) < abs($best_offset - $m6_offset))} {
        set best_offset $offset
        set best_clearance $clearance
      }
    }
    set m6_offset [format %.3f $best_offset]
  }
  puts "pdn: M6 offset $m6_offset um, [format %.3f [m6_clearance $m6_offset]] um clear of the pin bands"

  # standard-cell grid, mesh on M8 and M9 with pins on M9
  # M6 and M7 carry straps of their own between M5 and M8. A direct M5 to M8
  # stack left M6 pads as tall as the M8 strap, over the deck's 640 nm M6
  # width, and M7 pads as narrow as the M5 strap, short of the V7 enclosure.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
  # M6 and M7 at half the M8 and M9 pitch: at 10.8 um the partitions' M5
  # pins, which only the M6 straps feed, read 2.14% of static drop on VDD at
  # u_port2 against the top's 2% (run top-route-3).
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.4 -pitch 5.4 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  # The default via arrays of V5 to V8 break the deck's cut spacing, so
  # their pitch is widened.
  add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # partitions are fed from the M6 straps onto their M5 pins
  # pdngen keeps the core's M5 straps out of a partition's halo, which left
  # the top region's outermost rails, 0.012 and 0.054 um from the halos, fed
  # only at the die edges (4.84% of static drop at ten tributaries, run
  # t10-signoff-2). PARTITION_PIN_EDGE_HALO sets the halo on the pin edge,
  # which pdngen takes in the master's frame as its south side.
  if {[info exists ::env(PARTITION_PIN_EDGE_HALO)]} {
    set halo [$partition getHalo]
    set halo_x [ord::dbu_to_microns [$halo xMin]]
    set halo_y [ord::dbu_to_microns [$halo yMax]]
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells gmpd_port \
      -halo [list $halo_x $::env(PARTITION_PIN_EDGE_HALO) $halo_x $halo_y]
  } else {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells gmpd_port
  }
  add_pdn_connect -grid partitions -layers {M5 M6} -cut_pitch {0.078 0.078}

  # SRAM supply pins are M4 rails, crossed by the core grid's M5 straps
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid srams -layers {M4 M5}
}

pdngen

# every supply must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# M6 clearance at the pin bands
if {$level eq "gmpd_top"} {
  set report [open $build/reports/3_pdn_straps.txt w]
  puts $report "partition edge pin_band_um nearest_m6_um clearance_um"
  set failed 0
  foreach band $pin_bands {
    lassign $band name edge low high
    set nearest ""
    set clearance inf
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          set box_low [ord::dbu_to_microns [$box yMin]]
          set box_high [ord::dbu_to_microns [$box yMax]]
          set gap [expr {max($low - $box_high, $box_low - $high)}]
          if {$gap < $clearance} {
            set clearance $gap
            set nearest "$net $box_low-$box_high"
          }
        }
      }
    }
    if {$nearest eq ""} {
      puts "ERROR: no M6 strap in the grid"
      exit 1
    }
    puts $report [format "%s %s %.3f-%.3f %s %.3f" $name $edge $low $high [string map {" " :} $nearest] $clearance]
    if {$clearance < $strap_clearance} {
      puts "ERROR: an M6 strap ($nearest) lies [format %.3f $clearance] um from the pins of $name, under $strap_clearance um"
      set failed 1
    }
  }
  close $report
  if {$failed} {
    exit 1
  }
}

write_stage 3_pdn
