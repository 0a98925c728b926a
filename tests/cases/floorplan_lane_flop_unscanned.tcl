# bad input: one scan flop of the quantum write path put back to a plain flop
# expected: FAIL scan flops: [0-9]+ scan, 1 plain .* 1 plain outside the synchronizers
source tests/lib/damage.tcl
plain_flop *pending*
