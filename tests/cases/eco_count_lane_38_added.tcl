# bad input: 38 buffers added to the lane, 304 over its eight copies
# expected: FAIL cells: 304 over 300
proc damage_lane {} {
  add_cells 38 BUFx2_ASAP7_75t_R eco_extra
}
