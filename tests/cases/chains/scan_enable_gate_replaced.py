# =============================================================================
# scan_enable_gate_replaced.py
# The scan enable gate replaced by a NAND and an inverter
# =============================================================================

import odb

# The two cells still compute the AND of the pads, so only the missing gate
# fails. A database that never had the gate is left as it is and fails the
# same way.

expect = "no instance u_scan_enable_gate"


def spoil(block, rows):
    gate = block.findInst("u_scan_enable_gate")
    if gate is None:
        return
    inputs = [gate.findITerm(pin).getNet() for pin in ("A", "B")]
    output = gate.findITerm("X").getNet()
    odb.dbInst_destroy(gate)

    database = block.getDataBase()
    nand = odb.dbInst_create(block, database.findMaster("sg13g2_nand2_1"), "case_scan_enable_nand")
    inverter = odb.dbInst_create(block, database.findMaster("sg13g2_inv_1"), "case_scan_enable_inverter")
    inverted = odb.dbNet_create(block, "case_scan_enable_inverted")
    nand.findITerm("A").connect(inputs[0])
    nand.findITerm("B").connect(inputs[1])
    nand.findITerm("Y").connect(inverted)
    inverter.findITerm("A").connect(inverted)
    inverter.findITerm("Y").connect(output)
