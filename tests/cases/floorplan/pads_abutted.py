# =============================================================================
# pads_abutted.py
# The east VDD pad moved against its southern neighbour
# =============================================================================

expect = "east pad gap"


def spoil(floorplan, placed):
    die = placed.getDieArea()
    east = sorted((i for i in placed.getInsts()
                   if i.getMaster().getName().startswith("sg13g2_IOPad")
                   and die.xMax() - i.getBBox().xMax() < die.dx() // 4),
                  key=lambda i: i.getBBox().yMin())
    index = next(n for n, i in enumerate(east) if i.getMaster().getName() == "sg13g2_IOPadVdd")
    below = east[index - 1].getBBox()
    east[index].setPlacementStatus("PLACED")
    x, y = east[index].getLocation()
    east[index].setLocation(x, y - (east[index].getBBox().yMin() - below.yMax()))
