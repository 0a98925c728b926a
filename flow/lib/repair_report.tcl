source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/routing.tcl
open_routing_stage repair_routed
define_process_corner -ext_model_index 0 X
extract_routed $build_dir/repair.spef
report_stage_timing repair
puts [format "repair: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_design_area
