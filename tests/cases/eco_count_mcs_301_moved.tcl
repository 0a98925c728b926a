# bad input: 301 cells of the top moved by a site
# expected: FAIL cells: 301 over 300
proc damage_mcs {} {
  move_cells 301
}
