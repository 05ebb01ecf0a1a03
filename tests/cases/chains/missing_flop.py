# =============================================================================
# missing_flop.py
# A group 0 flip-flop of chain 0 bypassed and left out of the file
# =============================================================================

expect = "in no chain"


def spoil(block, rows):
    insts = {i.getName().replace("\\", ""): i for i in block.getInsts()}
    chain = sorted((r for r in rows if r["chain"] == 0), key=lambda r: r["order"])
    last_group = [i for i, r in enumerate(chain) if r["group"] == 0]
    index = last_group[len(last_group) // 2]
    before, removed, after = chain[index - 1], chain[index], chain[index + 1]

    insts[removed["name"]].findITerm("SCD").disconnect()
    scan_data = insts[after["name"]].findITerm("SCD")
    scan_data.disconnect()
    scan_data.connect(insts[before["name"]].findITerm("Q").getNet())

    rows.remove(removed)
    for row in chain[index + 1:]:
        row["order"] -= 1
