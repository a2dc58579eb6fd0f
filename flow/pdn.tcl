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
  add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.4 -pitch 5.4 -offset 2.0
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
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells gmpd_port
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

write_stage 3_pdn
