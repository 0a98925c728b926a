source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
open_stage pdn
read_constraints $sdc_func
require_constrained

# the flow frees the scan enable, held by case analysis in the func SDC, so that repair buffers its net
# (it reaches every scan flop) and shift paths are repaired with the rest. scan_mode stays at 0: freed,
# it opens a path from core_rst_n through the reset synchronizer's bypass into every flop's reset at the
# functional period, which sign-off times only in the shift mode, at the tester's 10 ns period.
# sign-off holds the scan enable again in each mode.
flow_overrides
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers

# output ports
# each output leaves its flop through one buffer at the pin; inputs go straight to their flop.
buffer_ports -outputs -buffer_cell [lindex $port_buffer 0]

# timing-driven mode rebuffers every critical net in each round, which takes hours at this size, so timing
# is repaired after placement instead. routability mode took 17 minutes here and is left to global routing.
global_placement -density $place_density -pad_right $dpl_padding {*}$place_args

# a first legalization lets the placement, the grid and the floorplan be checked at this stage.
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_stage_timing global_place
save_stage global_place
