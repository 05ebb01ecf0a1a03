# =============================================================================
# forward_step.py
# A group 1 flip-flop of chain 0 moved onto the group 2 clock
# =============================================================================

expect = "forward step"


def spoil(block, rows):
    middle = [r for r in rows if r["chain"] == 0 and r["group"] == 1]
    row = middle[len(middle) // 2]
    insts = {i.getName().replace("\\", ""): i for i in block.getInsts()}
    gate = block.findInst("u_core.u_clock_control.u_group_gate2.u_cell")
    clock = insts[row["name"]].findITerm("CLK")
    clock.disconnect()
    clock.connect(gate.findITerm("GCLK").getNet())
    row["group"] = 2
