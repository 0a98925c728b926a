# bad input: a floorplan record of the lane's core sized at 60% from the synthesized cells
# expected: FAIL lane utilization: 60\.0% of the core at the floorplan
if {$::part ne "lane"} return
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bank 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set bank [expr {$bank + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set handle [file tempfile log_file]
set ::env(TARGETS_LANE_FLOORPLAN_LOG) $log_file
puts $handle [format "floorplan: %.3f x %.3f um, cells %.1f um2, bank %.1f um2, 60.0%% of the core at synthesis" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {0.60 * $core_area - $bank}] $bank]
close $handle
