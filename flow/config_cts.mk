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

# Repair margins, for the tree and global route stages. The routed
# extraction read 0.36 ns less setup slack than the global route estimate
# on the slot tracker's verdict paths, and up to 0.09 ns less hold slack at
# the fast corner, so both stages repair with that much in hand.
export SETUP_SLACK_MARGIN     = 0.4
export HOLD_SLACK_MARGIN      = 0.15
