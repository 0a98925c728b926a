# bad input: one flop of chain 1 takes its scan enable from scan_mode
# expected: FAIL scan enable: SE pins by source: .*scan_mode 1,
set enable [[chain_flop 1 50] findITerm SE]
$enable disconnect
$enable connect [[[ord::get_db_block] findBTerm scan_mode] getNet]
