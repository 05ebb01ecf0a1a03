# =============================================================================
# bist_mode_open.py
# bist_mode input pad left unconnected inside the chip
# =============================================================================

import re

expect = "host_valid is x"

# The host port selects between the BIST result and the frame path on
# bist_mode, so its pin registers load x as soon as they leave reset.


def spoil(netlist):
    return re.sub(r"\.p2c\(bist_mode_core\)", ".p2c()", netlist, count=1)
