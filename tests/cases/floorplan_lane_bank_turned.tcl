# bad input: the bank turned to R0, its pins against the lane's west edge
# expected: FAIL macro u_bank.u_macro placed: PLACED R0
set bank [[ord::get_db_block] findInst u_bank.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient R0
