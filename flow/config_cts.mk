# =============================================================================
# config_cts.mk
# Clock tree settings
# =============================================================================

# The Liberty fanout limit of 8 binds the tree too. Repeaters every 300 um:
# at 100 um the trunks from the north pads to the south and east branches
# took a buffer delay every 100 um, 0.2 ns more in all.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 300

# Balance, the constraints with the tree and the repair run in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
