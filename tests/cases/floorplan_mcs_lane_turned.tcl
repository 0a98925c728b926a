# bad input: lane 1 left in R0, so its pins face the north edge instead of the centre band
# expected: FAIL lane 1 orient: R0 PLACED, planned R180
set lane [[ord::get_db_block] findInst {g_lane\[1\].u_lane}]
if {$lane eq "NULL"} {
  error "lane 1 not found"
}
$lane setPlacementStatus PLACED
$lane setOrient R0
