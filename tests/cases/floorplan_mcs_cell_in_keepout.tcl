# bad input: one scan flop moved into the keep-out in front of the group table's pins
# expected: FAIL macro u_fanout.u_group_table.u_macro keep-out: 1 cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_fanout.u_group_table.u_macro] getBBox]
set moved 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + $dbu}] [expr {[$box yMin] + 8 * round(0.27 * $dbu)}]
    set moved 1
    break
  }
}
if {!$moved} {
  error "no scan flop to move"
}
