# bad input: a tenth scan input, as if a chain had been split
# expected: FAIL chains: 10 scan_in ports
set block [ord::get_db_block]
set net [odb::dbNet_create $block scan_in_spare]
set bterm [odb::dbBTerm_create $net {scan_in[9]}]
$bterm setIoType INPUT
