set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# libraries
# LVT comes first, so flops, the ICG and clock buffers are LVT, and abc may pick RVT or SLVT logic by delay.
set vt_flavours {L R SL}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the fractional drives crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# synthesis
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}
set tie_separation 0.5
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set slvt_share_max 0.25

# repair
set max_fanout 12

# rows and tracks
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# M1 carries the cell pins and rails, so signal routing starts on M2
set min_route_layer M2

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5

# fill
# the placer fills each gap with cells of the threshold voltage beside it, so every flavour is listed
set filler_cells {}
foreach vt $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

proc macro_views {masters} {
  set ::macro_libs {}
  set ::macro_lefs {}
  foreach master $masters {
    lappend ::macro_libs $::lib_dir/$master.lib
    lappend ::macro_lefs $::lef_dir/$master.lef
  }
}
