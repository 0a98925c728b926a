source flow/mcs/setup.tcl
source flow/lib/flow.tcl
source flow/lib/clock_tree.tcl
open_stage place {SS FF TT}
read_constraints $sdc_func
flow_overrides
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set block [ord::get_db_block]
# every tap (clock gates, SRAMs, lanes) hangs on its tree net through an isolation buffer beside the
# net's driver: top-7's lane taps, hung on a first-level trunk net by wires of up to 100 um, moved half
# of the register tree 30 ps later (see tap_clock_pins)
set clock_tap_isolation 1

# SRAM and lane clock pins off the tree
# left on, the tree builder puts them on a macro tree of its own, which clocked a top's blocks' flops
# 85 ps after the top's own. they are hung on the register tree after it is built.
set detached [detach_macro_clocks core_clk]
set detached_srams {}
set detached_lanes {}
foreach entry $detached {
  if {[string match *u_lane [lindex $entry 0]]} {
    lappend detached_lanes $entry
  } else {
    lappend detached_srams $entry
  }
}
if {[llength $detached_lanes] != 8} {
  error "cts: expected the clock pins of 8 lanes on core_clk, found [llength $detached_lanes]"
}

# one tree a clock
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
foreach port {core_clk fab_clk} {
  set root [[$block findBTerm $port] getNet]
  set buffers [expr {[llength [ungated_tree_nets $root]] - 1}]
  if {$buffers == 0} {
    error "cts: no clock tree below $port"
  }
  puts "cts: $port tree of $buffers ungated buffers"
}
nearest_leaf_sinks 12 5.0
set_placement_padding -global -right $dpl_padding
detailed_placement

# clock gates down to their registers' arrival
set_propagated_clock [all_clocks]
foreach port {core_clk fab_clk} {
  retime_clock_gates [[$block findBTerm $port] getNet] $clock_gate_buffer $clock_gate_tolerance 4 $clock_gate_reach
}
detailed_placement


# SRAMs back on the register tree, ahead of their launching registers
set core_root [$block findNet core_clk]
tap_macro_clocks $detached_srams $core_root $macro_clock_buffer $macro_clock_lead $macro_clock_tolerance 6
detailed_placement

# lanes on the register tree
# each lane's clock pin is tapped where the tree arrives at the top's mean register arrival less the
# lane's own insertion delay, so that the lane's registers are clocked with the top's
hang_lane_clocks $detached_lanes $core_root $lane_views/update_lane.insertion $lane_clock_buffer $lane_clock_tolerance 6
detailed_placement

# a unit's leaves on one arrival, once every tap is on the tree (a level that sets no
# skew_balance_pattern skips it). the macro and lane taps load trunk nets and took a spread balanced
# ahead of them from 27 ps back to 79 ps, and the balance moves the top's mean register arrival, so the
# lanes are hung again after it and the unit balanced once more for their new taps.
if {$skew_balance_pattern ne ""} {
  balance_clock_leaves $skew_balance_pattern $skew_balance_buffer $skew_balance_tolerance \
    $skew_balance_percentile $skew_balance_rounds {} {estimate_parasitics -placement}
  detailed_placement
  hang_lane_clocks $detached_lanes $core_root $lane_views/update_lane.insertion $lane_clock_buffer $lane_clock_tolerance 6
  detailed_placement
  balance_clock_leaves $skew_balance_pattern $skew_balance_buffer $skew_balance_tolerance \
    $skew_balance_percentile $skew_balance_rounds {} {estimate_parasitics -placement}
  detailed_placement
}

# propagated clocks, port budgets from the tree
set ::clock_tree_built 1
read_constraints $sdc_func
flow_overrides
estimate_parasitics -placement

write_clock_report $build_dir/reports/cts_clock.rpt {SS FF TT}
report_clock_quality cts TT {u_elig_arb.*}
report_macro_clocks cts $detached_srams
report_lane_clocks cts $detached_lanes $lane_views/update_lane.insertion

# timing repair
repair_timing -setup -max_passes $cts_repair_passes -repair_tns $cts_repair_share -max_iterations $cts_repair_iterations
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_macro_clocks cts $detached_srams
report_lane_clocks cts $detached_lanes $lane_views/update_lane.insertion
report_stage_timing cts
puts [format "cts: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_design_area
save_stage cts
