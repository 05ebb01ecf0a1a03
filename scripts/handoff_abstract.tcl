# =============================================================================
# handoff_abstract.tcl
# LEF abstract of the final layout
# =============================================================================

read_db $::env(HANDOFF_ODB)

# Pins, and the layout's shapes merged per layer as obstructions
write_abstract_lef $::env(HANDOFF_LEF)
