# bad input: one scan flop moved a micron east of the bank's pin edge
# expected: FAIL macro u_bank.u_macro keep-out: 1 cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst u_bank.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + $dbu}] [expr {[$box yMin] + 8 * round(0.27 * $dbu)}]
    set moved $inst
    break
  }
}
if {![info exists moved]} {
  error "no scan flop to move"
}
