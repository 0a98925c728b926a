source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/lib/eco.tcl

# revision A's routed top, with its chain list beside it. a trial (ECO_TRIAL) on a database of an
# earlier stage ends where that stage's routing ends, and writes revision_b_trial.odb, not route.odb.
set source_db $::env(ECO_SOURCE_DB)
open_eco $source_db
set block [ord::get_db_block]

# global control of revision A
# grant_enable's next state is OAI21(A1 = write & !data[0], A2 = AOI21(write, grant_enable), B = !reset),
# with the write's two decode terms on the AND3 beside data[0] and on the AOI21's A1 and A2
set grant_flop [find_inst grant_enable_reg]
set grant_next [net_driver_inst [pin_net $grant_flop D]]
if {![string match OAI21* [master_of $grant_next]]} {
  error "revision B: grant_enable_reg's D comes from [master_of $grant_next], not an OAI21"
}
set reset_n [pin_net $grant_next B]
set grant_write [net_driver_inst [pin_net $grant_next A1]]
set grant_hold [net_driver_inst [pin_net $grant_next A2]]
if {![string match AND3* [master_of $grant_write]] || ![string match AOI21* [master_of $grant_hold]]} {
  error "revision B: grant_enable's next state is not AND3 and AOI21 into its OAI21"
}
set data_0_n [pin_net [find_inst {config_write\[0\]_reg}] QN]
set data_1_n [pin_net [find_inst {config_write\[1\]_reg}] QN]
set write_terms {}
foreach pin {A B C} {
  set net [pin_net $grant_write $pin]
  if {[source_net $net] ne $data_0_n} {
    lappend write_terms $net
  }
}
set hold_terms [list [pin_net $grant_hold A1] [pin_net $grant_hold A2]]
if {[llength $write_terms] != 2 || [lsort $write_terms] ne [lsort $hold_terms]} {
  error "revision B: the global control write is not the same two terms at grant_enable's AND3 and AOI21"
}
eco_step traced

# full-cell credit bit
# next = !reset & (write ? data[1] : full_cell_credit) = OA211(full_cell_credit, write, !reset,
# NAND2(!data[1], write)). the flop has QN only, and an inverter gives the bit to the lanes.
set box [$grant_flop getBBox]
set eco_point [list [$box xMin] [$box yMin]]
set write [eco_net full_cell_write]
eco_cell AND2x2_ASAP7_75t_R full_cell_write_and $eco_point \
  [dict create A [lindex $write_terms 0] B [lindex $write_terms 1] Y $write]
set keep_n [eco_net full_cell_keep_n]
eco_cell NAND2x1_ASAP7_75t_R full_cell_keep_nand $eco_point [dict create A $data_1_n B $write Y $keep_n]
set full_cell [eco_net full_cell_credit]
set next [eco_net full_cell_credit_next]
eco_cell OA211x2_ASAP7_75t_R full_cell_next_oa $eco_point \
  [dict create A1 $full_cell A2 $write B $reset_n C $keep_n Y $next]
set full_cell_n [eco_net full_cell_credit_n]
set flop_neighbour [nearest_scan_flop $eco_point clknet_leaf_*core_clk*]
set flop [eco_scan_flop full_cell_credit_reg $flop_neighbour $next $full_cell_n]
eco_cell INVx2_ASAP7_75t_R full_cell_credit_inv $eco_point [dict create A $full_cell_n Y $full_cell]

# lanes' spare_in from the bit, their tie cells gone
set lanes 0
foreach inst [$block getInsts] {
  if {[master_of $inst] ne "update_lane"} continue
  set spare [pin_net $inst spare_in]
  set tie [net_driver_inst $spare]
  connect_pin $inst spare_in $full_cell
  if {$tie eq {} || ![string match TIELO* [master_of $tie]]} {
    error "revision B: [plain_name $inst]/spare_in was not tied low"
  }
  if {[llength [$spare getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $spare
  }
  incr lanes
}
puts "revision B: full_cell_credit_reg on [[pin_net $flop CLK] getName] ahead of [plain_name $flop_neighbour] in its chain, driving $lanes lanes"
eco_step edited

close_eco $source_db $flop $flop_neighbour
