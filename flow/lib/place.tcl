source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
open_stage stitch
read_constraints $sdc_func
# scan enable free and scan_mode held at 0, as in global placement
flow_overrides
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
# constant pins: synthesis leaves one tie cell of each kind (hilomap -singleton), and the tie-high net
# reached 526 pins over the whole die, the banks' write masks and the reset synchronizers' D and SETN
# among them, with a slew of 15 ns at sign-off (route-5). each load gets a tie cell of its own beside it.
foreach tie [list $tie_high $tie_low] {
  set lib_cell [get_lib_cells [lindex $tie 0]]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation $tie_separation $library/[lindex $tie 0]/[lindex $tie 1]
}

# input ports that switch and reach logic or a scan flop straight: sign-off's electrical check wants a
# buffer at each, and route-5 found fab_rst_n and scan_in[0] without one (the other inputs had gained a
# hold buffer by then). the buffer sits at the pin; its delay counts into the port's budget
buffer_inputs $buffered_inputs
estimate_parasitics -placement

# electrical and setup repair
repair_design
# repair_timing crashed in its first delay calculation when it followed repair_design directly
estimate_parasitics -placement
repair_timing -setup -max_passes $place_repair_passes

# legal placement
set_placement_padding -global -right $dpl_padding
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
