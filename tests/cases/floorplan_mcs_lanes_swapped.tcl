# bad input: lanes 2 and 3 change places, each keeping its orientation
# expected: FAIL lane 2 place: north row, flush with the core edge, column 3 of 4
set block [ord::get_db_block]
set lane_2 [$block findInst {g_lane\[2\].u_lane}]
set lane_3 [$block findInst {g_lane\[3\].u_lane}]
set location_2 [$lane_2 getLocation]
set location_3 [$lane_3 getLocation]
foreach lane [list $lane_2 $lane_3] {
  $lane setPlacementStatus PLACED
}
$lane_2 setLocation {*}$location_3
$lane_3 setLocation {*}$location_2
foreach lane [list $lane_2 $lane_3] {
  $lane setPlacementStatus FIRM
}
