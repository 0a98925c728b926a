# bad input: the lane's die and core ten rows taller
# expected: FAIL die: die 68\.472 x 58\.320 um
set block [ord::get_db_block]
set rows [expr {10 * 270}]
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rows}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $rows}]]
