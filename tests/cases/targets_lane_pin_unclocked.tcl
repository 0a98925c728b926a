# bad input: lane 3's clock pin left open in the top
# expected: FAIL lane clocks: 8 lanes, 1 without a core_clk arrival at their clock pin \(g_lane
if {$::part ne "mcs"} return
[[[ord::get_db_block] findInst {g_lane\[3\].u_lane}] findITerm clock] disconnect
