# bad input: one VSS strap on M7 across the lane, where the top routes over it
# expected: FAIL supply layers: VDD and VSS pins on M6, 1 nets with straps above M6
set block [ord::get_db_block]
set die [$block getDieArea]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M7] [$die xMin] 20000 [$die xMax] 20544 STRIPE
