# bad input: the bank raised ten rows off the south edge
# expected: FAIL macro u_bank.u_macro south edge: 2\.718 um
set block [ord::get_db_block]
set bank [$block findInst u_bank.u_macro]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setLocation [lindex $location 0] [expr {[lindex $location 1] + 10 * 270}]
$bank setPlacementStatus FIRM
