source flow/mcs/setup.tcl
source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/lib/eco.tcl
# post-route timing ECO on the detailed-routed database. the router is the stage's largest step and
# runs alone, with the route stage's twelve threads.
set threads 12
open_routing_stage route
set reports $build_dir/reports
file mkdir $reports
# the repair is bounded as after the tree: two passes over the worst fifth of the failing endpoints
set eco_repair_passes 2
set eco_repair_share 20
set eco_repair_iterations 2000
# given -droute_end_iter 1, the router of route-3 went on into its second iteration after the first,
# so 0 is given here for the first alone
set eco_route_iterations 0

define_process_corner -ext_model_index 0 X
extract_routed $build_dir/eco_before.spef
report_stage_timing eco_before
puts [format "eco_before: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# the route stage places no fill, so there is none to take out here
set pins_before [net_pins]
set places_before [inst_places]
global_route -start_incremental

# repair on extracted parasitics. resized and new cells are legalized; the cells that the repair did
# not touch stay where they are, so that their wires stay valid.
repair_timing -setup -max_passes $eco_repair_passes -repair_tns $eco_repair_share -max_iterations $eco_repair_iterations
repair_timing -hold -hold_margin $hold_margin
set changed {}
set places_after [inst_places]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [dict get $places_after $name]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

set rerouted [destroy_changed_wires $pins_before $places_before]
puts "eco: [llength $changed] cells new, resized or moved; wires of $rerouted nets removed"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
puts "eco: [drt::detailed_route_num_drvs] DRC violations"
check_antennas -report_file $reports/eco_antennas.rpt

extract_routed $build_dir/eco_after.spef
report_stage_timing eco
puts [format "eco: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_design_area
save_stage eco
