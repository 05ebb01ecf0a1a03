# =============================================================================
# constraints.sdc
# Flow entry to the mode constraints
# =============================================================================

# The flow copies its SDC into the results folder before reading it. The
# mode's own file is sourced in place, so that the files it sources beside
# itself are found.
source $::env(FLOW_SDC)
