set design mcs_top
set build_dir build/mcs
if {[info exists ::env(MCS_BUILD_DIR)]} {
  set build_dir $::env(MCS_BUILD_DIR)
}
set threads 8
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# sources
set rtl_files [concat rtl/mcs_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/mcs_pkg.sv]]]
set sdc_func {constraints/mcs_func.sdc constraints/mcs_crossings.sdc}
set sdc_shift {constraints/mcs_shift.sdc constraints/mcs_crossings.sdc}

# libraries
# LVT comes first, so flops, the ICG and clock buffers are LVT, and abc may pick RVT or SLVT logic by delay.
set vt_flavours {L R SL}
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the fractional drives crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# synthesis
set clock_period_ps 1111
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}
# inputs that get a buffer at the pin in the place stage; the data inputs keep their straight path to
# the port registers, whose hold the tree and its repair look after
set buffered_inputs {fab_rst_n scan_in*}
set tie_separation 0.5
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set slvt_share_max 0.25

# floorplan
set site asap7sc7p5t
set utilization 0.52
set aspect 0.5
set core_margin 1.08
set pin_keepout 4.0
set macro_halo 1.0
set eco_width 3.24
set eco_height 2.16
set north_pin_span 16.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
# M1 carries the cell pins and rails, so signal routing starts on M2.
set min_route_layer M2
set max_route_layer M7
set clock_route_layers M4-M7
set clock_wire_layer M5

# placement
set place_density 0.62
set place_repair_passes 4
set dpl_padding 0

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# each macro clock pin loads 25 fF
set macro_clock_buffer BUFx12_ASAP7_75t_L
# macros are clocked ahead of the registers that launch into them, so that their 50 ps input hold
# costs at most two buffers an input
set macro_clock_lead 40
set macro_clock_tolerance 8
# a gate whose registers arrive more than the tolerance ahead of its enable's registers is moved down the tree
set clock_gate_buffer BUFx4_ASAP7_75t_L
set clock_gate_tolerance 20
set cts_repair_passes 2
set cts_repair_share 20
set cts_repair_iterations 2000
set hold_margin 10

# routing
# the horizontal layers carry the west-to-east buses and overflow first, so M4 and M6 are derated
# least. M2 keeps a larger share free for the rails of every row and for pin access.
set layer_adjustments {M2 0.30 M3 0.25 M4 0.15 M5 0.25 M6 0.15 M7 0.25}
set route_repair_passes 2

# fill
# the placer fills each gap with cells of the threshold voltage beside it, so every flavour is listed
set filler_cells {}
foreach vt $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
