# bad input: lane 0 lowered two rows from the north edge
# expected: FAIL lane 0 place: north row, 0\.5[0-9]* um off the core edge
set block [ord::get_db_block]
set lane [$block findInst {g_lane\[0\].u_lane}]
set location [$lane getLocation]
$lane setPlacementStatus PLACED
$lane setLocation [lindex $location 0] [expr {[lindex $location 1] - round(0.54 * [$block getDbUnitsPerMicron])}]
$lane setPlacementStatus FIRM
