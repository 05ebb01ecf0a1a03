# =============================================================================
# pads_swapped.py
# lane0_frame and host_ready pads trade places
# =============================================================================

expect = "west signals"


def pad_of(block, port):
    net = block.findBTerm(port).getNet()
    return next(t.getInst() for t in net.getITerms() if t.getInst().getMaster().isPad())


def spoil(floorplan, placed):
    west, east = pad_of(placed, "lane0_frame"), pad_of(placed, "host_ready")
    west.setPlacementStatus("PLACED")
    east.setPlacementStatus("PLACED")
    west_place = (west.getLocation(), west.getOrient())
    west.setLocation(*east.getLocation())
    west.setOrient(east.getOrient())
    east.setLocation(*west_place[0])
    east.setOrient(west_place[1])
