# bad input: the multicast head-state array turned to R0, its pins against the west edge
# expected: FAIL macro u_head_mc.u_macro placed: PLACED R0
set array [[ord::get_db_block] findInst u_head_mc.u_macro]
$array setPlacementStatus PLACED
$array setOrient R0
