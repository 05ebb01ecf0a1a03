# =============================================================================
# scan_enable_on_pad.py
# Eight scan enables taken straight from the scan_enable pad
# =============================================================================

expect = "scan_enable alone"


def spoil(block, rows):
    pad = block.findInst("u_pad_scan_enable")
    net = pad.findITerm("p2c").getNet()
    insts = {i.getName().replace("\\", ""): i for i in block.getInsts()}
    chain = sorted((r for r in rows if r["chain"] == 0 and r["group"] == 0), key=lambda r: r["order"])
    for row in chain[:8]:
        enable = insts[row["name"]].findITerm("SCE")
        enable.disconnect()
        enable.connect(net)
