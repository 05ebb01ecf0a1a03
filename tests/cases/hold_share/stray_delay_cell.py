# =============================================================================
# stray_delay_cell.py
# A delay cell of no known kind
# =============================================================================

import odb

expect = "unclassified delay cells"


def spoil(block):
    master = block.getDataBase().findMaster("sg13g2_dlygate4sd3_1")
    odb.dbInst_create(block, master, "lane_frame_delay_0")
