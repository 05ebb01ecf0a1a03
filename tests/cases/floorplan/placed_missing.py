# =============================================================================
# placed_missing.py
# No placed database
# =============================================================================

expect = "check could not run"
arguments = {"placed": "tests/cases/floorplan/absent.odb"}
