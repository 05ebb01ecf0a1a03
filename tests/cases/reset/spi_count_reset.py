# =============================================================================
# spi_count_reset.py
# SPI edge counter bit 0 with its reset tied off
# =============================================================================

import re

expect = "spi_miso is x"

# The count stays unknown, so the shifter loads x at the read decode. The
# spi_miso flip-flop itself would be no test here, because the testbench
# drives spi_sck from x to 0 during reset and that edge clocks in a 0.


def spoil(netlist):
    flop = r"(\\u_core\.u_spi_target\.edge_count\[0\]\$\S*\s+\([^;]*?\.RESET_B\()[^)]*\)"
    return re.sub(flop, r"\g<1>1'b1)", netlist, count=1)
