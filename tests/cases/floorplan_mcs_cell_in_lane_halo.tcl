# bad input: one scan flop moved half a micron in front of lane 5's pin edge
# expected: FAIL lane 5 keep-out: 1 cells within
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst {g_lane\[5\].u_lane}] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + round(0.4 * $dbu)}]
    set moved $inst
    break
  }
}
if {![info exists moved]} {
  error "no scan flop to move"
}
