# analysis, not a stage: the detailed router's first two iterations on a level's global_route.odb, and
# its violations counted in 40 um columns from the die's west edge, to see where a route that does
# not converge is short of room. run as
#   FLOW_LEVEL=mcs LANE_VIEWS_DIR=build/lane/views PROBE_OUT=dir LD_PRELOAD=<jemalloc> \
#     openroad -no_init -no_splash -exit flow/analysis/route_probe.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
open_stage global_route
set_thread_count $route_threads
if {![grt::have_routes]} {
  error "route_probe: global_route.odb holds no global routes"
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
file mkdir $::env(PROBE_OUT)
set report $::env(PROBE_OUT)/route_probe_drc.rpt
detailed_route -output_drc $report -verbose 1 -droute_end_iter 1

set block [ord::get_db_block]
set width 40.0
set columns [expr {int(ceil([[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) / $width))}]
set channel [open $report]
set counts [dict create]
set total 0
while {[gets $channel line] >= 0} {
  if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} continue
  set column [expr {int(($x1 + $x2) / 2.0 / $width)}]
  dict incr counts "$layer $column"
  dict incr counts "all $column"
  incr total
}
close $channel
if {$total == 0 && [drt::detailed_route_num_drvs] > 0} {
  error "route_probe: [drt::detailed_route_num_drvs] violations, none read from $report"
}
foreach layer {all M1 M2 M3 M4 M5 M6 M7} {
  set row [format "%-4s" $layer]
  for {set c 0} {$c < $columns} {incr c} {
    set n 0
    if {[dict exists $counts "$layer $c"]} { set n [dict get $counts "$layer $c"] }
    append row [format " %6d" $n]
  }
  puts "route_probe: $row"
}
puts "route_probe: $total violations read, columns of [format %.0f $width] um from x = 0"
