source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
set reports $build_dir/reports
read_db $build_dir/repair_placed.odb
set_thread_count $route_threads
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
detailed_route -output_drc $reports/repair_drc.rpt -verbose 1
puts "repair: [drt::detailed_route_num_drvs] DRC violations"
check_antennas -report_file $reports/repair_antennas.rpt
write_db $build_dir/repair_routed.odb
