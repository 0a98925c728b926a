# bad input: one scan flop of elig_arb put back to a plain flop
# expected: FAIL scan flops: .* 1 plain outside the synchronizers .*u_elig_arb\.
source tests/lib/damage.tcl
plain_flop u_elig_arb.*
