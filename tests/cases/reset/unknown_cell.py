# =============================================================================
# unknown_cell.py
# A cell that no model defines
# =============================================================================

import re

expect = "compile failed"


def spoil(netlist):
    return re.sub(r"^(\s*)sg13g2_nand2_1(\s)", r"\1sg13g2_nand2_9\2", netlist, count=1, flags=re.MULTILINE)
