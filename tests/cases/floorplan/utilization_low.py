# =============================================================================
# utilization_low.py
# A fifth of the standard cells gone from the floorplan
# =============================================================================

import odb

expect = "starting utilization:"


def spoil(floorplan, placed):
    cells = [i for i in floorplan.getInsts() if i.getMaster().isCore() and not i.isDoNotTouch()]
    for inst in cells[::5]:
        odb.dbInst.destroy(inst)
