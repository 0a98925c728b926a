# bad input: the 100th flop of the segment takes its own output on SI again, as before stitching
# expected: FAIL chain 0 ends: .* 0 scan loads after
set flop [chain_flop 0 100]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm QN] getNet]
