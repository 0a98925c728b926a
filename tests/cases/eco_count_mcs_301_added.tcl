# bad input: 301 buffers added to the top
# expected: FAIL cells: 301 over 300
proc damage_mcs {} {
  add_cells 301 BUFx2_ASAP7_75t_R eco_extra
}
