# =============================================================================
# routing_top.py
# Global routing allowed up to TopMetal1
# =============================================================================

expect = "global routing layers"
arguments = {"fastroute": "tests/cases/floorplan/fastroute_top.tcl"}
