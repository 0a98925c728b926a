source flow/lane/setup.tcl
source flow/lib/flow.tcl
set_thread_count $threads

read_timing_libs SS
read_physical_views
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# one row height of margin north and south keeps the outer rails and their vias inside the outline
set width [expr {$block_sites * $site_width}]
set height [expr {($block_rows + 2) * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

lassign [synthesized_areas] cell_area macro_area
puts [format "floorplan: %.3f x %.3f um, cells %.1f um2, bank %.1f um2, %.1f%% of the core at synthesis" \
  $width $height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * ($height - 2 * $row_height))}]]

# bank
# the bank stands at the south edge, which is the die edge in the top's south row, with its pins
# facing east into the block. its origin sits on the 48 nm grid of the M4 and M5 tracks. the M4 pins
# lie on tracks only when the origin's y is on that grid too: on the row edge, 6 nm off, the router
# reached every pin by a via to M5 beside its neighbours', and all 1,605 violations after its third
# iteration stood in the 4 um in front of the bank's pins.
set bank [$block findInst u_bank.u_macro]
if {$bank eq "NULL"} {
  error "floorplan: no bank macro u_bank.u_macro"
}
set grid [expr {round(0.048 * $dbu)}]
set bank_x [expr {round($bank_west_gap * $dbu / $grid) * $grid}]
set bank_y [expr {int(ceil($row_height * $dbu / double($grid))) * $grid}]
$bank setOrient MY
$bank setLocation $bank_x $bank_y
$bank setPlacementStatus FIRM

# pins
# every signal pin sits on the north edge, which faces the top's centre band; the top mirrors the
# north row about X so that its pins face south. the bank's read and write buses enter from below.
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend pins [$bterm getName]
}
set_io_pin_constraint -pin_names [lsort -dictionary $pins] -region top:* -group -order
place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2 -min_distance 0.192

# rows around the bank, taps
# rows stop a full keep-out short of the bank's pin edge, so no cell lands in front of its pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $pin_keepout -halo_width_y $macro_halo

# ECO whitespace
# a hard placement blockage north of the bank's pin corner, where the credit test and the flag
# register land, that the revision B script removes before it places its cells
set core [$block getCoreArea]
set bank_box [$bank getBBox]
set eco_x [expr {[$bank_box xMax] + round($pin_keepout * $dbu) + round(10 * $site_width * $dbu)}]
set eco_y [expr {[$bank_box yMax] + round(4 * $row_height * $dbu)}]
odb::dbBlockage_create $block $eco_x $eco_y [expr {$eco_x + round($eco_width * $dbu)}] \
  [expr {$eco_y + round($eco_height * $dbu)}]

save_stage floorplan
