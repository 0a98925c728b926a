# bad input: the last 20 flops of chain 7 hung at the end of chain 4
# expected: FAIL balance: core_clk chains of [0-9]+ to [0-9]+ top flops after a lane
source tests/lib/damage.tcl
move_chain_tail 7 4 20
