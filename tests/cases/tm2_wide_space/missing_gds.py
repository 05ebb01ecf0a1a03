# =============================================================================
# missing_gds.py
# No layout to check
# =============================================================================

expect = "not found"

arguments = {"gds": "build/no_such_folder/6_final.gds"}
