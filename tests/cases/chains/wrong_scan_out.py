# =============================================================================
# wrong_scan_out.py
# Scan-out buffers of chains 5 and 6 driven by each other's last flip-flop
# =============================================================================

expect = "scan-out"


def spoil(block, rows):
    buffers = [block.findInst(f"u_core.g_chain\\[{chain}\\].u_scan_out.u_cell") for chain in (5, 6)]
    nets = [b.findITerm("A").getNet() for b in buffers]
    for buffer, net in zip(buffers, reversed(nets)):
        buffer.setDoNotTouch(False)
        buffer.findITerm("A").disconnect()
        buffer.findITerm("A").connect(net)
