# =============================================================================
# tie_cell_loose.py
# A tiehi cell left open to repair
# =============================================================================

expect = "spare_40_tiehi_0 is not dont_touch"


def spoil(block, table):
    block.findInst("spare_40_tiehi_0").setDoNotTouch(False)
