source flow/lane/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
open_stage place {SS FF TT}
read_constraints $sdc_func
flow_overrides
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set block [ord::get_db_block]

# bank off the tree
# left on, the tree builder gives the bank a tree of its own, clocked far from its registers
set detached [detach_macro_clocks clock]

# leaf clusters of at most 20 um, for the clock slew of the pending sums' gated trees (64 ps at TT
# against 60 on a BUFx12 leaf of seven sinks in lane-6). it does not reach those trees: a word's
# flops lie by bit across 29 um of the lane, and lane-7 read 79 ps on one of them
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets
set root [[$block findBTerm clock] getNet]
set buffers [expr {[llength [ungated_tree_nets $root]] - 1}]
if {$buffers == 0} {
  error "cts: no clock tree below clock"
}
puts "cts: clock tree of $buffers ungated buffers"
nearest_leaf_sinks 12 5.0
set_placement_padding -global -right $dpl_padding
detailed_placement

# clock gates down to their registers' arrival
set_propagated_clock [all_clocks]
retime_clock_gates $root $clock_gate_buffer $clock_gate_tolerance 4
detailed_placement

# bank back on the register tree, ahead of its launching registers
tap_macro_clocks $detached $root $macro_clock_buffer $macro_clock_lead $macro_clock_tolerance 6
detailed_placement

# propagated clocks, port budgets from the tree
set ::clock_tree_built 1
read_constraints $sdc_func
flow_overrides
estimate_parasitics -placement

write_clock_report $build_dir/reports/cts_clock.rpt {SS FF TT}
report_clock_quality cts TT *
report_macro_clocks cts $detached

# timing repair
repair_timing -setup -max_passes $cts_repair_passes -repair_tns $cts_repair_share -max_iterations $cts_repair_iterations
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_macro_clocks cts $detached
report_stage_timing cts
puts [format "cts: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_insertion_delay cts $build_dir/reports/cts_insertion.txt
report_design_area
save_stage cts
