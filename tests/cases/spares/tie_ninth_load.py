# =============================================================================
# tie_ninth_load.py
# A NAND2 input moved onto a full tielo net
# =============================================================================

expect = "has 9 loads, over 8"


def spoil(block, table):
    gate = block.findInst("spare_05_nand2_0")
    low = block.findNet("spare_05_tie_0")
    high = block.findNet("spare_05_tie_2")

    # The database refuses to move a pin of a dont_touch cell or net
    for item in (gate, low, high):
        item.setDoNotTouch(False)
    gate.findITerm("A").disconnect()
    gate.findITerm("A").connect(low)
    for item in (gate, low, high):
        item.setDoNotTouch(True)

    row = next(r for r in table["cells"] if r["name"] == "spare_05_nand2_0")
    row["inputs"]["A"] = "spare_05_tie_0"
