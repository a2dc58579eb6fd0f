set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeregfile_32x46 fakeregfile_128x64 fakeram7_128x64}

# corner names follow the platform's WC and BC lists
set corner_code {slow SS typical TT fast FF}
set vt_tags {R RVT L LVT SL SLVT}

proc cell_libraries {corner vts} {
  global lib_dir corner_code vt_tags
  set code [dict get $corner_code $corner]
  set files {}
  foreach vt $vts {
    set name [dict get $vt_tags $vt]
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${name}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${code}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${code}_nldm_211120.lib.gz
  }
  return $files
}

proc cell_lefs {vts} {
  global platform_dir
  set files {}
  foreach vt $vts {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# the platform bars the xp and x1p cells to ease congestion
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}

# ASAP7's scan flop SDFH has the same QN output as the plain DFFHQN
proc scan_twin {name} {
  regsub {^DFFHQN(x[0-9]+)_ASAP7_75t_} $name {SDFH\1_ASAP7_75t_} twin
  return $twin
}
