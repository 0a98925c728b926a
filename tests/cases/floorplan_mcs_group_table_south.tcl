# bad input: the group table moved down into the south row's middle column
# expected: FAIL macro u_fanout.u_group_table.u_macro north middle: .*outside the north row, between lanes 1 and 2
set block [ord::get_db_block]
set table [$block findInst u_fanout.u_group_table.u_macro]
set location [$table getLocation]
$table setPlacementStatus PLACED
$table setLocation [lindex $location 0] [[$block getCoreArea] yMin]
$table setPlacementStatus FIRM
