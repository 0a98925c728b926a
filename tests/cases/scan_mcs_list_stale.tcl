# bad input: flops 40 and 41 of chain 0 change places in the chain
# expected: FAIL chain 0 list: .* first difference at position 41
source tests/lib/damage.tcl
swap_chain_flops 0 40
