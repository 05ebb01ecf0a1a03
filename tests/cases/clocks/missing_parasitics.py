# =============================================================================
# missing_parasitics.py
# No extracted parasitics
# =============================================================================

expect = "not found"

arguments = {"spef": "build/no_such_folder/6_final.spef"}
