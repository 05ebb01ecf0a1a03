# =============================================================================
# synth_keep.tcl
# Keep every pad instance through synthesis
# =============================================================================

# Supply pads and pads whose core pin is unread drive no logic, so the
# clean-up passes would delete them.
setattr -set keep 1 t:sg13g2_IOPad*
