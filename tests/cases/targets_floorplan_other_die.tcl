# bad input: a floorplan record of the top from the flat block's die of RTL freeze
# expected: FAIL utilization: .* is from another floorplan \(die 312\.984 x 157\.680 um
if {$::part ne "mcs"} return
set handle [file tempfile log_file]
set ::env(TARGETS_FLOORPLAN_LOG) $log_file
puts $handle "floorplan: die 312.984 x 157.680 um, cells 21747.3 um2, macros and lanes 3370.8 um2, 52.0% of the core at synthesis"
close $handle
