source flow/mcs/setup.tcl
source flow/lib/flow.tcl
open_stage pdn
read_constraints $sdc_func
require_constrained
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers

# output ports
# Each output leaves its flop through one buffer at the pin; inputs go straight to their flop.
buffer_ports -outputs -buffer_cell [lindex $port_buffer 0]

# global placement
# Timing-driven mode rebuffers every critical net in each round, which takes hours at this size, so timing
# is repaired after placement instead. Routability mode took 17 minutes here and is left to global routing.
global_placement -density $place_density
global_connect
# cells are not on rows yet, so only the grid itself is checked here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
estimate_parasitics -placement
report_stage_timing global_place
save_stage global_place

# electrical repair
repair_design
repair_timing -setup -max_passes $place_repair_passes

# legal placement
set_placement_padding -global -left $dpl_padding -right $dpl_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_stage_timing place
report_design_area
save_stage place
