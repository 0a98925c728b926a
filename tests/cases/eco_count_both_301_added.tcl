# bad input: 37 buffers added to the lane and 5 to the top, 296 and 5
# expected: FAIL cells: 301 over 300
proc damage_lane {} {
  add_cells 37 BUFx2_ASAP7_75t_R eco_extra
}
proc damage_mcs {} {
  add_cells 5 BUFx2_ASAP7_75t_R eco_extra
}
