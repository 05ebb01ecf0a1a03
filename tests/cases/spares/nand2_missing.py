# =============================================================================
# nand2_missing.py
# A cluster planned and placed with one NAND2
# =============================================================================

import odb

expect = "has 1 nand2 of 2"


def spoil(block, table):
    inst = block.findInst("spare_31_nand2_1")
    tie = block.findNet("spare_31_tie_2")

    # The database refuses to disconnect a pin from a dont_touch net
    inst.setDoNotTouch(False)
    tie.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
    tie.setDoNotTouch(True)

    table["cells"] = [r for r in table["cells"] if r["name"] != "spare_31_nand2_1"]
    table["summary"]["cells"] -= 1
