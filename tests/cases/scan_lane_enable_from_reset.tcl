# bad input: one flop of the segment takes its scan enable from the lane's reset
# expected: FAIL scan enable: SE pins by source: .*reset 1,
set enable [[chain_flop 0 50] findITerm SE]
$enable disconnect
$enable connect [[[ord::get_db_block] findBTerm reset] getNet]
