source flow/mcs/setup.tcl
source flow/lib/flow.tcl
open_stage global_route
# detailed routing is most of the flow's run time and the only stage that runs alone, so it takes
# twelve threads; the count is fixed, since the router repeats exactly only at one thread count
set_thread_count 12
if {![grt::have_routes]} {
  error "route: global_route.odb holds no global routes"
}
set reports $build_dir/reports
file mkdir $reports

# this build takes the layers from set_routing_layers only (DRT-0509)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
# no maze log: the router keeps it in memory, which passed 39 GB a quarter of the way into its
# first iteration on this block.
# the stage runs the router's first iteration only, which routes every net: 18 minutes of pin access
# and about 85 of routing on twelve threads (route-1). the second iteration rips up and reroutes
# every net again, and in a log published with the router's issues took 92% of the first's time, so
# two would not end inside one working session with the stages before and after, and a stopped
# router keeps nothing. the
# violations left are the stage's figure, and what sign-off finds of them stays in signoff/pending.
set route_end_iteration 1
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration

# the count stays a figure of the run, not a failure of the stage
puts "route: [drt::detailed_route_num_drvs] DRC violations"
check_antennas -report_file $reports/route_antennas.rpt
report_design_area
save_stage route
