# bad input: lanes 2 and 3 trade their scan ports, so chain 2 runs through lane 3
# expected: FAIL chain 2 lane: lanes passed: g_lane\[3\]\.u_lane, planned g_lane\[2\]
set block [ord::get_db_block]
set lane_2 [$block findInst {g_lane\[2\].u_lane}]
set lane_3 [$block findInst {g_lane\[3\].u_lane}]
foreach pin {scan_in scan_out} {
  set net_2 [[$lane_2 findITerm $pin] getNet]
  set net_3 [[$lane_3 findITerm $pin] getNet]
  [$lane_2 findITerm $pin] disconnect
  [$lane_3 findITerm $pin] disconnect
  [$lane_2 findITerm $pin] connect $net_3
  [$lane_3 findITerm $pin] connect $net_2
}
