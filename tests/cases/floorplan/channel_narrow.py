# =============================================================================
# channel_narrow.py
# Output buffer 1 moved up until its band with output buffer 0 is 30 um
# =============================================================================

expect = "channel"


def spoil(floorplan, placed):
    macros = {i.getName().replace("\\", ""): i for i in placed.getInsts() if i.getMaster().isBlock()}
    upper = next(i for n, i in macros.items() if "output" in n and "[0]" in n)
    lower = next(i for n, i in macros.items() if "output" in n and "[1]" in n)
    lower.setPlacementStatus("PLACED")
    x, y = lower.getLocation()
    gap = upper.getBBox().yMin() - lower.getBBox().yMax()
    lower.setLocation(x, y + gap - 30 * placed.getDbUnitsPerMicron())
