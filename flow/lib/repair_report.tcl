source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_leaves.tcl
open_routing_stage repair_routed
define_process_corner -ext_model_index 0 X
extract_routed $build_dir/repair.spef
report_stage_timing repair
puts [format "repair: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
if {[info exists clock_leaf_slew]} {
  puts [format "repair: %d register leaves over %.0f ps of clock slew at SS" [llength [slow_clock_leaves SS $clock_leaf_slew]] $clock_leaf_slew]
}
report_design_area
