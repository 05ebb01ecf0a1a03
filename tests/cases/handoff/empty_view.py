# =============================================================================
# empty_view.py
# GDS delivered as an empty file
# =============================================================================

expect = "gds/bologna.gds is empty"

views = {"gds": "empty_view.gds"}
