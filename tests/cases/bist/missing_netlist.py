# =============================================================================
# missing_netlist.py
# No netlist at the given path
# =============================================================================

expect = "not found"

arguments = {"netlist": "build/no_such_folder/6_final.v"}
