# bad input: eight buffers put in front of the clock pin of one eligibility flag
# expected: FAIL elig_arb skew: .* at u_elig_arb\.eligible\[0\]_reg/CLK\), limit
if {$::part ne "mcs"} return
set block [ord::get_db_block]
set flop [$block findInst {u_elig_arb.eligible\[0\]_reg}]
if {$flop eq "NULL"} {
  error "u_elig_arb.eligible\[0\]_reg not found"
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
set location [$flop getLocation]
$clock_pin disconnect
for {set stage 0} {$stage < 8} {incr stage} {
  set inst [odb::dbInst_create $block $buffer detour_buffer_$stage]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block detour_net_$stage]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
