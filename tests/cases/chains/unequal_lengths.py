# =============================================================================
# unequal_lengths.py
# The last flip-flop of chain 5 moved to the end of chain 6
# =============================================================================

expect = "lengths"


def spoil(block, rows):
    insts = {i.getName().replace("\\", ""): i for i in block.getInsts()}
    five = sorted((r for r in rows if r["chain"] == 5), key=lambda r: r["order"])
    six = sorted((r for r in rows if r["chain"] == 6), key=lambda r: r["order"])
    moved, before, after = five[-1], five[-2], six[-1]

    scan_data = insts[moved["name"]].findITerm("SCD")
    scan_data.disconnect()
    scan_data.connect(insts[after["name"]].findITerm("Q").getNet())
    for chain, last in ((5, before), (6, moved)):
        buffer = insts[f"u_core.g_chain[{chain}].u_scan_out.u_cell"]
        buffer.setDoNotTouch(False)
        buffer.findITerm("A").disconnect()
        buffer.findITerm("A").connect(insts[last["name"]].findITerm("Q").getNet())

    moved["chain"] = 6
    moved["order"] = after["order"] + 1
