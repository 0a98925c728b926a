# bad input: the top's after database cut to its first half
# expected: FAIL mcs after: .* cannot be read \(odb file
proc damage_mcs_file {file} {
  set size [file size $file]
  set handle [open $file r+]
  chan truncate $handle [expr {$size / 2}]
  close $handle
}
