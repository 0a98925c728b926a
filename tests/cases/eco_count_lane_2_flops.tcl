# bad input: two scan flops added to the lane, 16 over its eight copies
# expected: FAIL flops: 16 over 9
proc damage_lane {} {
  add_cells 2 SDFHx1_ASAP7_75t_L eco_extra
}
