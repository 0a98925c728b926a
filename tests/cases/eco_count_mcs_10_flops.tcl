# bad input: ten flops added to the top
# expected: FAIL flops: 10 over 9
proc damage_mcs {} {
  add_cells 10 DFFHQNx1_ASAP7_75t_L eco_extra
}
