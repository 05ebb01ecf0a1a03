# =============================================================================
# config_route.mk
# Global and detailed routing settings
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_kept.tcl

# Decap cells break Metal1 spacing (M1.b) beside some cells
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
