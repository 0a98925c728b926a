# bad input: a second scan input on the lane
# expected: FAIL chains: scan inputs scan_in scan_in_spare
set block [ord::get_db_block]
set net [odb::dbNet_create $block scan_in_spare]
set bterm [odb::dbBTerm_create $net scan_in_spare]
$bterm setIoType INPUT
