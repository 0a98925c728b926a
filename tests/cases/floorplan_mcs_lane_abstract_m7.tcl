# bad input: the lane's abstract obstructs M7 over its whole outline, where the top crosses it
# expected: FAIL routing layers: .*abstract reaches routing level 7
set master [[ord::get_db] findMaster update_lane]
odb::dbBox_create $master [[[ord::get_db] getTech] findLayer M7] 0 0 [$master getWidth] [$master getHeight]
