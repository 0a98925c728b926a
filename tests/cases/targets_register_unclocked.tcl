# bad input: one register of the top with its clock pin left open
# expected: FAIL registers clocked: [0-9]+ registers in the top, 1 on neither
if {$::part ne "mcs"} return
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_west_intake.* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
