# =============================================================================
# cell_unplaced.py
# One standard cell left unplaced
# =============================================================================

expect = "no unplaced instance"


def spoil(floorplan, placed):
    cell = next(i for i in placed.getInsts() if i.getMaster().isCore())
    cell.setPlacementStatus("NONE")
