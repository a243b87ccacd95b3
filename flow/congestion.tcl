# ============================================================================
# congestion.tcl : global route of the placed design, for the floorplan
# ============================================================================

source flow/common.tcl
open_checkpoint place
read_constraints

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The route stage's own settings, without its repairs
set report_file $build_dir/congestion_place.rpt
file delete -force $report_file
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $report_file -verbose
