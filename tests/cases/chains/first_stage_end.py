# =============================================================================
# first_stage_end.py
# A synchronizer's first stage moved to the end of its chain
# =============================================================================

expect = "first stage"


def spoil(block, rows):
    insts = {i.getName().replace("\\", ""): i for i in block.getInsts()}
    for chain_index in range(16):
        chain = sorted((r for r in rows if r["chain"] == chain_index), key=lambda r: r["order"])
        stages = [i for i, r in enumerate(chain[:-1]) if r["group"] == 0 and ".stage1$" in r["name"]]
        if stages:
            break
    index = stages[0]
    before, moved, after, last = chain[index - 1], chain[index], chain[index + 1], chain[-1]

    scan_data = insts[after["name"]].findITerm("SCD")
    scan_data.disconnect()
    scan_data.connect(insts[before["name"]].findITerm("Q").getNet())
    scan_data = insts[moved["name"]].findITerm("SCD")
    scan_data.disconnect()
    scan_data.connect(insts[last["name"]].findITerm("Q").getNet())
    buffer = insts[f"u_core.g_chain[{chain_index}].u_scan_out.u_cell"]
    buffer.setDoNotTouch(False)
    buffer.findITerm("A").disconnect()
    buffer.findITerm("A").connect(insts[moved["name"]].findITerm("Q").getNet())

    for row in chain[index + 1:]:
        row["order"] -= 1
    moved["order"] = last["order"] + 1
