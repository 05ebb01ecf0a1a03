# =============================================================================
# netlist_renamed_port.py
# Logical netlist with host_ready renamed
# =============================================================================

expect = "netlist/bologna.v has extra port host_rdy"

views = {"netlist": "netlist_renamed_port.v"}
