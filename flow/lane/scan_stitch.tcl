source flow/lane/setup.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
open_stage global_place

set block [ord::get_db_block]
set synchronizers [read_synchronizers $build_dir/synchronizers.txt]

# every scan flop of the lane is on its one clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $synchronizers [string map {\\ {}} [$inst getName]]]} {
    error "synchronizer flop [$inst getName] is a scan flop"
  }
  lappend flops [flop_entry $inst]
}
if {[llength $flops] == 0} {
  error "scan stitch: the lane has no scan flops"
}

set band_height [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set order [leaf_order $flops $band_height]

set chain_file [open $build_dir/scan_chains.txt w]
set port [$block findBTerm scan_in]
set wire_length [stitch_chain $block [$port getNet] [$port getBBox] $order [$block findBTerm scan_out] $chain_file "0 clock"]
close $chain_file

puts [format "scan stitch: one segment of %d flops, %.0f um of SI wire" [llength $order] \
  [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]]
save_stage stitch
