# =============================================================================
# reset_behind_inverter.py
# A spare flip-flop's reset taken through an inverter
# =============================================================================

import odb

expect = "reset_inverted is driven by reset_inverter (sg13g2_inv_1), not by a buffer"


def spoil(block, table):
    flop = block.findInst("spare_46_flop_0")
    row = next(r for r in table["cells"] if r["name"] == "spare_46_flop_0")
    planned = block.findNet(row["inputs"]["RESET_B"].replace("[", "\\[").replace("]", "\\]"))
    master = block.getDataBase().findMaster("sg13g2_inv_1")

    # A name outside spare_* keeps the spare list as planned
    inverter = odb.dbInst_create(block, master, "reset_inverter")
    inverted = odb.dbNet_create(block, "reset_inverted")
    inverter.findITerm("A").connect(planned)
    inverter.findITerm("Y").connect(inverted)

    flop.setDoNotTouch(False)
    flop.findITerm("RESET_B").disconnect()
    flop.findITerm("RESET_B").connect(inverted)
    flop.setDoNotTouch(True)
