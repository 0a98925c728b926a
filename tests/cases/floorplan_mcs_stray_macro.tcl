# bad input: a fourth head-state array that the floorplan has no place for
# expected: FAIL macro u_head_spare.u_macro role: no place
set block [ord::get_db_block]
set array [odb::dbInst_create $block [[ord::get_db] findMaster fakeregfile_64x64] u_head_spare.u_macro]
$array setOrient MY
$array setLocation 0 0
$array setPlacementStatus FIRM
