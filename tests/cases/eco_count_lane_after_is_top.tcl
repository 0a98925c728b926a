# bad input: the top's database given as the lane's after database
# expected: FAIL lane after: .* holds mcs_top, not update_lane
proc damage_lane_file {file} {
  file copy -force $::env(ECO_COUNT_MCS_BEFORE) $file
}
