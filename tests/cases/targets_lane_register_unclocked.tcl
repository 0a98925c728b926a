# bad input: one register of the lane with its clock pin left open
# expected: FAIL lane clocks: .* 1 of [0-9]+ lane registers without an arrival
if {$::part ne "lane"} return
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
