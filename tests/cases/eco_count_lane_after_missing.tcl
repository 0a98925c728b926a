# bad input: the lane's after database deleted
# expected: FAIL lane after: .* cannot be read
proc damage_lane_file {file} {
  file delete $file
}
