# =============================================================================
# output_connected.py
# A spare NOR2 output wired to a design flip-flop's D
# =============================================================================

import odb

expect = "spare output spare_12_nor2_0/Y drives"


def spoil(block, table):
    gate = block.findInst("spare_12_nor2_0")
    receiver = next(i for i in block.findNet("spare_12_scan").getITerms() if i.isInputSignal()).getInst()
    net = odb.dbNet_create(block, "spare_hookup")
    gate.setDoNotTouch(False)
    gate.findITerm("Y").connect(net)
    gate.setDoNotTouch(True)
    receiver.findITerm("D").disconnect()
    receiver.findITerm("D").connect(net)
