# bad input: the 200th flop of the segment clocked from a second clock port
# expected: FAIL chain 0 clock: .*second_clock 1,
set block [ord::get_db_block]
set net [odb::dbNet_create $block second_clock]
set bterm [odb::dbBTerm_create $net second_clock]
$bterm setIoType INPUT
set clock_input [[chain_flop 0 200] findITerm CLK]
$clock_input disconnect
$clock_input connect $net
