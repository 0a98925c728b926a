# bad input: lane 7 under another name, as if the generate loop had been renamed
# expected: FAIL lanes: 8 update_lane instances, 7 named
set lane [[ord::get_db_block] findInst {g_lane\[7\].u_lane}]
if {$lane eq "NULL"} {
  error "lane 7 not found"
}
$lane rename spare_lane
