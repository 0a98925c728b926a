# bad input: lane_full moved to the lane's east edge on M4
# expected: FAIL pin sides: 174 signal pins, 1 off .*lane_full \(M4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bterm [$block findBTerm lane_full]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set y [expr {round(40.032 * $dbu)}]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M4] [expr {[$die xMax] - $dbu}] $y [$die xMax] [expr {$y + 24}]
$bpin setPlacementStatus PLACED
