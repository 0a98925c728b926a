# the opening of the stages that work on routes: both corners, the functional constraints with the
# clock tree built, and the routing layers with their global-routing adjustments
proc open_routing_stage {name} {
  open_stage $name {SS FF}
  set ::clock_tree_built 1
  read_constraints $::sdc_func
  # scan enable free and scan_mode held at 0, as in placement, so that shift paths get hold repair too
  flow_overrides
  set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::clock_route_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# the tree builder gives its clock nets a non-default rule (double spacing). under congestion the
# global router drops such rules net by net (GRT-0273) and restarts its overflow loop, and every
# lane run that did so crashed afterwards with signal 11, in write_db in the technology's layers or
# in the router's layer lookup (lane-1, lane-3); the flat block's routes dropped none and never
# crashed. the rules are taken off every net before the first global route, so the router starts
# from the rules it would reach anyway, and the clock nets keep their layers (M4 to M6).
proc drop_nondefault_rules {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "global_route: non-default rules taken off $count nets"
  return $count
}

# extracted parasitics of the routed wires. the kit gives one extraction model, read for both corners.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
