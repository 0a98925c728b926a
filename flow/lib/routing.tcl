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
