# =============================================================================
# route_layers.tcl
# Layer capacities for global routing of the built tree
# =============================================================================

# The placement settings (fastroute.tcl) derate Metal3 by half. With the
# tree and repair in, the slot tracker's crossing of the group 1 and group 0
# regions overflowed by six edges on Metal3 and Metal5 and nowhere else, so
# the two horizontal layers give up a little less here.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
