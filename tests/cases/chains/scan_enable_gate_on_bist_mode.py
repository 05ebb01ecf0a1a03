# =============================================================================
# scan_enable_gate_on_bist_mode.py
# The scan enable gate taking bist_mode in place of test_mode
# =============================================================================

expect = "the bist_mode pad"


def spoil(block, rows):
    gate = block.findInst("u_scan_enable_gate")
    if gate is None:
        raise RuntimeError("the database has no gate to spoil")
    net = block.findInst("u_pad_bist_mode").findITerm("p2c").getNet()
    gate.findITerm("A").disconnect()
    gate.findITerm("A").connect(net)
