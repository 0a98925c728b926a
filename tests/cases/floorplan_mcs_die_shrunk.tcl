# bad input: die and core shrunk by a tenth on each axis, still 2:1
# expected: FAIL die: die 282\.02[0-9] x 141\.91[0-9] um
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set shrink_x [expr {round(0.1 * [$die dx])}]
set shrink_y [expr {round(0.1 * [$die dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $shrink_x}] [expr {[$die yMax] - $shrink_y}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $shrink_x}] [expr {[$core yMax] - $shrink_y}]]
