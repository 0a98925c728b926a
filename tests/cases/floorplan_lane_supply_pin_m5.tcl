# bad input: the lane's VDD pins taken off M6, leaving its M1 and M2 rails
# expected: FAIL supply layers: no M6 pin on VDD,
set bterm [[ord::get_db_block] findBTerm VDD]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      odb::dbBPin_destroy $bpin
      break
    }
  }
}
