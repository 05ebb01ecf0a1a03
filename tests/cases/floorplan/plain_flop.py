# =============================================================================
# plain_flop.py
# A flip-flop without scan added to the placed design
# =============================================================================

import odb

expect = "scan flip-flops"


def spoil(floorplan, placed):
    master = placed.getDataBase().findMaster("sg13g2_dfrbpq_1")
    flop = odb.dbInst.create(placed, master, "stray_flop")
    core = placed.getCoreArea()
    flop.setLocation(core.xMin() + 200000, core.yMin() + 1000000)
    flop.setPlacementStatus("PLACED")
