# =============================================================================
# route_layers.tcl
# Layer capacities for global routing of the built tree
# =============================================================================

# The placement settings (fastroute.tcl) derate Metal3 by half. With the
# tree and repair in, the slot tracker's crossing of the group 1 and group 0
# regions overflowed by six edges on Metal3 and Metal5 and nowhere else, so
# the two horizontal layers give up a little less here. At 0.40 and 0.10
# the same place overflowed by seven edges of one track each once the tree
# carried its leaf and SRAM buffers and 486 hold buffers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# -----------------------------------------------------------------------------
# Kept scan-out buffers
# -----------------------------------------------------------------------------

# Repair after global routing must put buffers in front of the kept
# scan-out buffers, which refuse them while held (RSZ-3006). They are
# released here and held again after the stage, which checks that all 16
# are still in place.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_scan_out* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
