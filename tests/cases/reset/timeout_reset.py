# =============================================================================
# timeout_reset.py
# TIMEOUT bit 7, reset to 1, with its reset tied off
# =============================================================================

import re

expect = "read TIMEOUT"

# Bit 7 resets to 1 through an inverted flip-flop, so the read returns x in
# that bit only.


def spoil(netlist):
    flop = r"(\\u_core\.u_control_regs\.timeout\[7\]\$\S*\s+\([^;]*?\.RESET_B\()[^)]*\)"
    return re.sub(flop, r"\g<1>1'b1)", netlist, count=1)
