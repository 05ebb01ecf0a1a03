# =============================================================================
# host_valid_reset.py
# host_valid flip-flop with its reset tied off
# =============================================================================

import re

expect = "host_valid is x"


def spoil(netlist):
    flop = r"(\\u_core\.u_host_port\.host_valid\$\S*\s+\([^;]*?\.RESET_B\()[^)]*\)"
    return re.sub(flop, r"\g<1>1'b1)", netlist, count=1)
