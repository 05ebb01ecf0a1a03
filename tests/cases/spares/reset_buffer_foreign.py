# =============================================================================
# reset_buffer_foreign.py
# A spare flip-flop's reset buffered from another domain's reset
# =============================================================================

import odb

expect = "its buffer chain reset_buffer starts from"


def spoil(block, table):
    flop = block.findInst("spare_46_flop_0")
    foreign = block.findNet("u_core.g_lane\\[0\\].board_rst_n")
    master = block.getDataBase().findMaster("sg13g2_buf_2")

    # A name outside spare_* keeps the spare list as planned
    buffer = odb.dbInst_create(block, master, "reset_buffer")
    buffered = odb.dbNet_create(block, "reset_buffered")
    buffer.findITerm("A").connect(foreign)
    buffer.findITerm("X").connect(buffered)

    flop.setDoNotTouch(False)
    flop.findITerm("RESET_B").disconnect()
    flop.findITerm("RESET_B").connect(buffered)
    flop.setDoNotTouch(True)
