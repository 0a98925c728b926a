# bad input: chain 8 ends on the first stage of the read pointer synchronizer, swapped for a scan flop
# expected: FAIL chain 8 synchronizers: 1 .*u_read_pointer_sync.stage1
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && [string match *u_read_pointer_sync.stage1* [$inst getName]]} {
    set synchronizer $inst
    break
  }
}
set name [$synchronizer getName]
set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] ${name}_scan]
foreach pin {CLK D QN} {
  [$scan_flop findITerm $pin] connect [[$synchronizer findITerm $pin] getNet]
}
[$scan_flop findITerm SE] connect [$block findNet scan_en]
odb::dbInst_destroy $synchronizer
$scan_flop rename $name

foreach iterm [[[$block findBTerm scan_out\[8\]] getNet] getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set port_buffer [$iterm getInst]
  }
}
set last_output [[$port_buffer findITerm A] getNet]
[$scan_flop findITerm SI] connect $last_output
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect [[$scan_flop findITerm QN] getNet]
