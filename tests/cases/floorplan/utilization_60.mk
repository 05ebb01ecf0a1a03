# =============================================================================
# utilization_60.mk
# Flow settings with a wrong starting utilization
# =============================================================================

export STARTING_UTILIZATION = 60
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export MACRO_PLACE_HALO     = 4 4
