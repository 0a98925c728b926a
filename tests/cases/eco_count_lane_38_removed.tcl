# bad input: 38 cells taken out of the lane
# expected: FAIL cells: 304 over 300
proc damage_lane {} {
  remove_cells 38
}
