# =============================================================================
# added_hold_buffers.py
# Two thousand more hold buffers in the scratch copy
# =============================================================================

import odb

expect = "hold share"


def spoil(block):
    master = block.getDataBase().findMaster("sg13g2_dlygate4sd3_1")
    for index in range(2000):
        if odb.dbInst_create(block, master, f"hold{900000 + index}") is None:
            raise RuntimeError(f"hold{900000 + index} already exists")
