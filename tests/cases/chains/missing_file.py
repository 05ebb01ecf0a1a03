# =============================================================================
# missing_file.py
# No chain file
# =============================================================================

expect = "not found"

arguments = {"chains": "build/no_such_folder/bologna.chains"}
