# =============================================================================
# renamed_chain.py
# The scan_enable delay chain under another name
# =============================================================================

import re

expect = "no cells found for scan_enable pad delay"


def spoil(block):
    renamed = 0
    for inst in block.getInsts():
        if re.match(r"scan_enable_delay_\d+$", inst.getName()):
            inst.rename(f"scan_enable_slow_{renamed}")
            renamed += 1
    if renamed == 0:
        raise RuntimeError("no scan_enable delay cells to rename")
