source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/lib/flow.tcl
source flow/lib/routing.tcl
source flow/lib/eco.tcl
open_routing_stage repair_swapped
set_thread_count $route_threads
set reports $build_dir/reports
# the repair is bounded as after the tree: two passes over the worst fifth of the failing endpoints
set repair_passes 2
set repair_share 20
set repair_iterations 2000

# the route stage places no fill, so there is none to take out here
set pins_before [net_pins]
set places_before [inst_places]

# fresh global routes for every net before the incremental route opens. the resizer builds the nets it
# changes from the global routes: on those read back with the routed top it stopped on a net whose
# route reached one of its four pins (RSZ-0074), and with none loaded it crashed at its first cell
# swap (grt::GlobalRouter::addDirtyNet). the wires of the nets that the repair leaves alone stay, and
# the changed nets are estimated from placement: their global-route estimates stopped it on a moved
# pin (GRT-0703).
global_route -congestion_report_file $reports/repair_groute.rpt
global_route -start_incremental
estimate_parasitics -placement

foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/repair_before.spef
}

# repair on extracted parasitics. resized and new cells are legalized; the cells that the repair did
# not touch stay where they are, so that their wires stay valid.
repair_timing -setup -max_passes $repair_passes -repair_tns $repair_share -max_iterations $repair_iterations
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

# every net whose pins changed, or whose cells moved or changed master, loses its wires and is routed again
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "repair: no signal net of route.odb has wires"
}
set rerouted [destroy_changed_wires $pins_before $places_before]
puts "repair: [llength $changed] cells new, resized or moved; wires of $rerouted of $routed routed nets removed"

global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
write_db $build_dir/repair_placed.odb
