# bad input: the die turned a quarter, so its long axis runs south to north
# expected: FAIL outline: .*, 0\.5[0-9]* to 1 west to east
if {$::part ne "mcs"} return
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [expr {[$die yMin] + [$die dx]}]]
