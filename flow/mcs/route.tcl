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
# the stage runs the router's first iteration only, which routes every net: 9 minutes of pin access
# and 3 h 22 min of routing on twelve threads (route-3). -droute_end_iter counts from 0: given 1, the
# router of route-3 went on into its second iteration, whose tenths took about 20 minutes each, and
# a stopped router keeps nothing. a second detailed_route on a routed database does not go on as one
# call would: on a small trial it took 63 violations to 49 in its first iteration and left them
# there through two more, where one call of three iterations reached 8 (runs/route-3.rst). the
# violations left are the stage's figure, and what sign-off finds of them stays in signoff/pending.
set route_end_iteration 0
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration

# the count stays a figure of the run, not a failure of the stage
puts "route: [drt::detailed_route_num_drvs] DRC violations"
check_antennas -report_file $reports/route_antennas.rpt
report_design_area
save_stage route
