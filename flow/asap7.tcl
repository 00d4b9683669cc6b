# ASAP7 kit: views, cells and wire values

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# standard cells, three thresholds
set vt_flavours {R L SL}
set slow_libs {}
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend slow_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    lappend fast_libs $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib.gz
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# SRAM macros, typical view only
set macro_masters {fakeram_32x46 fakeregfile_32x46}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Cells kept out of the netlist. The thin cells crowd the pins, DFFHQx4 and
# the asynchronous flops have no scan twin, and the scan flops, clock gates
# and latches come in only by name.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* ICG* SDF*
}

set site asap7sc7p5t
# Macros stand on a grid that keeps their M4 pins on the M4 tracks and their
# edges on the sites and rows (lcm of 0.054 and 0.048, of 0.27 and 0.048).
set macro_grid {0.432 2.160}
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# scan twin of each flop
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# taps along every row
set tap_pitch_um 25
