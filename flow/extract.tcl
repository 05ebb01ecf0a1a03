# =============================================================================
# extract.tcl
# Nominal extraction of a routed database
# =============================================================================

# Extraction rewrites the wires of the session's database into segments that
# the detailed router refuses (DRT-1010), so it runs in a session of its own
# and only the SPEF comes back.

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
