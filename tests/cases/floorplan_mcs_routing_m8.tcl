# bad input: the signal routing layers opened up to M8
# expected: FAIL routing layers: .* levels 2 to 8 in the database
[ord::get_db_block] setMaxRoutingLayer 8
