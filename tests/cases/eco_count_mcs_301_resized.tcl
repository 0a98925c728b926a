# bad input: 301 cells of the top swapped for another threshold voltage
# expected: FAIL cells: 301 over 300
proc damage_mcs {} {
  resize_cells 301
}
