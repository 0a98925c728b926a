# bad input: the 300th flop of chain 6 left out, its neighbours joined around it
# expected: FAIL coverage: [0-9]+ scan flops, 1 in no chain
set flop [chain_flop 6 300]
set next [chain_flop 6 301]
set before [[$flop findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $before
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$flop findITerm QN] getNet]
