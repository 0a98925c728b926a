# bad input: every RVT cell of both levels swapped for its SLVT twin of the same footprint
# expected: FAIL slvt share: ([3-9][0-9]|2[6-9])\.[0-9]% \(
set database [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} {
    $inst swapMaster [$database findMaster $twin]
    incr swapped
  }
}
if {$swapped == 0} {
  error "no RVT cell to swap"
}
