# bad input: the eight lanes taken out of the top
# expected: FAIL mcs after: no lane placed
proc damage_mcs {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "update_lane"} {
      odb::dbInst_destroy $inst
    }
  }
}
