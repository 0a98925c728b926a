# bad input: the first unicast head-state array moved 10.8 um east of the west edge
# expected: FAIL macro u_head_uc0.u_macro west edge: 10\.8[0-9]* um
set block [ord::get_db_block]
set array [$block findInst u_head_uc0.u_macro]
set location [$array getLocation]
$array setPlacementStatus PLACED
$array setLocation [expr {[lindex $location 0] + round(10.8 * [$block getDbUnitsPerMicron])}] [lindex $location 1]
$array setPlacementStatus FIRM
