# bad input: flops 40 and 41 of the segment change places
# expected: FAIL chain 0 list: .* first difference at position 40
source tests/lib/damage.tcl
swap_chain_flops 0 40
