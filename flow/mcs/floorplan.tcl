source flow/mcs/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

read_timing_libs SS
read_physical_views
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by role
set head_arrays {}
set lanes {}
set group_table {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_head_(uc0|mc|uc1)\.u_macro$} $name]} {
    lappend head_arrays $inst
  } elseif {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane$} $name -> lane]} {
    lappend lanes [list $lane $inst]
  } elseif {$name eq "u_fanout.u_group_table.u_macro"} {
    set group_table $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $head_arrays] != 3 || $group_table eq "" || [llength $lanes] != 8} {
  error "expected 3 head-state arrays, a group table and 8 lanes"
}

# outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

lassign [synthesized_areas] cell_area macro_area
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros and lanes %.1f um2, %.1f%% of the core at synthesis" \
  $die_width $die_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# origins sit on the 48 nm grid of the M4 and M5 tracks, so that every macro and lane pin lies on a track
proc place_macro_at {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {round(0.048 * $dbu)}]
  set x [expr {round($x * $dbu / $grid) * $grid}]
  set y [expr {round($y * $dbu / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# lanes
# lanes 0 to 3 take the north row, mirrored about X so that their pins face the centre band, and
# lanes 4 to 7 the south row; neighbours are mirrored about Y, and the group table's column parts
# the two pairs of each row. an origin mirrored about Y still lands on the grid, because the lane's
# width is 24 nm off it and the pair gap makes that up.
lassign [macro_size [lindex $lanes 0 1]] lane_width lane_height
set pair_step [expr {$lane_width + $lane_gap}]
set east_pair [expr {$lane_east_limit - 2 * $pair_step + $lane_gap}]
set columns [list $lane_west [expr {$lane_west + $pair_step}] $east_pair [expr {$east_pair + $pair_step}]]
set north_y [expr {$core_top - $lane_height}]
foreach entry $lanes {
  lassign $entry lane inst
  set column [expr {$lane % 4}]
  set north [expr {$lane < 4}]
  set flipped [expr {$column % 2}]
  set orient [lindex {R0 MY MX R180} [expr {$flipped + 2 * $north}]]
  place_macro_at $inst [lindex $columns $column] [expr {$north ? $north_y : $core_bottom}] $orient
}
set band_bottom [expr {$core_bottom + $lane_height}]
set band_top $north_y
set group_column_left [expr {[lindex $columns 1] + $lane_width}]
set group_column_right [lindex $columns 2]
puts [format "floorplan: lanes %.3f x %.3f um, centre band %.2f um tall, group column %.2f um wide" \
  $lane_width $lane_height [expr {$band_top - $band_bottom}] [expr {$group_column_right - $group_column_left}]]

# head-state column at the west edge, pins facing east; the multicast array stands in the band and
# the unicast arrays above and below it
set mc [$block findInst u_head_mc.u_macro]
set uc0 [$block findInst u_head_uc0.u_macro]
set uc1 [$block findInst u_head_uc1.u_macro]
set band_centre [expr {($band_bottom + $band_top) / 2}]
set mc_height [lindex [macro_size $mc] 1]
set uc_height [lindex [macro_size $uc0] 1]
set spacing [expr {2 * $macro_halo + 0.54}]
place_macro_at $mc $core_left [expr {$band_centre - $mc_height / 2}] MY
place_macro_at $uc0 $core_left [expr {$band_centre - $mc_height / 2 - $spacing - $uc_height}] MY
place_macro_at $uc1 $core_left [expr {$band_centre + $mc_height / 2 + $spacing}] MY

# group table in the north row's middle column, on the band with its pins facing east toward fanout;
# credit_intake and the north pins take the column above it
lassign [macro_size $group_table] group_width group_height
place_macro_at $group_table [expr {$group_column_left + 0.5}] $band_top MY

# pins
# west pins on M6, which crosses the head-state arrays into the band; east pins in the band; north
# pins above the group table; clocks, resets and scan in the south row's middle column
set west_pins {}
set east_pins {}
set north_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -glob -- $name {
    west_* { lappend west_pins $name }
    east_* { lappend east_pins $name }
    north_* { lappend north_pins $name }
    default { lappend south_pins $name }
  }
}
set_io_pin_constraint -pin_names [lsort -dictionary $west_pins] -region left:$band_bottom-$band_top -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $east_pins] -region right:$band_bottom-$band_top -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $north_pins] -region top:$group_column_left-$group_column_right -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $south_pins] -region bottom:$group_column_left-$group_column_right -group -order
place_pins -hor_layers M6 -ver_layers M5 -corner_avoidance 2 -min_distance 0.128

# rows around the macros, taps
# rows stop a full keep-out short of every SRAM side, so no cell lands in front of their pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pin_keepout -halo_width_y $macro_halo

save_stage floorplan
