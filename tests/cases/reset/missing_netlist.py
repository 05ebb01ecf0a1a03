# =============================================================================
# missing_netlist.py
# Netlist path that does not exist
# =============================================================================

import os

expect = "not found"

arguments = {"netlist": os.path.join(os.path.dirname(__file__), "6_final.v")}
