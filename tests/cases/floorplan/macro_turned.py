# =============================================================================
# macro_turned.py
# A lane buffer turned by 90 degrees
# =============================================================================

expect = "lane0 orientation"


def spoil(floorplan, placed):
    for inst in placed.getInsts():
        name = inst.getName().replace("\\", "")
        if inst.getMaster().isBlock() and "lane_buffer" in name and "[0]" in name:
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R90")
