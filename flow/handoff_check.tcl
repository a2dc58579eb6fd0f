# port groups' worst slack and the partitions' clock pin arrivals, timed on
# the hand-off views as an integrator reads them

source flow/platform.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(HANDOFF_DIR)

set corners {slow fast}
define_corners {*}$corners
suppress_msg 1212
foreach corner $corners {
  foreach lib [cell_libraries $corner {R L SL}] {
    read_liberty -corner $corner $lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
  if {$level eq "gmpd_top"} {
    read_liberty -corner $corner $::env(PARTITION_DIR)/gmpd_port_$corner.lib
  }
}
read_verilog $views/$level.v
link_design $level
set spef [glob $views/${level}_*.spef]
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $views/${level}_$mode.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# worst slack of each port group, setup at SS and hold at FF
set groups(gmpd_port) {
  line_in {line_data* line_valid line_sof} from
  line_out {line_lock line_slip} to
  switch_in {sw_credit_valid sw_credit_trib*} from
  switch_out {sw_data* sw_valid sw_trib* sw_ready} to
  from_top {inc_* cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_live} from
  to_top {st_* ev_* cfg_rvalid cfg_rdata*} to
  scan_in {scan_in*} from
  scan_out {scan_out*} to
  resets {core_rst_n line_rst_n} from
}
set groups(gmpd_top) {
  line_in {line*_data* line*_valid line*_sof} from
  line_out {line?_lock line?_slip} to
  switch_in {sw*_credit_*} from
  switch_out {sw?_data* sw?_valid sw?_trib* sw?_ready} to
  apb_in {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} from
  apb_out {apb_prdata* apb_pready apb_pslverr apb_irq} to
  scan_in {scan_in*} from
  scan_out {scan_out*} to
  resets {core_rst_n apb_rst_n line*_rst_n} from
}
foreach {group patterns side} $groups($level) {
  set ports [get_ports $patterns]
  set figures {}
  foreach {check corner code} {max slow SS min fast FF} {
    set worst ""
    foreach path [find_timing_paths -$side $ports -path_delay $check -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend figures [expr {$worst eq "" ? "$code untimed" : [format "%s %s %+.1f ps" \
      [expr {$check eq "max" ? "setup" : "hold"}] $code $worst]}]
  }
  puts "FIGURE port_slack $mode $group ([llength $ports] ports): [join $figures {, }]"
}

# Clock arrival at the partitions' clock pins, from the top's clock ports
# (late, rising edge). The partition's Liberty counts the rest of the tree.
if {$level eq "gmpd_top"} {
  source /opt/signoff/sdc.tcl
  foreach pin [lsort [lmap one [get_pins {u_port*/core_clk u_port*/line_clk}] { get_full_name $one }]] {
    set arrivals [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise max]
    set figures {}
    foreach corner $corners {
      dict for {key time} $arrivals {
        lassign $key clock at edge
        if {$at eq $corner && $edge eq "rise"} {
          lappend figures [format "%s %.1f ps" [dict get {slow SS fast FF} $corner] [expr {$time * 1e12}]]
        }
      }
    }
    puts "FIGURE clock_pin_arrival $pin from $clock: [join $figures {, }]"
  }
}
