# bad input: the lane's signal routing opened up to M7, the top's layer over the lanes
# expected: FAIL routing layers: .* levels 2 to 7 in the database
[ord::get_db_block] setMaxRoutingLayer 7
