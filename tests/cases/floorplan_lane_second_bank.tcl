# bad input: a second bank in the lane, as with NUM_BANKS halved and the banks not resized
# expected: FAIL utilization: 6[0-9]\.[0-9]% of the core at synthesis .* 468 um2 macros
set block [ord::get_db_block]
set bank [odb::dbInst_create $block [[ord::get_db] findMaster fakeregfile_64x64] u_bank_high.u_macro]
$bank setOrient MY
$bank setLocation 1008 28620
$bank setPlacementStatus FIRM
