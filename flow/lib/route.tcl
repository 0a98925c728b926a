source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
open_stage global_route
# the router repeats exactly only at one thread count, so the count is fixed for each level
set_thread_count $route_threads
if {![grt::have_routes]} {
  error "route: global_route.odb holds no global routes"
}
set reports $build_dir/reports
file mkdir $reports

# this build takes the layers from set_routing_layers only (DRT-0509)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers

# no maze log: the router keeps it in memory, which passed 39 GB a quarter of the way into its first
# iteration on the flat block
set route_args {}
if {[info exists route_end_iteration]} {
  lappend route_args -droute_end_iter $route_end_iteration
}
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}$route_args

# the count stays a figure of the run, not a failure of the stage
puts "route: [drt::detailed_route_num_drvs] DRC violations"
check_antennas -report_file $reports/route_antennas.rpt
report_design_area
save_stage route
