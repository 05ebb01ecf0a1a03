# =============================================================================
# mouths_open.py
# Soft blockages at the channel mouths removed
# =============================================================================

import odb

expect = "channel mouths"


def spoil(floorplan, placed):
    for blockage in list(placed.getBlockages()):
        if blockage.isSoft():
            odb.dbBlockage.destroy(blockage)
