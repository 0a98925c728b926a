source flow/mcs/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

read_timing_libs SS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by role
set head_arrays {}
set banks {}
set group_table {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_head_(uc0|mc|uc1)\.u_macro$} $name]} {
    lappend head_arrays $inst
  } elseif {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.(?:[^.]+\.)?u_bank\.u_macro$} $name -> lane]} {
    lappend banks [list $lane $inst]
  } elseif {$name eq "u_fanout.u_group_table.u_macro"} {
    set group_table $inst
  } else {
    error "macro $name has no place in the floorplan"
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $head_arrays] != 3 || $group_table eq "" || [llength $banks] ni {4 8}} {
  error "expected 3 head-state arrays, a group table and 4 or 8 banks"
}

# core size from the synthesized cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.270
set core_width [expr {round(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_width * $aspect / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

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

# macro origins sit on the 48 nm grid of the M4 and M5 tracks, so that every macro pin lies on a track,
# and a macro flush with a core edge is moved inward by less than a grid step.
proc place_macro_at {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {round(0.048 * $dbu)}]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {round($x * $dbu / $grid) * $grid}]
  set y [expr {round($y * $dbu / $grid) * $grid}]
  while {$x < [$core xMin]} { incr x $grid }
  while {$y < [$core yMin]} { incr y $grid }
  while {$x + [$master getWidth] > [$core xMax]} { incr x -$grid }
  while {$y + [$master getHeight] > [$core yMax]} { incr y -$grid }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# head-state column at the west edge, pins facing east
set column_height 0.0
foreach inst $head_arrays {
  set column_height [expr {$column_height + [lindex [macro_size $inst] 1]}]
}
set column_gap [expr {($core_height - $column_height) / ([llength $head_arrays] - 1)}]
if {$column_gap < 0} {
  error "the head-state column needs $column_height um, the core is $core_height um tall"
}
set y $core_bottom
foreach role {uc0 mc uc1} {
  set inst [$block findInst u_head_$role.u_macro]
  lassign [macro_size $inst] width height
  place_macro_at $inst $core_left $y MY
  set y [expr {$y + $height + $column_gap}]
}
set column_right [expr {$core_left + [lindex [macro_size $inst] 0]}]

# bank pairs stand back to back, the even bank facing west (R0) and the odd one east (MY), so each lane
# owns the channel on its bank's pin side. the first half of the lanes takes the north row.
set pair_centres {0.27 0.77}
set lanes_per_row [expr {[llength $banks] / 2}]
foreach entry $banks {
  lassign $entry lane inst
  lassign [macro_size $inst] width height
  set row [expr {$lane < $lanes_per_row ? "north" : "south"}]
  set pair [expr {($lane % $lanes_per_row) / 2}]
  set centre [expr {$core_left + [lindex $pair_centres $pair] * $core_width}]
  set y [expr {$row eq "north" ? $core_top - $height : $core_bottom}]
  if {$lane % 2 == 0} {
    place_macro_at $inst [expr {$centre - $width}] $y R0
    set partner_right [expr {double([[$inst getBBox] xMax]) / $dbu}]
  } else {
    # the bank width is off the 48 nm grid, so the partner steps up to the next grid point
    place_macro_at $inst [expr {ceil($partner_right / 0.048) * 0.048}] $y MY
  }
}

# group table in the north row at the middle, pins facing east toward fanout
lassign [macro_size $group_table] width height
set group_x [expr {$core_left + 0.5 * $core_width}]
place_macro_at $group_table $group_x [expr {$core_top - $height}] MY

# pins
# data pins follow their interface's edge. the north pins sit just west of the group table, beside credit_intake.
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
set north_from [expr {$group_x - $north_pin_span}]
set_io_pin_constraint -pin_names [lsort -dictionary $west_pins] -region left:* -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $east_pins] -region right:* -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $north_pins] -region top:$north_from-$group_x -group -order
set_io_pin_constraint -pin_names [lsort -dictionary $south_pins] -region bottom:* -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 -min_distance 0.2

# rows around the macros, taps
# rows stop a full keep-out short of every macro side, so no cell lands in front of the pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pin_keepout -halo_width_y $macro_halo

# ECO whitespace beside each lane
# each block is a hard placement blockage in the lane's channel, beyond the keep-out, that the ECO script
# removes before it places its cells. it steps outward until it covers no tap or endcap.
proc covers_fixed_cell {block box} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set other [$inst getBBox]
    if {[$other xMax] > [lindex $box 0] && [$other xMin] < [lindex $box 2] &&
        [$other yMax] > [lindex $box 1] && [$other yMin] < [lindex $box 3]} {
      return 1
    }
  }
  return 0
}
set core [$block getCoreArea]
set eco_dx [expr {round($eco_width * $dbu)}]
set eco_dy [expr {round($eco_height * $dbu)}]
set eco_step [expr {round(10 * $site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
foreach entry $banks {
  lassign $entry lane inst
  set bank [$inst getBBox]
  set y [expr {[$core yMin] + ([$bank yMin] + ([$bank getDY] - $eco_dy) / 2 - [$core yMin]) / $row_dbu * $row_dbu}]
  set keepout [expr {round($pin_keepout * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x [expr {[$bank xMin] - $keepout - $eco_step - $eco_dx}]
    set step -$eco_step
  } else {
    set x [expr {[$bank xMax] + $keepout + $eco_step}]
    set step $eco_step
  }
  while {[covers_fixed_cell $block [list $x $y [expr {$x + $eco_dx}] [expr {$y + $eco_dy}]]]} {
    incr x $step
  }
  odb::dbBlockage_create $block $x $y [expr {$x + $eco_dx}] [expr {$y + $eco_dy}]
}

save_stage floorplan
