# bad input: the 200th flop of chain 5 is clocked by fab_clk
# expected: FAIL chain 5 clock: .*fab_clk 1,
set clock_input [[chain_flop 5 200] findITerm CLK]
$clock_input disconnect
$clock_input connect [[$block findBTerm fab_clk] getNet]
