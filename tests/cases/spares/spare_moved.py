# =============================================================================
# spare_moved.py
# A spare inverter moved 200 um east of its cluster
# =============================================================================

expect = "placed at"


def spoil(block, table):
    inst = block.findInst("spare_20_inv_1")
    x, y = inst.getLocation()
    inst.setDoNotTouch(False)
    inst.setLocation(x + 200 * block.getDbUnitsPerMicron(), y)
    inst.setDoNotTouch(True)
