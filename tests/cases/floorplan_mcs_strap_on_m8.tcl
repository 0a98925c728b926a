# bad input: one VDD strap on M8 across the die
# expected: FAIL supply layers: VDD and VSS pins on M7, 1 nets with straps above M7
set block [ord::get_db_block]
set die [$block getDieArea]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M8] [$die xMin] 50000 [$die xMax] 50600 STRIPE
