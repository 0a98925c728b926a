source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/routing.tcl
open_routing_stage repair_routed
define_process_corner -ext_model_index 0 X
extract_routed $build_dir/repair.spef
report_stage_timing repair
puts [format "repair: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_design_area
puts "repair: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] pins over the slew or capacitance limit"
# the count misses capacitance that the report of the worst pin shows, so the worst pins are printed
report_check_types -max_slew -max_capacitance -verbose
