# =============================================================================
# config_finish.mk
# Final report and layout settings
# =============================================================================

# Metal fill and the seal ring are added to the GDS after the merge
export USE_FILL               = 0
