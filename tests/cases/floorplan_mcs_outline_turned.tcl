# bad input: the die turned a quarter, so its long axis runs south to north
# expected: FAIL outline: die 0\.50[0-9] to 1 west to east
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [expr {[$die yMin] + [$die dx]}]]
