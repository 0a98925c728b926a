# bad input: west_valid moved to the north edge in the group table's column, on M5
# expected: FAIL pin sides: 172 signal pins, 1 off .*west_valid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set table [[$block findInst u_fanout.u_group_table.u_macro] getBBox]
set bterm [$block findBTerm west_valid]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set x [expr {[$table xMin] + round(2.016 * $dbu)}]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M5] $x [expr {[$die yMax] - $dbu}] [expr {$x + 24}] [$die yMax]
$bpin setPlacementStatus PLACED
