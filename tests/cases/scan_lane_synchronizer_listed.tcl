# bad input: the 500th flop of the segment listed as a synchronizer
# expected: FAIL chain 0 synchronizers: 1 .*_reg
set handle [file tempfile ::synchronizer_file]
puts $handle [string map {\\ {}} [[chain_flop 0 500] getName]]
close $handle
